module kpd_clear_control
  import kpd_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 clear_take,
  input  logic [HASH_BITS-1:0] clear_seed,
  output logic                 slot_free,
  input  logic [HASH_BITS-1:0] register_seed,
  input  logic [LANES-1:0]     lane_at_root,
  input  logic [BANKS-1:0]     bank_idle,
  input  logic                 landing_empty,
  input  logic [CLASSES-1:0]   output_valid,
  input  logic                 credit_arriving,
  input  logic [BANKS-1:0]     ctl_busy,
  output logic [BANKS-1:0]     ctl_clear,
  output logic                 sweep_start,
  output logic                 stop_request,
  output logic                 allow_next,
  output logic [HASH_BITS-1:0] active_seed,
  output logic                 seed_loaded,
  output logic                 clear_busy
);

  typedef enum logic [1:0] {
    RUN,
    QUIESCE,
    DRAIN,
    SWEEP
  } state_t;

  state_t               state;
  state_t               state_next;
  logic                 slot_valid;
  logic                 slot_valid_next;
  logic [HASH_BITS-1:0] slot_seed;
  logic [HASH_BITS-1:0] pending_seed;
  logic                 start_next;
  logic [BANKS-1:0]     busy_seen;
  logic [BANKS-1:0]     busy_captured;
  logic [1:0]           quiet_cycles;
  logic                 quiet;
  logic                 outputs_empty;
  logic                 sweep_done;
  logic                 slot_clk;
  logic                 pending_clk;
  logic                 active_clk;

  assign slot_free = !slot_valid;

  // banks are done once each has been seen busy and is no longer
  assign sweep_done = (&busy_seen) & !(|busy_captured);

  // banks, landing buffers and output buffers drain; four quiet cycles let
  // the credit of the last pop arrive before the counters are zeroed
  // the output valids come through a flop, a cycle late, which the quiet
  // cycles cover; taken directly they were merged into the output buffers'
  // gate logic, which was then placed away from the tready ports
  assign quiet = (&bank_idle) & landing_empty & outputs_empty & !credit_arriving;

  always_comb begin
    state_next = state;
    start_next = 1'b0;
    sweep_start = 1'b0;
    case (state)
      RUN: begin
        if (slot_valid) begin
          state_next = QUIESCE;
          start_next = 1'b1;
        end
      end
      QUIESCE: begin
        if (&lane_at_root) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (quiet && quiet_cycles == 2'd3) begin
          state_next = SWEEP;
          sweep_start = 1'b1;
        end
      end
      SWEEP: begin
        if (sweep_done) begin
          state_next = slot_valid ? QUIESCE : RUN;
          start_next = slot_valid;
        end
      end
    endcase
  end

  assign slot_valid_next = (slot_valid & !start_next) | clear_take;

  // control state
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= SWEEP;
      slot_valid <= 1'b0;
      busy_seen <= '0;
      busy_captured <= '0;
      quiet_cycles <= '0;
      ctl_clear <= '0;
      seed_loaded <= 1'b1;
      stop_request <= 1'b1;
      clear_busy <= 1'b1;
      outputs_empty <= 1'b1;
    end else begin
      state <= state_next;
      slot_valid <= slot_valid_next;
      busy_captured <= ctl_busy;
      busy_seen <= sweep_start ? '0 : busy_seen | busy_captured;
      quiet_cycles <= (state == DRAIN && quiet) ? quiet_cycles + 2'd1 : 2'd0;
      ctl_clear <= {BANKS{sweep_start}};
      seed_loaded <= sweep_start;
      stop_request <= state_next != RUN;
      clear_busy <= (state_next != RUN) | slot_valid_next;
      outputs_empty <= !(|output_valid);
    end
  end

  // token inputs stay closed from the sweep start until every bank has returned its credits
  assign allow_next = state_next != SWEEP;

  // queued clear; its seed comes from the APB side, held there until the acknowledge
  kpd_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (clear_take),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_seed <= clear_seed;
  end

  // seed of the clear in progress
  kpd_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (start_next | reset),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_seed <= slot_seed;
  end

  // active seed; the seed registers are sampled without a synchronizer in every
  // reset cycle, because they are static while the core is held in reset
  kpd_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (sweep_start | reset),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_seed <= reset ? register_seed : pending_seed;
  end

endmodule
