module kpd_bank_clear
  import kpd_pkg::*;
#(
  parameter int QUEUE_DEPTH = 12
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   clear,
  input  logic                   pipeline_empty,
  output logic                   run,
  output logic                   sweep,
  output logic                   sweep_start,
  output logic [BUCKET_BITS-1:0] sweep_bucket,
  output logic                   credit_return,
  output logic                   busy
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH);

  typedef enum logic [1:0] {
    RUN,
    DRAIN,
    SWEEP,
    RETURN
  } state_t;

  state_t                 state;
  state_t                 state_next;
  logic [CREDIT_BITS-1:0] credits_left;
  logic                   sequence_clk;

  always_comb begin
    state_next = state;
    if (clear) begin
      state_next = DRAIN;
    end else begin
      case (state)
        DRAIN: begin
          if (pipeline_empty) begin
            state_next = SWEEP;
          end
        end
        SWEEP: begin
          if (&sweep_bucket) begin
            state_next = RETURN;
          end
        end
        RETURN: begin
          if (credits_left == '0) begin
            state_next = RUN;
          end
        end
        default: begin
          state_next = RUN;
        end
      endcase
    end
  end

  kpd_clock_gate u_gate (
    .clk         (clk),
    .enable      ((state != RUN) | clear | reset),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  // a reset starts the sweep at once, a clear first waits for the lookups in
  // flight to write back
  always_ff @(posedge sequence_clk) begin
    if (reset) begin
      state <= SWEEP;
      sweep_bucket <= '0;
      credits_left <= CREDIT_BITS'(QUEUE_DEPTH - 1);
      busy <= 1'b1;
    end else begin
      state <= state_next;
      busy <= (state_next != RUN);
      if (state == SWEEP) begin
        sweep_bucket <= sweep_bucket + 1'b1;
      end else begin
        sweep_bucket <= '0;
      end
      if (state == RETURN) begin
        credits_left <= credits_left - 1'b1;
      end else begin
        credits_left <= CREDIT_BITS'(QUEUE_DEPTH - 1);
      end
    end
  end

  assign run = (state == RUN);
  assign sweep = (state == SWEEP);
  assign sweep_start = sweep && (sweep_bucket == '0);
  assign credit_return = (state == RETURN);

endmodule
