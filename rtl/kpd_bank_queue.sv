module kpd_bank_queue
  import kpd_pkg::*;
#(
  parameter int DEPTH = 12
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      flush,
  input  logic [LANES-1:0]          req_valid,
  input  logic [LANES*REQ_BITS-1:0] req_data,
  input  logic                      pop,
  output logic                      head_valid,
  output request_t                  head_request,
  output logic [1:0]                head_lane
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  typedef struct packed {
    logic [1:0] lane;
    request_t   request;
  } queued_t;

  logic [LANES-1:0]      slot_valid;
  request_t              slot_request [LANES];
  logic [LANES-1:0]      written;
  logic [1:0]            rank [LANES];
  logic [2:0]            written_count;
  logic [LANES-1:0]      first_slot;
  queued_t               first_request;

  queued_t               storage [DEPTH];
  logic [LANES-1:0]      select [DEPTH];
  logic [DEPTH-1:0]      entry_load;
  queued_t               entry_next [DEPTH];
  queued_t               storage_head;

  logic [DEPTH-1:0]      write_pointer;
  logic [DEPTH-1:0]      write_pointer_next;
  logic [DEPTH-1:0]      read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic                  storage_empty;
  logic                  storage_clk;
  logic                  pointer_clk;

  // input registers at the partition edge
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= req_valid;
    end
  end

  for (genvar s = 0; s < LANES; s++) begin : g_slot
    logic     slot_clk;
    request_t captured;

    kpd_clock_gate u_gate (
      .clk         (clk),
      .enable      (req_valid[s] | reset),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      captured <= req_data[s*REQ_BITS +: REQ_BITS];
    end

    assign slot_request[s] = captured;
  end

  // storage and pointers, clocked while a request is captured or stored
  kpd_clock_gate u_storage_gate (
    .clk         (clk),
    .enable      ((|slot_valid) | !storage_empty | flush | reset),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  // rank of each slot among the valid ones
  always_comb begin
    written = flush ? '0 : slot_valid;
    written_count = '0;
    for (int s = 0; s < LANES; s++) begin
      rank[s] = written_count[1:0];
      written_count = written_count + 3'(written[s]);
    end
  end

  // write select
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_next[e] = '0;
      for (int s = 0; s < LANES; s++) begin
        select[e][s] = 1'b0;
        for (int r = 0; r <= s; r++) begin
          if (rank[s] == 2'(r) && write_pointer[(e - r + DEPTH) % DEPTH]) begin
            select[e][s] = written[s];
          end
        end
        if (select[e][s]) begin
          entry_next[e] = entry_next[e] | {2'(s), slot_request[s]};
        end
      end
      entry_load[e] = |select[e];
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic    entry_clk;
    queued_t stored;

    kpd_clock_gate u_gate (
      .clk         (storage_clk),
      .enable      (entry_load[e] | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= entry_next[e];
    end

    assign storage[e] = stored;
  end

  // pointers and count
  always_comb begin
    write_pointer_next = write_pointer;
    for (int n = 1; n <= LANES; n++) begin
      if (written_count == 3'(n)) begin
        for (int e = 0; e < DEPTH; e++) begin
          write_pointer_next[e] = write_pointer[(e - n + DEPTH) % DEPTH];
        end
      end
    end
  end

  kpd_clock_gate u_pointer_gate (
    .clk         (storage_clk),
    .enable      ((|written) | pop | flush | reset),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (reset || flush) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      count <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count <= count + COUNT_BITS'(written_count) - COUNT_BITS'(pop);
    end
  end

  // head of the queue
  // while the storage is empty the oldest request is popped straight from the
  // input registers, and the read pointer steps over the copy written on the
  // same edge
  always_comb begin
    storage_head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_pointer[e]) begin
        storage_head = storage_head | storage[e];
      end
    end

    first_slot = slot_valid & ~(slot_valid - LANES'(1));
    first_request = '0;
    for (int s = 0; s < LANES; s++) begin
      if (first_slot[s]) begin
        first_request = first_request | {2'(s), slot_request[s]};
      end
    end
  end

  assign storage_empty = (count == '0);
  assign head_valid = !flush && (!storage_empty || (|slot_valid));
  assign head_request = storage_empty ? first_request.request : storage_head.request;
  assign head_lane = storage_empty ? first_request.lane : storage_head.lane;

endmodule
