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
  output logic [1:0]             head_class,
  output logic [RESULT_BITS-1:0] head_data
);

  logic [1:0]               write_pointer;
  logic [1:0]               read_pointer;
  logic [1:0]               read_pointer_after;
  logic [LANDING_DEPTH-1:0] entry_valid;
  logic [LANDING_DEPTH-1:0] entry_valid_next;
  logic [RESULT_BITS-1:0]   entry [LANDING_DEPTH];
  logic                     stay_valid;
  logic [1:0]               stay_class;
  logic                     after_valid;
  logic [1:0]               after_class;
  logic                     control_clk;

  // the bank sends only against a credit, so a write never finds the entry in use
  always_comb begin
    for (int index = 0; index < LANDING_DEPTH; index++) begin
      entry_valid_next[index] = (entry_valid[index] & !(take & (read_pointer == 2'(index)))) |
                                (rsp_valid & (write_pointer == 2'(index)));
    end
  end

  // the head's class is registered so that the crossbar starts from flops; both
  // possible next heads are prepared, and the late take only selects between them
  assign read_pointer_after = read_pointer + 2'd1;
  assign stay_valid = head_valid | rsp_valid;
  assign stay_class = head_valid ? head_class : rsp_data[101:100];
  assign after_valid = entry_valid[read_pointer_after] | (rsp_valid & (write_pointer == read_pointer_after));
  assign after_class = entry_valid[read_pointer_after] ? entry[read_pointer_after][101:100] : rsp_data[101:100];

  // pointers and head change only with a result in or one taken, and a take
  // needs a valid head
  kpd_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (rsp_valid | head_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      entry_valid <= '0;
      head_valid <= 1'b0;
      head_class <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(rsp_valid);
      read_pointer <= take ? read_pointer_after : read_pointer;
      entry_valid <= entry_valid_next;
      head_valid <= take ? after_valid : stay_valid;
      head_class <= take ? after_class : stay_class;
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

  assign head_data = entry[read_pointer];

endmodule
