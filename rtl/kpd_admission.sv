module kpd_admission
  import kpd_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic [LANES-1:0]          want,
  input  logic [LANES-1:0][1:0]     bank,
  input  request_t [LANES-1:0]      request,
  output logic [LANES-1:0]          grant,
  input  logic                      zero_credits,
  input  logic [BANKS-1:0]          req_credit,
  input  logic [BANKS-1:0]          rsp_valid,
  output logic [BANKS-1:0][LANES-1:0] req_valid,
  output request_t [LANES-1:0]      req_data,
  output logic [BANKS-1:0]          bank_idle,
  output logic                      credit_arriving
);

  // the top does not know the bank's queue depth; five bits hold any depth up to 31
  localparam int CREDIT_BITS = 5;
  localparam int OUTSTANDING_BITS = 6;

  logic [1:0]                         pointer;
  logic [LANES-1:0][LANES-1:0]        ahead;
  logic [BANKS-1:0]                   credit_return;
  logic [BANKS-1:0]                   landed;
  logic [BANKS-1:0][2:0]              sent;
  logic [BANKS-1:0][CREDIT_BITS-1:0]  credit;
  logic [BANKS-1:0][CREDIT_BITS-1:0]  credit_next;
  logic [BANKS-1:0][LANES-1:0]        has_credit;
  logic [BANKS-1:0][OUTSTANDING_BITS-1:0] outstanding;
  logic [BANKS-1:0][2:0]              requested;
  logic [BANKS-1:0][2:0]              granted;
  logic [LANES-1:0][1:0]              rank;
  logic                               count_clk;

  // rotating priority, one lane further each cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
    end else begin
      pointer <= pointer + 2'd1;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        ahead[lane][other] = (2'(other) - pointer) < (2'(lane) - pointer);
      end
    end
  end

  // a lane is granted if its bank has more credits than there are requests
  // for that bank ahead of it in the rotation
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rank[lane] = '0;
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && want[other] && ahead[lane][other] && bank[other] == bank[lane]) begin
          rank[lane] = rank[lane] + 2'd1;
        end
      end
      grant[lane] = want[lane] & has_credit[bank[lane]][rank[lane]];
    end
  end

  // per-bank request and grant counts
  always_comb begin
    for (int target = 0; target < BANKS; target++) begin
      requested[target] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (want[lane] && bank[lane] == 2'(target)) begin
          requested[target] = requested[target] + 3'd1;
        end
      end
      granted[target] = '0;
      for (int count = 0; count < LANES; count++) begin
        if (has_credit[target][count] && requested[target] > 3'(count)) begin
          granted[target] = granted[target] + 3'd1;
        end
      end
    end
  end

  // credit counters, with the availability flags precomputed
  always_comb begin
    for (int target = 0; target < BANKS; target++) begin
      credit_next[target] = credit[target] - CREDIT_BITS'(granted[target]) + CREDIT_BITS'(credit_return[target]);
      if (zero_credits) begin
        credit_next[target] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= '0;
      landed <= '0;
    end else begin
      credit_return <= req_credit;
      landed <= rsp_valid;
    end
  end

  // credits and requests in flight change only with a request, a grant, a
  // credit or a result
  kpd_clock_gate u_count_gate (
    .clk         (clk),
    .enable      ((|want) | (|credit_return) | (|landed) | (|req_valid) | zero_credits | reset),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      credit <= '0;
      has_credit <= '0;
      outstanding <= '0;
    end else begin
      credit <= credit_next;
      for (int target = 0; target < BANKS; target++) begin
        for (int count = 0; count < LANES; count++) begin
          has_credit[target][count] <= credit_next[target] > CREDIT_BITS'(count);
        end
        outstanding[target] <= outstanding[target] + OUTSTANDING_BITS'(sent[target]) - OUTSTANDING_BITS'(landed[target]);
      end
    end
  end

  // in flight per bank, counted from the request bus a cycle after the grant
  for (genvar target = 0; target < BANKS; target++) begin : g_idle
    assign sent[target] = 3'(req_valid[target][0]) + 3'(req_valid[target][1]) + 3'(req_valid[target][2]) + 3'(req_valid[target][3]);
    assign bank_idle[target] = outstanding[target] == '0;
  end

  assign credit_arriving = |credit_return;

  // request bus: one slot per lane, a valid bit per bank and lane
  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= '0;
    end else begin
      for (int target = 0; target < BANKS; target++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          req_valid[target][lane] <= grant[lane] & (bank[lane] == 2'(target));
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_slot
    logic     slot_clk;
    request_t slot;

    kpd_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (want[lane] | reset),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= request[lane];
    end

    assign req_data[lane] = slot;
  end

endmodule
