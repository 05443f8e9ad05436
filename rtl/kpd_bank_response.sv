module kpd_bank_response
  import kpd_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   credit_in,
  input  logic                   read_valid,
  input  logic                   result_valid,
  input  result_t                result,
  output logic                   room,
  output logic                   rsp_valid,
  output logic [RESULT_BITS-1:0] rsp_data
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int NEEDED_BITS = COUNT_BITS + 1;
  localparam int CREDIT_BITS = $clog2(LANDING_DEPTH + 1);

  result_t                entry [DEPTH];
  logic [DEPTH-1:0]       write_pointer;
  logic [DEPTH-1:0]       read_pointer;
  logic [COUNT_BITS-1:0]  count;
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_available;
  logic                   send;
  logic                   push;
  logic                   buffered;
  logic [NEEDED_BITS-1:0] needed;
  result_t                head;
  logic                   buffer_clk;
  logic                   control_clk;
  logic                   output_clk;

  // send against a landing-buffer credit
  // the registered credit pulse is spent in the cycle it arrives, which closes
  // the credit loop in four cycles
  assign buffered = (count != '0);
  assign credit_available = (credits != '0) || credit_in;
  assign send = credit_available && (buffered || result_valid);
  assign push = result_valid && !(send && !buffered);

  // room for every lookup in flight if no credit came back
  assign needed = NEEDED_BITS'(count) + NEEDED_BITS'(result_valid) + NEEDED_BITS'(read_valid) + NEEDED_BITS'(1);
  assign room = needed <= NEEDED_BITS'(DEPTH) + NEEDED_BITS'(send);

  // entries and control, clocked while a result or a credit arrives or a
  // result is held
  kpd_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (result_valid | buffered | credit_in | reset),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  // buffer entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic    entry_clk;
    result_t stored;

    kpd_clock_gate u_gate (
      .clk         (buffer_clk),
      .enable      ((push && write_pointer[e]) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= result;
    end

    assign entry[e] = stored;
  end

  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_pointer[e]) begin
        head = head | entry[e];
      end
    end
  end

  // pointers, count and credits
  kpd_clock_gate u_control_gate (
    .clk         (buffer_clk),
    .enable      (push | send | credit_in | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
      credits <= CREDIT_BITS'(LANDING_DEPTH);
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (send && buffered) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(send && buffered);
      credits <= credits + CREDIT_BITS'(credit_in) - CREDIT_BITS'(send);
    end
  end

  // output register at the partition edge
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= send;
    end
  end

  kpd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rsp_data <= buffered ? head : result;
  end

endmodule
