module kpd_landing_buffer
  import kpd_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   rsp_valid,
  input  logic [RESULT_BITS-1:0] rsp_data,
  input  logic                   take,
  output logic                   head_valid,
  output logic [RESULT_BITS-1:0] head_data
);

  logic [1:0]                   write_pointer;
  logic [1:0]                   read_pointer;
  logic [2:0]                   count;
  logic [RESULT_BITS-1:0]       entry [LANDING_DEPTH];

  // the bank sends only against a credit, so a write never finds the buffer full
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(rsp_valid);
      read_pointer <= read_pointer + 2'(take);
      count <= count + 3'(rsp_valid) - 3'(take);
    end
  end

  for (genvar index = 0; index < LANDING_DEPTH; index++) begin : g_entry
    logic                   entry_clk;
    logic [RESULT_BITS-1:0] data;

    kpd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((rsp_valid & (write_pointer == 2'(index))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= rsp_data;
    end

    assign entry[index] = data;
  end

  assign head_valid = count != '0;
  assign head_data = entry[read_pointer];

endmodule
