module kpd_bank_lookup
  import kpd_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [1:0]             bank_id,
  input  logic                   queued,
  input  logic                   pop,
  input  request_t               head_request,
  input  logic [1:0]             head_lane,
  input  logic                   sweep,
  input  logic                   sweep_start,
  input  logic [BUCKET_BITS-1:0] sweep_bucket,
  output logic                   read_valid,
  output logic                   result_valid,
  output result_t                result
);

  typedef struct packed {
    logic [ID_BITS-1:0] path_id;
    logic [7:0]         types;
    logic [6:0]         conflicts;
  } payload_t;

  typedef struct packed {
    payload_t payload;
    logic     conflict;
    logic     changed;
  } update_t;

  typedef struct packed {
    logic [1:0]             lane;
    request_t               request;
    logic                   near_bucket;
    logic                   near_key;
    logic                   far_bucket;
    logic                   far_key;
    logic [STASH_SLOTS-1:0] stash_hit;
    payload_t               stash_payload;
  } read_stage_t;

  typedef struct packed {
    result_t                result;
    logic [BUCKET_BITS-1:0] bucket;
    logic [TAG_BITS-1:0]    tag;
    logic [7:0]             types;
    logic [6:0]             conflicts;
    logic                   written;
    logic [WAYS-1:0]        way_write;
    logic [STASH_SLOTS-1:0] stash_write;
  } decision_t;

  typedef struct packed {
    logic [WAYS-1:0] way_write;
    payload_t        payload;
  } writeback_t;

  // type bit and conflict count
  // the count rises only with a new type bit and cannot pass 7, which leaves
  // the clamp at 127 out
  function automatic update_t update_entry(payload_t entry, logic [7:0] type_bit);
    update_t updated;
    updated.changed = !(|(entry.types & type_bit));
    updated.conflict = updated.changed && (|entry.types);
    updated.payload.path_id = entry.path_id;
    updated.payload.types = entry.types | type_bit;
    updated.payload.conflicts = entry.conflicts + 7'(updated.conflict);
    return updated;
  endfunction

  read_stage_t            read_stage;
  read_stage_t            read_next;
  decision_t              decision;
  decision_t              decision_next;
  logic                   decision_valid;
  writeback_t             writeback;
  logic                   writeback_valid;

  logic [STASH_SLOTS-1:0] stash_search_hit;
  logic [ID_BITS-1:0]     stash_search_path_id;
  logic [7:0]             stash_search_types;
  logic [6:0]             stash_search_conflicts;
  logic [STASH_SLOTS-1:0] stash_free_slot;
  logic                   stash_free_any;
  logic [STASH_SLOTS-1:0] stash_write;

  logic [63:0]            read_data [WAYS];
  logic [WAYS-1:0]        write_enable;
  logic [BUCKET_BITS-1:0] write_address;
  entry_t                 write_entry;

  logic                   pipeline_clk;
  logic                   allocator_clk;
  logic [9:0]             id_count;
  logic                   id_clk;
  logic [ID_BITS-1:0]     new_id;

  logic                   lookup;
  logic [7:0]             type_bit;
  entry_t                 way_entry [WAYS];
  update_t                way_update [WAYS];
  logic [WAYS-1:0]        way_masked;
  logic [WAYS-1:0]        way_hit;
  logic [WAYS-1:0]        way_used;
  logic [WAYS-1:0]        free_way;
  logic                   forward_near;
  logic                   forward_far;
  logic                   early_hit;
  payload_t               early_payload;
  update_t                early_update;
  update_t                way_hit_update;
  update_t                selected;
  logic                   hit;
  logic                   miss;
  logic                   insert;
  logic                   insert_way;
  logic                   insert_stash;
  logic                   modify;
  logic [WAYS-1:0]        hit_way_target;
  logic [STASH_SLOTS-1:0] hit_stash_target;
  payload_t               new_payload;

  // pipeline and way macros, clocked while a request waits or is in flight
  // and during the sweep
  kpd_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (queued | read_valid | decision_valid | writeback_valid | sweep | reset),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // way macros
  // a read of the address written on the same edge returns undefined data,
  // which the forwarding in the compare stage covers
  assign write_entry.valid = !sweep;
  assign write_entry.tag = sweep ? '0 : decision.tag;
  assign write_entry.path_id = sweep ? '0 : decision.result.path_id;
  assign write_entry.types_seen = sweep ? '0 : decision.types;
  assign write_entry.conflicts = sweep ? '0 : decision.conflicts;
  assign write_address = sweep ? sweep_bucket : decision.bucket;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign write_enable[w] = sweep || (decision_valid && decision.way_write[w]);

    kpd_ram_128x64 u_ram (
      .clk           (pipeline_clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .read_enable   (pop && !head_request.too_deep),
      .read_address  (head_request.bucket),
      .read_data     (read_data[w]),
      .write_enable  (write_enable[w]),
      .write_address (write_address),
      .write_data    (write_entry)
    );
  end

  // stash
  kpd_bank_stash u_stash (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .active           (read_valid | sweep_start),
    .clear            (sweep_start),
    .search_bucket    (head_request.bucket),
    .search_tag       (head_request.tag),
    .search_hit       (stash_search_hit),
    .search_path_id   (stash_search_path_id),
    .search_types     (stash_search_types),
    .search_conflicts (stash_search_conflicts),
    .free_slot        (stash_free_slot),
    .free_any         (stash_free_any),
    .write_slot       (stash_write),
    .write_bucket     (read_stage.request.bucket),
    .write_tag        (read_stage.request.tag),
    .write_path_id    (new_payload.path_id),
    .write_types      (new_payload.types),
    .write_conflicts  (new_payload.conflicts)
  );

  // read stage
  // the key compares against the two requests ahead and against the stash are
  // made here, while the macros read, to keep them out of the compare cycle
  always_comb begin
    read_next.lane = head_lane;
    read_next.request = head_request;
    read_next.near_bucket = head_request.bucket == read_stage.request.bucket;
    read_next.near_key = read_next.near_bucket && head_request.tag == read_stage.request.tag;
    read_next.far_bucket = head_request.bucket == decision.bucket;
    read_next.far_key = read_next.far_bucket && head_request.tag == decision.tag;
    read_next.stash_hit = stash_search_hit;
    read_next.stash_payload.path_id = stash_search_path_id;
    read_next.stash_payload.types = stash_search_types;
    read_next.stash_payload.conflicts = stash_search_conflicts;
  end

  kpd_bank_stage #(
    .WIDTH ($bits(read_stage_t))
  ) u_read_stage (
    .clk        (pipeline_clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .load       (pop),
    .data_in    (read_next),
    .valid_out  (read_valid),
    .data_out   (read_stage)
  );

  // compare stage
  // the request one ahead writes after this read and the one two ahead wrote
  // on its edge, so the ways they write are masked and their entries are
  // taken from the decision and write-back registers
  assign lookup = read_valid && !read_stage.request.too_deep;
  assign type_bit = 8'(1) << read_stage.request.vtype;
  assign forward_near = read_stage.near_key && decision_valid && decision.written;
  assign forward_far = read_stage.far_key && writeback_valid;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_entry[w] = entry_t'(read_data[w]);
      way_update[w] = update_entry({way_entry[w].path_id, way_entry[w].types_seen, way_entry[w].conflicts}, type_bit);
      way_masked[w] = (read_stage.near_bucket && decision_valid && decision.way_write[w])
                   || (read_stage.far_bucket && writeback_valid && writeback.way_write[w]);
      way_hit[w] = way_entry[w].valid && way_entry[w].tag == read_stage.request.tag && !way_masked[w];
      way_used[w] = way_entry[w].valid || way_masked[w];
    end
    free_way = ~way_used & (way_used + WAYS'(1));
  end

  always_comb begin
    early_hit = forward_near || forward_far || (|read_stage.stash_hit);
    if (forward_near) begin
      early_payload = {decision.result.path_id, decision.types, decision.conflicts};
    end else if (forward_far) begin
      early_payload = writeback.payload;
    end else begin
      early_payload = read_stage.stash_payload;
    end
    early_update = update_entry(early_payload, type_bit);

    way_hit_update = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (way_hit[w]) begin
        way_hit_update = way_hit_update | way_update[w];
      end
    end
    selected = early_hit ? early_update : way_hit_update;
  end

  // decision
  assign new_id = {bank_id, id_count[8:0]};
  assign hit = early_hit || (|way_hit);
  assign miss = lookup && !hit;
  assign insert = miss && !id_count[9] && ((|free_way) || stash_free_any);
  assign insert_way = insert && (|free_way);
  assign insert_stash = insert && !(|free_way);
  assign modify = lookup && hit && selected.changed;

  always_comb begin
    if (forward_near) begin
      hit_way_target = decision.way_write;
      hit_stash_target = decision.stash_write;
    end else if (forward_far) begin
      hit_way_target = writeback.way_write;
      hit_stash_target = read_stage.stash_hit;
    end else begin
      hit_way_target = way_hit;
      hit_stash_target = read_stage.stash_hit;
    end

    if (insert) begin
      new_payload.path_id = new_id;
      new_payload.types = type_bit;
      new_payload.conflicts = '0;
    end else begin
      new_payload = selected.payload;
    end

    stash_write = '0;
    if (modify) begin
      stash_write = hit_stash_target;
    end else if (insert_stash) begin
      stash_write = stash_free_slot;
    end

    decision_next.way_write = '0;
    if (modify) begin
      decision_next.way_write = hit_way_target;
    end else if (insert_way) begin
      decision_next.way_write = free_way;
    end
    decision_next.stash_write = stash_write;
    decision_next.written = modify || insert;
    decision_next.bucket = read_stage.request.bucket;
    decision_next.tag = read_stage.request.tag;
    decision_next.types = new_payload.types;
    decision_next.conflicts = new_payload.conflicts;

    decision_next.result.too_deep = read_stage.request.too_deep;
    decision_next.result.table_full = miss && !insert;
    decision_next.result.conflict = lookup && hit && selected.conflict;
    decision_next.result.new_path = insert;
    decision_next.result.lane = read_stage.lane;
    decision_next.result.vtype = read_stage.request.vtype;
    decision_next.result.path_id = (lookup && (hit || insert)) ? new_payload.path_id : '0;
    decision_next.result.row = read_stage.request.row;
    decision_next.result.value = read_stage.request.value;
  end

  kpd_bank_stage #(
    .WIDTH ($bits(decision_t))
  ) u_decision (
    .clk        (pipeline_clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .load       (read_valid),
    .data_in    (decision_next),
    .valid_out  (decision_valid),
    .data_out   (decision)
  );

  // path ID count, clocked while a lookup is decided and at the sweep
  kpd_clock_gate u_allocator_gate (
    .clk         (clk),
    .enable      (read_valid | sweep_start | reset),
    .test_enable (scan_en),
    .gated_clk   (allocator_clk)
  );

  kpd_clock_gate u_id_gate (
    .clk         (allocator_clk),
    .enable      (insert | sweep_start | reset),
    .test_enable (scan_en),
    .gated_clk   (id_clk)
  );

  always_ff @(posedge id_clk) begin
    if (reset || sweep_start) begin
      id_count <= '0;
    end else begin
      id_count <= id_count + 10'd1;
    end
  end

  // write-back register
  kpd_bank_stage #(
    .WIDTH ($bits(writeback_t))
  ) u_writeback (
    .clk        (pipeline_clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .load       (decision_valid && decision.written),
    .data_in    ({decision.way_write, decision.result.path_id, decision.types, decision.conflicts}),
    .valid_out  (writeback_valid),
    .data_out   (writeback)
  );

  assign result_valid = decision_valid;
  assign result = decision.result;

endmodule
