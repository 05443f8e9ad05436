module kpd_lane
  import kpd_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 tok_tvalid,
  output logic                 tok_tready,
  input  logic [127:0]         tok_tdata,
  input  logic                 allow_next,
  input  logic                 stop_request,
  input  logic [HASH_BITS-1:0] active_seed,
  input  logic                 seed_loaded,
  input  logic                 grant,
  output logic                 want,
  output logic [1:0]           bank,
  output request_t             request,
  output logic                 at_root,
  output logic                 stall,
  output logic                 format_error
);

  localparam int TOKEN_BITS = 2 + TYPE_BITS + ROW_BITS + VALUE_BITS;

  logic                   head_valid;
  logic [TOKEN_BITS-1:0]  head;
  logic [1:0]             kind;
  logic [TYPE_BITS-1:0]   value_type;
  logic [ROW_BITS-1:0]    row;
  logic [VALUE_BITS-1:0]  value;
  logic                   consume;
  logic                   active;
  logic                   is_key;
  logic                   is_close;
  logic                   is_value;
  logic                   is_reserved;

  logic [HASH_BITS-1:0]   hash;
  logic [HASH_BITS-1:0]   top;
  logic [HASH_BITS-1:0]   folded;
  logic [5:0]             depth;
  logic [5:0]             depth_next;
  logic [EXCESS_BITS-1:0] excess;
  logic                   depth_full;
  logic                   excess_zero;
  logic                   excess_max;
  logic                   last_level;
  logic                   push;
  logic                   pop;
  logic                   excess_up;
  logic                   excess_down;
  logic [HASH_BITS-1:0]   stack_read_data;
  logic [4:0]             stack_read_address;
  logic                   lane_clk;
  logic                   hash_clk;
  logic                   level_clk;

  // token bits without a field
  logic unused_token;
  assign unused_token = ^tok_tdata[122:88];

  // input buffer
  // token data is qualified by tvalid ahead of every other load, so that data
  // which toggles under valid low stops at the first gate
  kpd_stream_buffer #(
    .WIDTH (TOKEN_BITS)
  ) u_input (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .allow_next (allow_next),
    .in_valid   (tok_tvalid),
    .in_ready   (tok_tready),
    .in_data    ({tok_tdata[127:123], tok_tdata[87:0]} & {TOKEN_BITS{tok_tvalid}}),
    .out_valid  (head_valid),
    .out_ready  (consume),
    .out_data   (head)
  );

  assign kind = head[TOKEN_BITS-1 -: 2];
  assign value_type = head[TOKEN_BITS-3 -: TYPE_BITS];
  assign row = head[VALUE_BITS +: ROW_BITS];
  assign value = head[VALUE_BITS-1:0];

  // decode
  assign is_key = kind == KIND_KEY;
  assign is_close = kind == KIND_CLOSE;
  assign is_value = kind == KIND_VALUE;
  assign is_reserved = kind == KIND_RESERVED;

  assign depth_full = depth[5];
  assign last_level = depth == 6'd1;

  // a clear stops the lane only at a record boundary
  assign active = head_valid & !(stop_request & at_root);

  assign want = active & is_value;
  assign consume = active & (!is_value | grant);
  assign push = active & is_key & !depth_full;
  assign pop = active & is_close & excess_zero & !at_root;
  assign excess_up = active & is_key & depth_full & !excess_max;
  assign excess_down = active & is_close & !excess_zero;

  assign stall = want & !grant;
  assign format_error = active & (is_reserved | (is_close & at_root) | (is_key & depth_full & excess_max));

  // hash, stack and depth, clocked while a token waits and after a seed load
  kpd_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (head_valid | seed_loaded | reset),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  kpd_fold u_fold (
    .hash   (hash),
    .key    (value),
    .folded (folded)
  );

  // hash and top of stack; the hash takes the active seed on every return to
  // depth 0 and in the cycle after each seed load, so at depth 0 it always
  // equals the seed and the fold needs no seed mux
  kpd_clock_gate u_hash_gate (
    .clk         (lane_clk),
    .enable      (push | pop | seed_loaded | reset),
    .test_enable (scan_en),
    .gated_clk   (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    if (push) begin
      hash <= folded;
      top <= hash;
    end else if (pop && !last_level) begin
      hash <= top;
      top <= stack_read_data;
    end else begin
      hash <= active_seed;
      top <= stack_read_data;
    end
  end

  // stack macro, read one entry below the top so that a close never waits;
  // a push writes entry depth and reads entry depth - 1, so the two never meet
  assign stack_read_address = push ? depth[4:0] - 5'd1 : depth[4:0] - 5'd3;

  kpd_ram_32x46 u_stack (
    .clk           (lane_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (push | pop),
    .read_address  (stack_read_address),
    .read_data     (stack_read_data),
    .write_enable  (push),
    .write_address (depth[4:0]),
    .write_data    (hash)
  );

  // depth and excess
  assign depth_next = push ? depth + 6'd1 : depth - 6'd1;

  kpd_clock_gate u_level_gate (
    .clk         (lane_clk),
    .enable      (push | pop | excess_up | excess_down | reset),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  always_ff @(posedge level_clk) begin
    if (reset) begin
      depth <= '0;
      excess <= '0;
      excess_zero <= 1'b1;
      excess_max <= 1'b0;
      at_root <= 1'b1;
    end else if (excess_up) begin
      excess <= excess + EXCESS_BITS'(1);
      excess_zero <= 1'b0;
      excess_max <= excess == EXCESS_BITS'(65534);
    end else if (excess_down) begin
      excess <= excess - EXCESS_BITS'(1);
      excess_zero <= excess == EXCESS_BITS'(1);
      excess_max <= 1'b0;
    end else begin
      depth <= depth_next;
      at_root <= depth_next == '0;
    end
  end

  // request fields
  assign bank = hash[45:44];
  assign request.too_deep = !excess_zero;
  assign request.value = value;
  assign request.row = row;
  assign request.vtype = value_type;
  assign request.bucket = hash[43:37];
  assign request.tag = hash[36:0];

endmodule
