module kpd_counters #(
  parameter int COUNT = 20
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic [COUNT-1:0]         event_pulse,
  input  logic [4:0]               read_index,
  output logic [31:0]              read_value
);

  logic [COUNT-1:0]       event_seen;
  logic [COUNT-1:0][31:0] value;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_seen <= '0;
    end else begin
      event_seen <= event_pulse;
    end
  end

  // saturating counts
  for (genvar index = 0; index < COUNT; index++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    kpd_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (event_seen[index] | reset),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        count <= '0;
      end else begin
        count <= (count + 32'd1) | {32{&count}};
      end
    end

    assign value[index] = count;
  end

  always_comb begin
    read_value = '0;
    for (int index = 0; index < COUNT; index++) begin
      if (read_index == 5'(index)) begin
        read_value = value[index];
      end
    end
  end

endmodule
