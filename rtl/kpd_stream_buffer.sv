module kpd_stream_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             allow_next,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             head_load;
  logic             spare_load;
  logic             spare_valid_next;
  logic             head_clk;
  logic             spare_clk;

  assign push = in_valid & in_ready;
  assign head_load = (!head_valid | out_ready) & (spare_valid | push);
  assign spare_load = push & head_valid & !out_ready;
  assign spare_valid_next = !out_ready & (spare_valid | (push & head_valid));

  // valid flags and ready
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= (head_valid & !out_ready) | spare_valid | push;
      spare_valid <= spare_valid_next;
      in_ready <= allow_next & !spare_valid_next;
    end
  end

  // head entry
  kpd_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : in_data;
  end

  // spare entry
  kpd_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load | reset),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule
