module checks_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  output logic busy
);

  logic       reset;
  logic       count_clk;
  logic [3:0] count;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  kpd_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count + 4'd1;
    end
  end

  assign busy = (count != '0);

endmodule
