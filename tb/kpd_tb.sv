module kpd_tb;
  import kpd_tb_pkg::*;

  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_PHASE_NS = 0.37;
  localparam real APB_SAMPLE_NS = 4.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int RESET_GRACE = 8;
  localparam int LATENCY_CYCLES = 7;
  localparam int MAX_ERRORS = 20;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  real period_ns = 1.0;

  // token inputs
  logic tok_tvalid [LANES];
  logic tok_tready [LANES];
  logic [127:0] tok_tdata [LANES];

  // sub-column outputs
  logic col_tvalid [CLASSES];
  logic col_tready [CLASSES];
  logic [111:0] col_tdata [CLASSES];

  // apb
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // scan, held off in functional mode
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  kpd_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .tok0_tvalid (tok_tvalid[0]),
    .tok0_tready (tok_tready[0]),
    .tok0_tdata  (tok_tdata[0]),
    .tok1_tvalid (tok_tvalid[1]),
    .tok1_tready (tok_tready[1]),
    .tok1_tdata  (tok_tdata[1]),
    .tok2_tvalid (tok_tvalid[2]),
    .tok2_tready (tok_tready[2]),
    .tok2_tdata  (tok_tdata[2]),
    .tok3_tvalid (tok_tvalid[3]),
    .tok3_tready (tok_tready[3]),
    .tok3_tdata  (tok_tdata[3]),
    .col0_tvalid (col_tvalid[0]),
    .col0_tready (col_tready[0]),
    .col0_tdata  (col_tdata[0]),
    .col1_tvalid (col_tvalid[1]),
    .col1_tready (col_tready[1]),
    .col1_tdata  (col_tdata[1]),
    .col2_tvalid (col_tvalid[2]),
    .col2_tready (col_tready[2]),
    .col2_tdata  (col_tdata[2]),
    .col3_tvalid (col_tvalid[3]),
    .col3_tready (col_tready[3]),
    .col3_tdata  (col_tdata[3]),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  string test_name = "workload";
  // the macro and partition-port watchers are bound only with +watch
  bit watching = $test$plusargs("watch");
  int errors = 0;
  longint cycle = 0;
  event core_tick;

  // the bench keeps its own generator, so its stimulus does not move when
  // another run reseeds $urandom
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // clocks
  // The high phase is cut to whole picoseconds and the low phase takes the
  // rest, so that a period of 909 ps stays exact. Equal halves would each
  // round to 455 ps at the bench's 1 ps precision and run clk at 910 ps.
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // core reset model for the macro and credit watchers
  always @(posedge clk) begin
    reset_history <= {reset_history[2:0], !rst_n};
    if (reset_samples < 4)
      reset_samples <= reset_samples + 1;
  end

  // expected results and path bookkeeping

  typedef struct {
    longint serial;
    logic [63:0] value;
    logic [23:0] row;
    logic [2:0] value_type;
    logic [1:0] lane;
    logic [45:0] hash;
    bit too_deep;
    int epoch;
    longint accept_edge;
    longint group;
  } expect_t;

  typedef struct {
    bit has_id;
    logic [10:0] id;
    int new_count;
    int new_type;
    logic [7:0] types_seen;
    logic [7:0] types_flagged;
    bit was_full;
  } path_t;

  typedef struct {
    expect_t entry;
    logic [10:0] id;
    bit new_path;
    bit conflict;
    bit table_full;
    bit too_deep;
  } held_t;

  expect_t expected [logic [63:0]];
  logic [63:0] order_queue [LANES * CLASSES][$];
  held_t held [$];
  held_t deferred [$];
  int group_members [longint];
  path_t paths [logic [63:0]];
  logic [63:0] id_owner [int];
  int bank_inserts [int];
  int bank_stash [int];
  int bucket_fill [int];
  longint id_serial [int];
  int id_lane [int];

  longint value_serial = 0;
  bit probe_mode = 1'b0;
  held_t probe_result;
  bit ready_must_hold = 1'b0;
  int epoch_counter = 0;

  // lookups sent to each bank and results still due from it, for the count
  // of the way macros' reads
  longint bank_lookups [BANKS];
  int bank_outstanding [BANKS];

  // events since the last core reset, as the counters should hold them
  longint insert_events [BANKS];
  longint conflict_events [BANKS];
  longint full_events [BANKS];
  longint format_events [LANES];

  // figures
  longint results_taken = 0;
  longint results_exact = 0;
  int latency_max_exact = 0;

  // while set, every result must leave exactly LATENCY_CYCLES after its value
  bit latency_watch = 1'b0;
  int latency_watched = 0;

  function automatic logic [63:0] path_key(int epoch, logic [45:0] hash);
    return {epoch[15:0], 2'b00, hash};
  endfunction

  function automatic int epoch_of_key(logic [63:0] key);
    return int'(key[63:48]);
  endfunction

  function automatic int id_key(int epoch, logic [10:0] id);
    return {5'b0, epoch[15:0], id};
  endfunction

  function automatic int bank_key(int epoch, logic [1:0] bank);
    return {14'b0, epoch[15:0], bank};
  endfunction

  function automatic int bucket_key(int epoch, logic [1:0] bank, logic [6:0] bucket);
    return {7'b0, epoch[15:0], bank, bucket};
  endfunction

  function automatic int count_key(int epoch, logic [1:0] bank, int count);
    return {5'b0, epoch[15:0], bank, count[8:0]};
  endfunction

  function automatic int get_count(ref int table_[int], input int key);
    return table_.exists(key) ? table_[key] : 0;
  endfunction

  function automatic path_t fresh_path();
    path_t path;
    path.has_id = 1'b0;
    path.id = '0;
    path.new_count = 0;
    path.new_type = -1;
    path.types_seen = '0;
    path.types_flagged = '0;
    path.was_full = 1'b0;
    return path;
  endfunction

  // one lookup result against the path tables; exact results are also
  // predicted from the bank model, which then holds every earlier event
  function automatic void check_lookup(expect_t entry, logic [10:0] id, bit new_path, bit conflict,
                                       bit table_full, bit exact);
    logic [63:0] key;
    path_t path;
    logic [1:0] bank;
    logic [6:0] bucket;
    int value_type;
    int inserts;
    int fill;
    int stash;
    int count;
    bit predict_full;
    logic [10:0] predict_id;
    bit predict_new;
    bit predict_conflict;

    key = path_key(entry.epoch, entry.hash);
    bank = bank_of(entry.hash);
    bucket = bucket_of(entry.hash);
    value_type = int'(entry.value_type);
    path = paths.exists(key) ? paths[key] : fresh_path();
    inserts = get_count(bank_inserts, bank_key(entry.epoch, bank));
    stash = get_count(bank_stash, bank_key(entry.epoch, bank));
    fill = get_count(bucket_fill, bucket_key(entry.epoch, bank, bucket));

    // prediction
    if (exact) begin
      results_exact++;
      predict_full = 1'b0;
      predict_new = 1'b0;
      predict_conflict = 1'b0;
      predict_id = '0;
      if (path.has_id) begin
        predict_id = path.id;
        predict_conflict = path.types_seen != 0 && !path.types_seen[value_type];
      end else if (inserts >= IDS_PER_BANK || (fill >= WAYS && stash >= STASH_SLOTS)) begin
        predict_full = 1'b1;
      end else begin
        predict_new = 1'b1;
        predict_id = {bank, 9'(inserts)};
      end
      if (id !== predict_id || new_path !== predict_new || conflict !== predict_conflict || table_full !== predict_full)
        fail($sformatf("lane %0d value %h path %h: got id %h new %0b conflict %0b full %0b, expected id %h new %0b conflict %0b full %0b",
                       entry.lane, entry.value, entry.hash, id, new_path, conflict, table_full,
                       predict_id, predict_new, predict_conflict, predict_full));
    end

    // per-path rules
    if (table_full) begin
      if (id != 0 || new_path || conflict)
        fail($sformatf("table-full result of value %h carries id %h new %0b conflict %0b", entry.value, id, new_path, conflict));
      if (path.has_id)
        fail($sformatf("path %h has id %h but value %h came back table-full", entry.hash, path.id, entry.value));
      path.was_full = 1'b1;
      full_events[bank]++;
    end else begin
      if (id[10:9] != bank)
        fail($sformatf("value %h of bank %0d got id %h from another bank", entry.value, bank, id));
      if (path.was_full)
        fail($sformatf("path %h was table-full and later got id %h", entry.hash, id));
      if (!path.has_id) begin
        if (id_owner.exists(id_key(entry.epoch, id)) && id_owner[id_key(entry.epoch, id)] != key)
          fail($sformatf("id %h given to path %h and path %h", id, id_owner[id_key(entry.epoch, id)][45:0], entry.hash));
        id_owner[id_key(entry.epoch, id)] = key;
        path.has_id = 1'b1;
        path.id = id;
      end else if (path.id != id) begin
        fail($sformatf("path %h has id %h and value %h came back with id %h", entry.hash, path.id, entry.value, id));
      end
      if (new_path) begin
        path.new_count++;
        if (path.new_count > 1)
          fail($sformatf("path %h flagged new-path a second time (value %h, lane %0d)", entry.hash, entry.value, entry.lane));
        if (conflict)
          fail($sformatf("value %h flagged both new-path and type-conflict", entry.value));
        if (path.types_flagged[value_type])
          fail($sformatf("path %h inserted with type %0d, which an earlier result flagged as a conflict", entry.hash, value_type));
        path.new_type = value_type;
        count = int'(id[8:0]);
        if (id_serial.exists(count_key(entry.epoch, bank, count)))
          fail($sformatf("id count %0d of bank %0d allocated twice", count, bank));
        id_serial[count_key(entry.epoch, bank, count)] = entry.serial;
        id_lane[count_key(entry.epoch, bank, count)] = int'(entry.lane);
        bank_inserts[bank_key(entry.epoch, bank)] = inserts + 1;
        if (fill >= WAYS)
          bank_stash[bank_key(entry.epoch, bank)] = stash + 1;
        bucket_fill[bucket_key(entry.epoch, bank, bucket)] = fill + 1;
        insert_events[bank]++;
      end
      if (conflict) begin
        if (path.types_flagged[value_type])
          fail($sformatf("path %h flagged a second conflict for type %0d (value %h)", entry.hash, value_type, entry.value));
        if (path.new_type == value_type)
          fail($sformatf("path %h flagged a conflict for its own first type %0d", entry.hash, value_type));
        path.types_flagged[value_type] = 1'b1;
        conflict_events[bank]++;
      end
      path.types_seen[value_type] = 1'b1;
    end
    paths[key] = path;
  endfunction

  function automatic void check_result(held_t result, bit exact);
    expect_t entry;

    entry = result.entry;
    if (entry.too_deep) begin
      if (!result.too_deep || result.id != 0 || result.new_path || result.conflict || result.table_full)
        fail($sformatf("value %h at excess depth: too-deep %0b id %h new %0b conflict %0b full %0b",
                       entry.value, result.too_deep, result.id, result.new_path, result.conflict, result.table_full));
      return;
    end
    if (result.too_deep)
      fail($sformatf("value %h flagged too-deep at depth within the stack", entry.value));
    check_lookup(entry, result.id, result.new_path, result.conflict, result.table_full, exact);
  endfunction

  // a group is the values accepted in one cycle with nothing else in flight.
  // its results are checked in lane order once all have arrived, and results
  // of later values that come out first on another class wait for it
  function automatic void release_group(longint group);
    if (held.size() < group_members[group])
      return;
    group_members.delete(group);
    for (int lane = 0; lane < LANES; lane++)
      foreach (held[i])
        if (int'(held[i].entry.lane) == lane)
          check_result(held[i], 1'b1);
    held.delete();
    foreach (deferred[i])
      check_result(deferred[i], 1'b0);
    deferred.delete();
  endfunction

  function automatic void take_result(int class_index, logic [111:0] word, longint valid_edge);
    held_t result;
    expect_t entry;
    logic [63:0] value;
    int queue_index;
    int position;
    int latency;

    value = word[63:0];
    result.id = word[98:88];
    result.new_path = word[104];
    result.conflict = word[105];
    result.table_full = word[106];
    result.too_deep = word[107];
    results_taken++;

    if (word[111:108] != 0)
      fail($sformatf("class %0d result bits 111:108 are %h", class_index, word[111:108]));
    if (!expected.exists(value)) begin
      fail($sformatf("class %0d gave a result for value %h that is not outstanding", class_index, value));
      return;
    end
    entry = expected[value];
    result.entry = entry;

    if (word[87:64] != entry.row || word[101:99] != entry.value_type || word[103:102] != entry.lane)
      fail($sformatf("value %h came back with row %h type %0d lane %0d, sent row %h type %0d lane %0d",
                     value, word[87:64], word[101:99], word[103:102], entry.row, entry.value_type, entry.lane));
    if (int'(entry.value_type[2:1]) != class_index)
      fail($sformatf("value %h of type %0d left on class %0d", value, entry.value_type, class_index));

    // order of acceptance per lane and path on each class
    queue_index = int'(entry.lane) * CLASSES + class_index;
    position = -1;
    foreach (order_queue[queue_index][i])
      if (position < 0 && order_queue[queue_index][i] == value)
        position = i;
    if (position < 0) begin
      fail($sformatf("value %h left on class %0d, not on its own class", value, class_index));
    end else begin
      for (int i = 0; i < position; i++) begin
        expect_t older;
        older = expected[order_queue[queue_index][i]];
        if (older.epoch == entry.epoch && older.hash == entry.hash)
          fail($sformatf("lane %0d value %h overtook older value %h of the same path", entry.lane, value, older.value));
      end
      order_queue[queue_index].delete(position);
    end
    expected.delete(value);
    bank_outstanding[bank_of(entry.hash)]--;

    if (window_open)
      window_bank_results[bank_of(entry.hash)]++;
    latency = int'(valid_edge - entry.accept_edge);
    if (entry.group > 0 && latency > latency_max_exact)
      latency_max_exact = latency;
    if (latency_watch) begin
      latency_watched++;
      if (latency != LATENCY_CYCLES)
        fail($sformatf("value %h of lane %0d left on class %0d %0d cycles after it was taken, not %0d, without contention",
                       value, entry.lane, class_index, latency, LATENCY_CYCLES));
    end

    if (entry.group < 0) begin
      probe_result = result;
    end else if (entry.group != 0) begin
      held.push_back(result);
      release_group(entry.group);
    end else if (group_members.size() != 0) begin
      deferred.push_back(result);
    end else begin
      check_result(result, 1'b0);
    end
  endfunction

  // end of an epoch: whole-table rules that need every result
  function automatic void finish_epoch(int epoch, bit partial);
    logic [63:0] gone [$];
    int gone_ids [$];
    longint last_serial [LANES];
    path_t path;
    int inserts;
    int fill;
    int stash;
    int key;

    foreach (paths[path_index]) begin
      if (epoch_of_key(path_index) != epoch)
        continue;
      gone.push_back(path_index);
      path = paths[path_index];
      if (path.has_id && !partial) begin
        if (path.new_count != 1)
          fail($sformatf("path %h got %0d new-path results", path_index[45:0], path.new_count));
        else if (path.types_flagged != (path.types_seen & ~(8'b1 << path.new_type)))
          fail($sformatf("path %h saw types %b, inserted as %0d, conflicts flagged for %b",
                         path_index[45:0], path.types_seen, path.new_type, path.types_flagged));
      end
      if (path.was_full) begin
        inserts = get_count(bank_inserts, bank_key(epoch, bank_of(path_index[45:0])));
        stash = get_count(bank_stash, bank_key(epoch, bank_of(path_index[45:0])));
        fill = get_count(bucket_fill, bucket_key(epoch, bank_of(path_index[45:0]), bucket_of(path_index[45:0])));
        if (!(inserts >= IDS_PER_BANK || (fill >= WAYS && stash >= STASH_SLOTS)))
          fail($sformatf("path %h was table-full with %0d ids used, bucket holding %0d and stash %0d",
                         path_index[45:0], inserts, fill, stash));
      end
    end
    foreach (gone[i])
      paths.delete(gone[i]);

    for (int bank = 0; bank < BANKS; bank++) begin
      inserts = get_count(bank_inserts, bank_key(epoch, 2'(bank)));
      stash = get_count(bank_stash, bank_key(epoch, 2'(bank)));
      if (inserts > IDS_PER_BANK || stash > STASH_SLOTS)
        fail($sformatf("bank %0d inserted %0d paths, %0d of them past full buckets", bank, inserts, stash));
      for (int lane = 0; lane < LANES; lane++)
        last_serial[lane] = -1;
      for (int count = 0; count < inserts && count < IDS_PER_BANK; count++) begin
        key = count_key(epoch, 2'(bank), count);
        if (!id_serial.exists(key)) begin
          if (!partial)
            fail($sformatf("bank %0d gave %0d ids but not count %0d", bank, inserts, count));
          continue;
        end
        if (id_serial[key] < last_serial[id_lane[key]])
          fail($sformatf("bank %0d id count %0d went to an older miss of lane %0d than count %0d", bank, count, id_lane[key], count - 1));
        last_serial[id_lane[key]] = id_serial[key];
      end
      bank_inserts.delete(bank_key(epoch, 2'(bank)));
      bank_stash.delete(bank_key(epoch, 2'(bank)));
    end

    foreach (id_serial[count_index])
      if ((count_index >> 11) == epoch)
        gone_ids.push_back(count_index);
    foreach (gone_ids[i]) begin
      id_serial.delete(gone_ids[i]);
      id_lane.delete(gone_ids[i]);
    end
    gone_ids.delete();
    foreach (id_owner[id_index])
      if ((id_index >> 11) == epoch)
        gone_ids.push_back(id_index);
    foreach (gone_ids[i])
      id_owner.delete(gone_ids[i]);
    gone_ids.delete();
    foreach (bucket_fill[fill_index])
      if ((fill_index >> 9) == epoch)
        gone_ids.push_back(fill_index);
    foreach (gone_ids[i])
      bucket_fill.delete(gone_ids[i]);
  endfunction

  function automatic int outstanding_in_epoch(int epoch);
    int count;
    count = 0;
    foreach (expected[value])
      if (expected[value].epoch == epoch)
        count++;
    return count;
  endfunction

  // lane models

  logic [45:0] lane_hash [LANES];
  logic [45:0] lane_stack [LANES][STACK_LEVELS];
  int lane_depth [LANES];
  int lane_excess [LANES];
  logic [45:0] lane_seed [LANES];
  int lane_epoch [LANES];
  int since_zero [LANES];
  longint lane_accepted [LANES];
  longint accepted_total = 0;

  // clear tracking
  bit clear_armed [LANES];
  logic [45:0] clear_seed;
  int clear_epoch;
  int clear_old_epoch;
  bit clear_active = 1'b0;
  bit boundary_watch [LANES];
  longint boundary_edge [LANES];
  int after_boundary [LANES];
  bit hold_depth = 1'b0;

  // seed registers as written over APB, and the reset state of the core
  logic [45:0] seed_register = '0;

  function automatic void reset_lane(int lane, logic [45:0] seed);
    lane_hash[lane] = seed;
    lane_seed[lane] = seed;
    lane_depth[lane] = 0;
    lane_excess[lane] = 0;
    lane_epoch[lane] = epoch_counter;
    since_zero[lane] = 0;
    clear_armed[lane] = 1'b0;
    boundary_watch[lane] = 1'b0;
  endfunction

  function automatic void add_expect(int lane, logic [127:0] token, longint edge_, longint group);
    expect_t entry;

    entry.serial = ++value_serial;
    entry.value = token[63:0];
    entry.row = token[87:64];
    entry.value_type = token[125:123];
    entry.lane = 2'(lane);
    entry.hash = lane_hash[lane];
    entry.too_deep = lane_excess[lane] > 0;
    entry.epoch = lane_epoch[lane];
    entry.accept_edge = edge_;
    entry.group = group;
    if (expected.exists(entry.value))
      fail($sformatf("bench sent value %h twice", entry.value));
    expected[entry.value] = entry;
    bank_outstanding[bank_of(entry.hash)]++;
    if (!entry.too_deep)
      bank_lookups[bank_of(entry.hash)]++;
    order_queue[lane * CLASSES + int'(entry.value_type[2:1])].push_back(entry.value);
    if (group > 0)
      group_members[group] = group_members.exists(group) ? group_members[group] + 1 : 1;
  endfunction

  function automatic void lane_boundary(int lane, longint edge_);
    lane_epoch[lane] = clear_epoch;
    lane_seed[lane] = clear_seed;
    lane_hash[lane] = clear_seed;
    clear_armed[lane] = 1'b0;
    boundary_watch[lane] = 1'b1;
    boundary_edge[lane] = edge_;
    after_boundary[lane] = 0;
  endfunction

  function automatic void accept_token(int lane, logic [127:0] token, longint edge_, longint group);
    longint last_boundary;

    lane_accepted[lane]++;
    accepted_total++;

    // a stopped lane holds at most its two-entry buffer until the sweep is over
    if (boundary_watch[lane]) begin
      after_boundary[lane]++;
      if (after_boundary[lane] == 3) begin
        boundary_watch[lane] = 1'b0;
        last_boundary = 0;
        for (int other = 0; other < LANES; other++) begin
          if (clear_armed[other])
            fail($sformatf("lane %0d took a third token after its clear boundary while lane %0d had not stopped", lane, other));
          if (boundary_edge[other] > last_boundary)
            last_boundary = boundary_edge[other];
        end
        if (edge_ < last_boundary + SWEEP_CYCLES)
          fail($sformatf("lane %0d took a third token %0d cycles after the last lane stopped, before a sweep could end",
                         lane, edge_ - last_boundary));
      end
    end

    case (token[127:126])
      KIND_KEY: begin
        if (lane_depth[lane] < STACK_LEVELS) begin
          lane_stack[lane][lane_depth[lane]] = lane_hash[lane];
          lane_hash[lane] = fold(lane_hash[lane], token[63:0]);
          lane_depth[lane]++;
        end else if (lane_excess[lane] < EXCESS_LIMIT) begin
          lane_excess[lane]++;
        end else begin
          format_events[lane]++;
        end
      end
      KIND_CLOSE: begin
        if (lane_excess[lane] > 0) begin
          lane_excess[lane]--;
        end else if (lane_depth[lane] > 0) begin
          lane_depth[lane]--;
          lane_hash[lane] = lane_depth[lane] == 0 ? lane_seed[lane] : lane_stack[lane][lane_depth[lane]];
        end else begin
          format_events[lane]++;
        end
      end
      KIND_VALUE:
        add_expect(lane, token, edge_, group);
      default:
        format_events[lane]++;
    endcase

    if (lane_depth[lane] == 0 && lane_excess[lane] == 0)
      since_zero[lane] = 0;
    else
      since_zero[lane]++;

    if (clear_armed[lane] && lane_depth[lane] == 0 && lane_excess[lane] == 0)
      lane_boundary(lane, edge_);
  endfunction

  // stimulus

  logic [127:0] lane_queue [LANES][$];
  bit lane_generate [LANES];
  bit lane_fired [LANES];
  int offer_percent = 100;
  int value_percent = 60;
  int max_depth = 3;
  logic [63:0] pool_keys [4][8];
  bit bank_only = 1'b0;
  bit root_values = 1'b0;
  logic [1:0] only_bank = 2'd0;
  int ready_percent [CLASSES];
  int ready_hold [CLASSES];
  bit ready_hold_level [CLASSES];

  logic [31:0] value_count = 0;

  // values are told apart by the count in their low bits
  function automatic logic [127:0] value_for(int lane, logic [2:0] value_type);
    logic [63:0] upper;
    logic [63:0] row;
    logic [63:0] filler;
    upper = random64();
    row = random64();
    filler = random64();
    value_count++;
    return value_token(value_type, row[23:0], {upper[63:34], 2'(lane), value_count}, filler[34:0]);
  endfunction

  function automatic logic [127:0] key_for(logic [63:0] key);
    logic [63:0] filler;
    filler = random64();
    return key_token(key, filler[61:0]);
  endfunction

  function automatic logic [127:0] close_for();
    logic [63:0] upper;
    upper = random64();
    return close_token({upper[61:0], random64()});
  endfunction

  function automatic logic [127:0] reserved_for();
    logic [63:0] upper;
    upper = random64();
    return reserved_token({upper[61:0], random64()});
  endfunction

  // a key whose path under the parent lands in the bank (and bucket) asked for
  function automatic logic [63:0] find_key(logic [45:0] parent, int bank, int bucket);
    logic [63:0] key;
    logic [45:0] hash;
    forever begin
      key = random64();
      hash = fold(parent, key);
      if ((bank < 0 || int'(bank_of(hash)) == bank) && (bucket < 0 || int'(bucket_of(hash)) == bucket))
        return key;
    end
  endfunction

  // random traffic: 60% values by default, depth kept within max_depth
  function automatic logic [127:0] generate_token(int lane);
    int roll;
    int depth;

    depth = lane_depth[lane];
    roll = random_below(100);
    if (roll < value_percent && (depth != 0 || root_values))
      return value_for(lane, 3'(random_below(8)));
    if (depth == 0)
      return key_for(pool_key(lane, 0));
    if (hold_depth && depth == 1)
      return depth < max_depth ? key_for(pool_key(lane, depth)) : value_for(lane, 3'(random_below(8)));
    if (depth >= max_depth || random_below(2) == 0)
      return close_for();
    return key_for(pool_key(lane, depth));
  endfunction

  function automatic logic [63:0] pool_key(int lane, int depth);
    if (bank_only)
      return find_key(lane_hash[lane], int'(only_bank), -1);
    return pool_keys[depth > 3 ? 3 : depth][random_below(8)];
  endfunction

  // the first level takes two paths in each bank, so that traffic spreads evenly
  function automatic void new_key_pool();
    for (int i = 0; i < 8; i++)
      pool_keys[0][i] = find_key(lane_seed[0], i % BANKS, -1);
    for (int level = 1; level < 4; level++)
      for (int i = 0; i < 8; i++)
        pool_keys[level][i] = random64();
  endfunction

  // core clock domain: monitors and drivers, once per cycle at the falling edge

  bit outputs_checked = 1'b0;
  bit core_quiet = 1'b0;
  int reset_low_cycles = 0;
  longint release_edge = 0;
  bit out_presenting [CLASSES];
  bit out_held [CLASSES];
  logic [111:0] out_held_data [CLASSES];
  longint beat_edge [CLASSES];
  longint transfers_out = 0;
  bit lane_ready_dropped [LANES];
  longint window_tokens = 0;
  longint window_lane_tokens [LANES];
  bit window_open = 1'b0;
  longint window_results = 0;
  longint window_bank_results [BANKS];

  function automatic void core_reset_flush();
    int epochs [$];
    logic [63:0] values [$];

    foreach (expected[value]) begin
      values.push_back(value);
      if (!(expected[value].epoch inside {epochs}))
        epochs.push_back(expected[value].epoch);
    end
    for (int lane = 0; lane < LANES; lane++)
      if (!(lane_epoch[lane] inside {epochs}))
        epochs.push_back(lane_epoch[lane]);
    foreach (values[i])
      expected.delete(values[i]);
    for (int bank = 0; bank < BANKS; bank++)
      bank_outstanding[bank] = 0;
    for (int i = 0; i < LANES * CLASSES; i++)
      order_queue[i].delete();
    held.delete();
    deferred.delete();
    group_members.delete();
    foreach (epochs[i])
      finish_epoch(epochs[i], 1'b1);

    epoch_counter++;
    clear_active = 1'b0;
    hold_depth = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      reset_lane(lane, seed_register);
      format_events[lane] = 0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      insert_events[bank] = 0;
      conflict_events[bank] = 0;
      full_events[bank] = 0;
    end
  endfunction

  always @(negedge clk) begin
    bit quiet_before;
    longint group;

    // core reset as the design sees it after its synchronizer
    if (!rst_n) begin
      reset_low_cycles++;
      if (reset_low_cycles == RESET_GRACE) begin
        core_reset_flush();
        core_quiet = 1'b1;
        outputs_checked = 1'b1;
        for (int c = 0; c < CLASSES; c++) begin
          out_presenting[c] = 1'b0;
          out_held[c] = 1'b0;
        end
      end
    end else begin
      if (reset_low_cycles > 0) begin
        release_edge = cycle;
        for (int lane = 0; lane < LANES; lane++) begin
          lane_seed[lane] = seed_register;
          lane_hash[lane] = seed_register;
        end
      end
      reset_low_cycles = 0;
    end

    if (core_quiet && (reset_low_cycles == 0 || reset_low_cycles >= RESET_GRACE)) begin
      for (int c = 0; c < CLASSES; c++)
        if (col_tvalid[c] !== 1'b0)
          fail($sformatf("col%0d_tvalid is %b while the core is in reset or sweeping", c, col_tvalid[c]));
      for (int lane = 0; lane < LANES; lane++)
        if (tok_tready[lane] !== 1'b0) begin
          if (rst_n && cycle >= release_edge + SWEEP_CYCLES) begin
            core_quiet = 1'b0;
          end else begin
            fail($sformatf("tok%0d_tready is %b %0d cycles after the core reset ended", lane, tok_tready[lane],
                           rst_n ? cycle - release_edge : -1));
          end
        end
    end

    // a clear left over from before a reset would take the lanes down again
    if (ready_must_hold && !core_quiet)
      for (int lane = 0; lane < LANES; lane++)
        if (tok_tready[lane] !== 1'b1)
          fail($sformatf("tok%0d_tready fell on an idle lane with no clear asked for", lane));

    // outputs
    for (int c = 0; c < CLASSES; c++) begin
      if (outputs_checked && !core_quiet) begin
        if (out_held[c]) begin
          if (col_tvalid[c] !== 1'b1)
            fail($sformatf("col%0d_tvalid fell before the beat was taken", c));
          else if (col_tdata[c] !== out_held_data[c])
            fail($sformatf("col%0d_tdata changed from %h to %h while waiting for tready", c, out_held_data[c], col_tdata[c]));
        end
        if (col_tvalid[c] === 1'b1 && !out_presenting[c]) begin
          out_presenting[c] = 1'b1;
          beat_edge[c] = cycle;
        end
      end

      if (ready_hold[c] > 0) begin
        ready_hold[c]--;
        col_tready[c] = ready_hold_level[c];
      end else begin
        col_tready[c] = random_below(100) < ready_percent[c];
      end

      if (outputs_checked && !core_quiet && col_tvalid[c] === 1'b1 && col_tready[c]) begin
        transfers_out++;
        if (window_open)
          window_results++;
        take_result(c, col_tdata[c], beat_edge[c]);
        out_presenting[c] = 1'b0;
      end
      out_held[c] = outputs_checked && col_tvalid[c] === 1'b1 && !col_tready[c];
      out_held_data[c] = col_tdata[c];
    end

    // inputs
    quiet_before = expected.size() == 0 && !clear_active && !core_quiet && rst_n && outputs_checked;
    group = quiet_before ? cycle + 1 : 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!tok_tvalid[lane] || lane_fired[lane]) begin
        if (lane_queue[lane].size() == 0 && lane_generate[lane])
          lane_queue[lane].push_back(generate_token(lane));
        if (lane_queue[lane].size() != 0 && random_below(100) < offer_percent) begin
          tok_tdata[lane] = lane_queue[lane].pop_front();
          tok_tvalid[lane] = 1'b1;
        end else begin
          tok_tvalid[lane] = 1'b0;
          tok_tdata[lane] = {random64(), random64()};
        end
      end
      lane_fired[lane] = tok_tvalid[lane] && tok_tready[lane] === 1'b1;
      if (tok_tready[lane] === 1'b0 && !core_quiet && outputs_checked)
        lane_ready_dropped[lane] = 1'b1;
      if (lane_fired[lane]) begin
        if (window_open) begin
          window_tokens++;
          window_lane_tokens[lane]++;
        end
        accept_token(lane, tok_tdata[lane], cycle + 1, tok_tdata[lane][127:126] != KIND_VALUE ? 0 : probe_mode ? -1 : group);
      end
    end

    check_watchers();

    -> core_tick;
  end

  // every lookup reads all four ways of its bank once and a too-deep value
  // reads none. The counts are compared whenever no result of the bank is
  // due, and start again with each reset of the bank.
  function automatic void check_watchers();
    if (!watching)
      return;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!wrapper_reset_known(WAY_MACRO))
        continue;
      if (wrapper_reset(WAY_MACRO)) begin
        bank_lookups[bank] = 0;
        for (int way = 0; way < WAYS; way++)
          way_reads[bank][way] = 0;
        continue;
      end
      if (bank_outstanding[bank] != 0)
        continue;
      for (int way = 0; way < WAYS; way++)
        if (way_reads[bank][way] != bank_lookups[bank]) begin
          fail($sformatf("bank %0d way %0d was read %0d times for %0d lookups that were not too deep", bank, way,
                         way_reads[bank][way], bank_lookups[bank]));
          way_reads[bank][way] = bank_lookups[bank];
        end
    end

    while (watch_faults.size() != 0 && errors < MAX_ERRORS)
      fail(watch_faults.pop_front());
  endfunction

  task automatic tick(int count = 1);
    repeat (count) @(core_tick);
  endtask

  // apb

  // the APB reset must have acted within its minimum length
  int apb_reset_edges = 0;

  always @(posedge pclk)
    apb_reset_edges = presetn ? 0 : apb_reset_edges + 1;

  always @(negedge pclk) begin
    #(APB_SAMPLE_NS);
    if (apb_reset_edges >= APB_RESET_CYCLES && apb_pready !== 1'b0)
      fail($sformatf("apb_pready is %b after %0d APB cycles in reset", apb_pready, apb_reset_edges));
  end

  // every access runs through one process, so the bus sequence stands once in the bench
  bit apb_request = 1'b0;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_reply_data;
  bit apb_reply_error;
  bit apb_reply_aborted;
  int apb_reply_waits;
  event apb_done;

  initial forever begin
    wait (apb_request);
    apb_reply_data = '0;
    apb_reply_error = 1'b0;
    apb_reply_aborted = 1'b0;
    apb_reply_waits = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = apb_request_write;
    apb_paddr = apb_request_address;
    apb_pwdata = apb_request_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      #(APB_SAMPLE_NS);
      if (!presetn) begin
        apb_reply_aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        apb_reply_data = apb_prdata;
        apb_reply_error = apb_pslverr;
        break;
      end
      apb_reply_waits++;
      if (apb_reply_waits > 1000) begin
        fail($sformatf("APB access to %h never completes", apb_request_address));
        apb_reply_aborted = 1'b1;
        break;
      end
      @(negedge pclk);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_request = 1'b0;
    -> apb_done;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit aborted, output int waits);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request = 1'b1;
    @(apb_done);
    read_data = apb_reply_data;
    error = apb_reply_error;
    aborted = apb_reply_aborted;
    waits = apb_reply_waits;
  endtask

  function automatic bit core_register(logic [11:0] address);
    return address == ADDR_CTRL || (address >= ADDR_INSERT && address < ADDR_FORMAT + 16);
  endfunction

  // a register access that must end as stated
  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] ignored;
    bit error;
    bit aborted;
    int waits;

    apb_access(1'b1, address, data, ignored, error, aborted, waits);
    if (aborted)
      return;
    if (error !== expect_error)
      fail($sformatf("APB write of %h to %h ended with pslverr %b", data, address, error));
    if (!error && !core_register(address) && waits != 0)
      fail($sformatf("APB write to %h took %0d wait states", address, waits));
    if (!error && address == ADDR_SEED_LO)
      seed_register[31:0] = data;
    if (!error && address == ADDR_SEED_HI)
      seed_register[45:32] = data[13:0];
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    bit aborted;
    int waits;

    apb_access(1'b0, address, 32'h0, data, error, aborted, waits);
    if (aborted)
      return;
    if (error !== expect_error)
      fail($sformatf("APB read of %h ended with pslverr %b", address, error));
    if (error && data !== 32'h0)
      fail($sformatf("APB read of %h ended with pslverr and data %h", address, data));
    if (!error && !core_register(address) && waits != 0)
      fail($sformatf("APB read of %h took %0d wait states", address, waits));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value)
      fail($sformatf("%s (%h) reads %h, expected %h", what, address, data, value));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(ADDR_STATUS, status);
    if (status[31:2] != 0)
      fail($sformatf("STATUS reads %h, unused bits set", status));
  endtask

  // counters against the events that the scoreboard has seen
  task automatic check_counters();
    for (int bank = 0; bank < BANKS; bank++) begin
      expect_register(ADDR_INSERT + 12'(4 * bank), 32'(insert_events[bank]), $sformatf("INSERT_COUNT%0d", bank));
      expect_register(ADDR_CONFLICT + 12'(4 * bank), 32'(conflict_events[bank]), $sformatf("CONFLICT_COUNT%0d", bank));
      expect_register(ADDR_FULL + 12'(4 * bank), 32'(full_events[bank]), $sformatf("FULL_COUNT%0d", bank));
    end
    for (int lane = 0; lane < LANES; lane++)
      expect_register(ADDR_FORMAT + 12'(4 * lane), 32'(format_events[lane]), $sformatf("FORMAT_COUNT%0d", lane));
  endtask

  task automatic read_stalls(output longint stalls [LANES]);
    logic [31:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(ADDR_STALL + 12'(4 * lane), data);
      stalls[lane] = data;
    end
  endtask

  task automatic wait_clear_done(input int limit_cycles);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      read_status(status);
      if (cycle > start + limit_cycles) begin
        fail($sformatf("STATUS still %h %0d cycles into a clear", status, cycle - start));
        break;
      end
    end while (status[0] || status[1]);
  endtask

  // common steps

  task automatic stop_traffic();
    for (int lane = 0; lane < LANES; lane++)
      lane_generate[lane] = 1'b0;
  endtask

  // waits for quiet run in one process for the same reason as the bus accesses
  bit idle_request = 1'b0;
  int idle_limit;
  string idle_what;
  event idle_done;

  initial forever begin
    longint start;
    wait (idle_request);
    start = cycle;
    while (expected.size() != 0 || held.size() != 0 || deferred.size() != 0 || tokens_pending()) begin
      tick();
      if (cycle > start + idle_limit) begin
        fail($sformatf("%0d results still outstanding %0d cycles after %s", expected.size(), idle_limit, idle_what));
        foreach (expected[value]) begin
          $display("  oldest: lane %0d value %h type %0d path %h epoch %0d accepted at %0d",
                   expected[value].lane, value, expected[value].value_type, expected[value].hash,
                   expected[value].epoch, expected[value].accept_edge);
          break;
        end
        break;
      end
    end
    tick(4);
    idle_request = 1'b0;
    -> idle_done;
  end

  task automatic wait_idle(input int limit_cycles, input string what);
    idle_limit = limit_cycles;
    idle_what = what;
    idle_request = 1'b1;
    @(idle_done);
  endtask

  function automatic bit tokens_pending();
    for (int lane = 0; lane < LANES; lane++)
      if (lane_queue[lane].size() != 0 || (tok_tvalid[lane] && !lane_fired[lane]))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_ready(input int limit_cycles);
    longint start;
    start = cycle;
    while (core_quiet || !rst_n) begin
      tick();
      if (cycle > start + limit_cycles) begin
        fail($sformatf("token inputs not ready %0d cycles after reset", limit_cycles));
        break;
      end
    end
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(core_reset_ns());
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_ready(SWEEP_CYCLES + 400);
  endtask

  // tokens for one lane, sent back to back
  task automatic send(input int lane, input logic [127:0] tokens [$]);
    foreach (tokens[i])
      lane_queue[lane].push_back(tokens[i]);
  endtask

  task automatic finish_run();
    stop_traffic();
    wait_idle(3000, "the end of traffic");
    for (int epoch = 0; epoch <= epoch_counter; epoch++)
      finish_epoch(epoch, 1'b0);
  endtask

  // stop the generators and close every lane back to depth 0
  task automatic unwind_lanes();
    stop_traffic();
    while (tokens_pending())
      tick();
    for (int lane = 0; lane < LANES; lane++)
      repeat (lane_depth[lane] + lane_excess[lane])
        lane_queue[lane].push_back(close_for());
    wait_idle(2000, "unwinding the lanes");
  endtask

  // one value per lane on a depth-1 path, all lanes in the same cycles
  bit group_request = 1'b0;
  logic [63:0] group_keys [$];
  int group_types [$];
  event group_done;

  initial forever begin
    wait (group_request);
    foreach (group_keys[lane]) begin
      lane_queue[lane].push_back(key_for(group_keys[lane]));
      lane_queue[lane].push_back(value_for(lane, 3'(group_types[lane])));
      lane_queue[lane].push_back(close_for());
    end
    wait_idle(400, "a group of values");
    group_request = 1'b0;
    -> group_done;
  end

  task automatic send_group(input logic [63:0] keys [$], input int types [$]);
    group_keys = keys;
    group_types = types;
    group_request = 1'b1;
    @(group_done);
  endtask

  task automatic send_same_type(input logic [63:0] keys [$], input int value_type);
    int types [$];
    foreach (keys[i])
      types.push_back(value_type < 0 ? random_below(8) : value_type);
    send_group(keys, types);
  endtask

  // every key of the list again, four lanes at a time
  task automatic send_again(input logic [63:0] keys [$]);
    logic [63:0] four [$];
    foreach (keys[i]) begin
      four.push_back(keys[i]);
      if (four.size() == LANES || i == keys.size() - 1) begin
        send_same_type(four, -1);
        four.delete();
      end
    end
  endtask

  function automatic logic [63:0] key_in(int bank, int bucket);
    return find_key(lane_seed[0], bank, bucket);
  endfunction

  function automatic int path_bank(logic [63:0] key);
    return int'(bank_of(fold(lane_seed[0], key)));
  endfunction

  function automatic int path_bucket(logic [63:0] key);
    return int'(bucket_of(fold(lane_seed[0], key)));
  endfunction

  task automatic run_workload();
    real rate;
    real start_ns;
    longint stalls [LANES];

    new_key_pool();
    for (int lane = 0; lane < LANES; lane++)
      lane_generate[lane] = 1'b1;
    tick(300);

    // f1_tokens_per_cycle
    window_tokens = 0;
    window_open = 1'b1;
    start_ns = $realtime;
    tick(3000);
    window_open = 1'b0;
    rate = real'(window_tokens) / 3000.0;
    $display("FIGURE steady_start_ns %.1f", start_ns);
    $display("FIGURE steady_end_ns %.1f", $realtime);
    read_stalls(stalls);
    $display("stall cycles by lane: %0d %0d %0d %0d", stalls[0], stalls[1], stalls[2], stalls[3]);
    $display("FIGURE tokens_per_cycle %.3f", rate);
    if (rate < 3.5)
      fail($sformatf("%.3f tokens per cycle over the steady window, below 3.5", rate));

    finish_run();
    check_counters();
  endtask

  task automatic run_idle();
    real start_ns;
    logic [31:0] status;
    longint stalls [LANES];
    longint edges;

    tick(200);
    start_ns = $realtime;
    edges = macro_edges_total();
    tick(3000);
    $display("FIGURE steady_start_ns %.1f", start_ns);
    $display("FIGURE steady_end_ns %.1f", $realtime);

    // idle_macro_clocks
    if (watching) begin
      edges = macro_edges_total() - edges;
      $display("macro clock edges while idle: %0d", edges);
      if (edges != 0)
        fail($sformatf("%0d macro clock edges in 3000 idle cycles", edges));
    end

    // f6_reset_values
    if (transfers_out != 0 || accepted_total != 0)
      fail($sformatf("idle design moved %0d results and took %0d tokens", transfers_out, accepted_total));
    for (int lane = 0; lane < LANES; lane++)
      if (lane_ready_dropped[lane])
        fail($sformatf("tok%0d_tready fell while idle", lane));
    read_status(status);
    if (status != 0)
      fail($sformatf("STATUS reads %h while idle", status));
    check_counters();
    read_stalls(stalls);
    for (int lane = 0; lane < LANES; lane++)
      if (stalls[lane] != 0)
        fail($sformatf("STALL_COUNT%0d is %0d while idle", lane, stalls[lane]));
  endtask

  task automatic run_single_bank();
    int bank;
    real rate;
    logic [63:0] common;
    logic [127:0] tokens [$];
    longint stalls [LANES];

    bank = random_below(BANKS);
    bank_only = 1'b1;
    only_bank = 2'(bank);
    value_percent = 100;
    for (int lane = 0; lane < LANES; lane++)
      lane_generate[lane] = 1'b1;
    tick(200);

    // f1_bank_drain, every result from one bank
    window_results = 0;
    window_tokens = 0;
    window_open = 1'b1;
    tick(1000);
    window_open = 1'b0;
    rate = real'(window_results) / 1000.0;

    // f4_partial_grants, one new path from all lanes
    repeat (3) begin
      common = find_key(lane_seed[0], bank, -1);
      tokens.delete();
      tokens.push_back(close_for());
      tokens.push_back(key_for(common));
      repeat (6)
        tokens.push_back(value_for(0, 3'(random_below(8))));
      for (int lane = 0; lane < LANES; lane++) begin
        lane_generate[lane] = 1'b0;
        foreach (tokens[i])
          lane_queue[lane].push_back(i < 2 ? tokens[i] : value_for(lane, 3'(random_below(8))));
      end
      while (tokens_pending())
        tick();
      for (int lane = 0; lane < LANES; lane++)
        lane_generate[lane] = 1'b1;
      tick(150);
    end

    finish_run();
    check_counters();
    read_stalls(stalls);
    for (int lane = 0; lane < LANES; lane++) begin
      if (stalls[lane] == 0)
        fail($sformatf("lane %0d never stalled against a single bank", lane));
      if (!lane_ready_dropped[lane])
        fail($sformatf("tok%0d_tready never fell against a single bank", lane));
    end
    $display("bank %0d gave %0d results in the 1000-cycle window, lanes took %0d %0d %0d %0d tokens", bank,
             window_results, window_lane_tokens[0], window_lane_tokens[1], window_lane_tokens[2], window_lane_tokens[3]);

    // single_bank_rotation
    for (int lane = 0; lane < LANES; lane++)
      if (window_lane_tokens[lane] * 100 < window_tokens * 15)
        fail($sformatf("lane %0d took %0d of %0d tokens against a single bank", lane, window_lane_tokens[lane], window_tokens));
    $display("FIGURE bank_drain_per_cycle %.3f", rate);
    if (rate < 1.0)
      fail($sformatf("bank %0d drained %.3f results per cycle, below 1.0", bank, rate));
  endtask

  task automatic run_latency();
    int lane;
    int depth;
    longint values_exact;
    int values_latency;
    logic [127:0] tokens [$];
    longint stalls [LANES];

    new_key_pool();
    for (int n = 0; n < 80; n++) begin
      lane = random_below(LANES);
      depth = random_below(4);
      tokens.delete();
      for (int level = 0; level < depth; level++)
        tokens.push_back(key_for(pool_keys[level][random_below(8)]));

      // every fourth value follows a close, whose hash comes from the stack
      if (n % 4 == 1) begin
        tokens.push_back(key_for(pool_keys[depth][random_below(8)]));
        tokens.push_back(close_for());
      end
      tokens.push_back(value_for(lane, 3'(random_below(8))));
      for (int level = 0; level < depth; level++)
        tokens.push_back(close_for());
      send(lane, tokens);
      wait_idle(200, "a single value");
      tick(random_below(3));
    end
    values_exact = results_exact;
    values_latency = latency_max_exact;

    idle_wakeup_cases();

    finish_run();
    check_counters();
    read_stalls(stalls);
    for (int i = 0; i < LANES; i++)
      if (stalls[i] != 0)
        fail($sformatf("STALL_COUNT%0d is %0d without contention", i, stalls[i]));
    if (values_exact != 80)
      fail($sformatf("only %0d of 80 values went through uncontended", values_exact));
    $display("FIGURE latency_cycles %0d", values_latency);
    if (values_latency > 10)
      fail($sformatf("latency of %0d cycles without contention, above 10", values_latency));
  endtask

  // two values of one bank from two lanes, the second gap cycles behind the first
  task automatic value_behind(input int gap, input logic [63:0] first_key, input logic [63:0] second_key,
                              input int first_lane, input int second_lane);
    logic [127:0] tokens [$];

    tokens = {key_for(first_key), value_for(first_lane, 3'(random_below(8))), close_for()};
    send(first_lane, tokens);
    tick(gap);
    tokens = {key_for(second_key), value_for(second_lane, 3'(random_below(8))), close_for()};
    send(second_lane, tokens);
    wait_idle(200, "a value behind another of its bank");
    tick(20);
  endtask

  task automatic idle_wakeup_cases();
    localparam int GAPS = 12;
    logic [63:0] group [$];
    logic [63:0] used [$];
    logic [63:0] first_key;
    logic [63:0] second_key;
    int types [$];
    int bank;
    int lane;

    latency_watch = 1'b1;
    latency_watched = 0;

    // first_token_after_idle
    tick(3000);
    group = {key_in(random_below(BANKS), -1)};
    send_same_type(group, -1);
    used = group;

    // idle_banks_together, every bank and class at once after a long idle
    tick(2000);
    bank = random_below(BANKS);
    group.delete();
    for (int i = 0; i < LANES; i++) begin
      group.push_back(key_in((bank + i) % BANKS, -1));
      types.push_back(2 * i + random_below(2));
    end
    send_group(group, types);
    used = {used, group};

    // idle_bank_first_cycle, with the second value 1 to 12 cycles behind the
    // first, so that one of the gaps puts it in the first cycle after each
    // part of the bank has emptied
    for (int gap = 1; gap <= GAPS; gap++) begin
      bank = gap % BANKS;
      lane = random_below(LANES);
      first_key = key_in(bank, -1);
      value_behind(gap, first_key, first_key, lane, (lane + 1) % LANES);
      first_key = key_in(bank, -1);
      second_key = key_in(bank, path_bucket(first_key));
      value_behind(gap, first_key, second_key, (lane + 2) % LANES, (lane + 3) % LANES);
      used = {used, first_key, second_key};
    end

    latency_watch = 1'b0;
    if (latency_watched != 1 + LANES + 4 * GAPS)
      fail($sformatf("only %0d results were timed after an idle bank woke", latency_watched));
    send_again(used);
  endtask

  // keys to depth 32 whose last fold lands in the bank asked for
  function automatic void deep_keys(int bank, ref logic [63:0] keys [$]);
    logic [45:0] hash;
    keys.delete();
    hash = lane_seed[0];
    for (int level = 0; level < STACK_LEVELS - 1; level++) begin
      keys.push_back(random64());
      hash = fold(hash, keys[level]);
    end
    keys.push_back(find_key(hash, bank, -1));
  endfunction

  task automatic run_deep();
    localparam int FLOOD = 100000;
    logic [63:0] keys [$];
    logic [63:0] lane1_keys [$];
    logic [127:0] tokens [$];

    // lane 0 from depth 0 to excess depth and back, then format errors
    deep_keys(0, keys);
    tokens.push_back(value_for(0, 3'd0));
    foreach (keys[level]) begin
      tokens.push_back(key_for(keys[level]));
      if (level == 0 || level == 15 || level == 30)
        tokens.push_back(value_for(0, 3'(random_below(8))));
    end
    tokens.push_back(value_for(0, 3'd1));
    repeat (3)
      tokens.push_back(key_for(random64()));
    tokens.push_back(value_for(0, 3'd2));
    tokens.push_back(close_for());
    tokens.push_back(value_for(0, 3'd3));
    repeat (2)
      tokens.push_back(close_for());
    tokens.push_back(value_for(0, 3'd1));
    for (int level = STACK_LEVELS - 1; level >= 0; level--) begin
      tokens.push_back(close_for());
      if (level == 31 || level == 16 || level == 1)
        tokens.push_back(value_for(0, 3'(random_below(8))));
    end
    tokens.push_back(value_for(0, 3'd0));
    tokens.push_back(close_for());
    repeat (3)
      tokens.push_back(reserved_for());
    tokens.push_back(value_for(0, 3'd4));
    send(0, tokens);

    // lane 1 on the path of lane 0, then on its own in bank 1
    tokens.delete();
    foreach (keys[level])
      tokens.push_back(key_for(keys[level]));
    tokens.push_back(value_for(1, 3'd5));
    repeat (STACK_LEVELS)
      tokens.push_back(close_for());
    deep_keys(1, lane1_keys);
    foreach (lane1_keys[level])
      tokens.push_back(key_for(lane1_keys[level]));
    repeat (5)
      tokens.push_back(key_for(random64()));
    repeat (2)
      tokens.push_back(value_for(1, 3'(random_below(8))));
    repeat (5)
      tokens.push_back(close_for());
    tokens.push_back(value_for(1, 3'(random_below(8))));
    repeat (STACK_LEVELS + 1)
      tokens.push_back(close_for());
    repeat (3)
      tokens.push_back(reserved_for());
    tick(40);
    send(1, tokens);

    // lane 2 with format errors, then a long excess run in bank 2
    tokens.delete();
    repeat (4)
      tokens.push_back(reserved_for());
    repeat (5)
      tokens.push_back(close_for());
    deep_keys(2, keys);
    foreach (keys[level])
      tokens.push_back(key_for(keys[level]));
    repeat (200)
      tokens.push_back(key_for(random64()));
    repeat (3)
      tokens.push_back(value_for(2, 3'(random_below(8))));
    repeat (199)
      tokens.push_back(close_for());
    tokens.push_back(value_for(2, 3'(random_below(8))));
    tokens.push_back(close_for());
    tokens.push_back(value_for(2, 3'(random_below(8))));
    for (int level = 0; level < STACK_LEVELS; level++) begin
      tokens.push_back(close_for());
      tokens.push_back(value_for(2, 3'(random_below(8))));
    end
    send(2, tokens);

    // lane 3 to the excess limit in bank 3, while the others run their format
    // counters up
    deep_keys(3, keys);
    tokens.delete();
    foreach (keys[level])
      tokens.push_back(key_for(keys[level]));
    send(3, tokens);
    fork
      begin
        for (int step = 0; step < EXCESS_LIMIT + 1; step += 4096) begin
          tokens.delete();
          for (int i = step; i < step + 4096 && i < EXCESS_LIMIT + 1; i++)
            tokens.push_back(key_for(keys[i % STACK_LEVELS]));
          send(3, tokens);
          while (lane_queue[3].size() > 64)
            tick(16);
        end
        tokens = {value_for(3, 3'(random_below(8)))};
        send(3, tokens);
        for (int step = 0; step < EXCESS_LIMIT; step += 4096) begin
          tokens.delete();
          for (int i = step; i < step + 4096 && i < EXCESS_LIMIT; i++)
            tokens.push_back(close_for());
          send(3, tokens);
          while (lane_queue[3].size() > 64)
            tick(16);
        end
        tokens.delete();
        tokens.push_back(value_for(3, 3'(random_below(8))));
        repeat (STACK_LEVELS)
          tokens.push_back(close_for());
        tokens.push_back(value_for(3, 3'(random_below(8))));
        send(3, tokens);
      end
      begin
        logic [127:0] flood [$];
        tick(1000);
        for (int step = 0; step < FLOOD; step += 4096) begin
          flood.delete();
          for (int i = step; i < step + 4096 && i < FLOOD; i++)
            flood.push_back(reserved_for());
          for (int lane = 0; lane < 3; lane++)
            send(lane, flood);
          while (lane_queue[0].size() > 64 || lane_queue[1].size() > 64 || lane_queue[2].size() > 64)
            tick(16);
        end
      end
    join

    finish_run();
    if (format_events[0] != FLOOD + 4 || format_events[1] != FLOOD + 4 || format_events[2] != FLOOD + 9 || format_events[3] != 1)
      fail($sformatf("bench counted format errors %0d %0d %0d %0d", format_events[0], format_events[1], format_events[2], format_events[3]));
    check_counters();
  endtask

  // requests to one bucket one, two and three apart, in one bank
  task automatic same_bucket_cases(input int bank, input int buckets [$], ref logic [63:0] again [$]);
    logic [63:0] group [$];
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] typed;
    int types [$];

    // f2_one_apart
    first = key_in(bank, buckets[0]);
    typed = first;
    group = {first, first};
    send_same_type(group, 3);
    again = {again, group};

    // f2_one_apart_same_bucket
    group = {key_in(bank, buckets[1]), key_in(bank, buckets[1])};
    send_same_type(group, -1);
    again = {again, group};

    // f2_two_apart
    first = key_in(bank, buckets[2]);
    group = {first, key_in(bank, buckets[3]), first};
    send_same_type(group, -1);
    again = {again, group};

    // f2_three_apart
    first = key_in(bank, buckets[4]);
    group = {first, key_in(bank, buckets[5]), key_in(bank, buckets[6]), first};
    send_same_type(group, -1);
    again = {again, group};

    // f2_two_older_inserts
    first = key_in(bank, buckets[7]);
    second = key_in(bank, buckets[7]);
    group = {first, second, first};
    send_same_type(group, -1);
    again = {again, group};

    // f2_third_insert
    group = {key_in(bank, buckets[8]), key_in(bank, buckets[8]), key_in(bank, buckets[8])};
    send_same_type(group, -1);
    again = {again, group};

    // f2_three_apart_two_older
    first = key_in(bank, buckets[9]);
    second = key_in(bank, buckets[9]);
    group = {first, second, key_in(bank, buckets[10]), key_in(bank, buckets[9])};
    send_same_type(group, -1);
    again = {again, group};
    group = {second, first, group[3], group[2]};
    send_same_type(group, -1);

    // f2_conflict_update
    group = {typed, typed, typed, typed};
    types = {5, 5, 6, 5};
    send_group(group, types);
  endtask

  // the stash of one bank filled through full buckets, then table-full
  task automatic stash_cases(input int bank, input int buckets [$], ref logic [63:0] again [$],
                             output logic [63:0] slot_one);
    logic [63:0] group [$];
    logic [63:0] overflow [$];
    logic [63:0] full_key;

    // f3_fill, six full buckets
    for (int i = 11; i < 17; i++) begin
      group.delete();
      repeat (WAYS)
        group.push_back(key_in(bank, buckets[i]));
      send_same_type(group, -1);
      again = {again, group};
    end

    // f3_consecutive_stash
    group = {key_in(bank, buckets[11]), key_in(bank, buckets[12])};
    send_same_type(group, -1);
    overflow = {overflow, group};

    // The stash fills its lowest free slot, so the second path of the bank's
    // first two stash inserts stays in slot 1 until the epoch ends.
    if (get_count(bank_stash, bank_key(lane_epoch[0], 2'(bank))) != 2)
      fail($sformatf("bank %0d holds %0d paths in its stash after its first two stash inserts",
                     bank, get_count(bank_stash, bank_key(lane_epoch[0], 2'(bank)))));
    slot_one = group[1];

    // f3_four_stash
    group = {key_in(bank, buckets[13]), key_in(bank, buckets[14]), key_in(bank, buckets[15]), key_in(bank, buckets[16])};
    send_same_type(group, -1);
    overflow = {overflow, group};

    // f3_stash_full
    for (int i = 0; i < 10; i += LANES) begin
      group.delete();
      for (int j = i; j < i + LANES && j < 10; j++)
        group.push_back(key_in(bank, buckets[11 + j % 6]));
      send_same_type(group, -1);
      overflow = {overflow, group};
    end

    // table_full_stash
    full_key = key_in(bank, buckets[11]);
    group = {full_key};
    send_same_type(group, -1);

    // table_full_mixed
    group = {full_key, key_in(bank, buckets[12]), overflow[0], key_in(bank, buckets[17])};
    send_same_type(group, -1);
    send_again(overflow);
    again = {again, overflow};
  endtask

  task automatic run_table_full();
    localparam int ROTATION_VALUES = 500;
    localparam int FULL_VALUES = 17000;
    int buckets [$];
    int bucket;
    int epoch;
    int fill [BANKS][BUCKETS];
    int used [BANKS];
    logic [63:0] again [$];
    logic [63:0] group [$];
    logic [63:0] key;
    logic [63:0] by_bank [BANKS][$];
    logic [63:0] all_ids [$];
    logic [63:0] full_paths [$];
    logic [63:0] slot_one [$];
    longint conflicts [BANKS];

    for (int bank = 0; bank < BANKS; bank++) begin
      buckets.delete();
      while (buckets.size() < 18) begin
        bucket = random_below(BUCKETS);
        if (!(bucket inside {buckets}))
          buckets.push_back(bucket);
      end
      same_bucket_cases(bank, buckets, again);
      stash_cases(bank, buckets, again, key);
      slot_one.push_back(key);
    end
    send_again(again);

    // table_full_ids, free ways filled up to 512 ids
    epoch = lane_epoch[0];
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int i = 0; i < BUCKETS; i++)
        fill[bank][i] = get_count(bucket_fill, bucket_key(epoch, 2'(bank), 7'(i)));
      used[bank] = get_count(bank_inserts, bank_key(epoch, 2'(bank)));
      while (used[bank] < IDS_PER_BANK) begin
        key = find_key(lane_seed[0], bank, -1);
        bucket = path_bucket(key);
        if (fill[bank][bucket] < WAYS) begin
          fill[bank][bucket]++;
          used[bank]++;
          by_bank[bank].push_back(key);
        end
      end
    end
    for (int i = 0; all_ids.size() < by_bank[0].size() + by_bank[1].size() + by_bank[2].size() + by_bank[3].size(); i++)
      for (int bank = 0; bank < BANKS; bank++)
        if (i < by_bank[bank].size())
          all_ids.push_back(by_bank[bank][i]);
    foreach (all_ids[i]) begin
      lane_queue[i % LANES].push_back(key_for(all_ids[i]));
      lane_queue[i % LANES].push_back(value_for(i % LANES, 3'(random_below(8))));
      lane_queue[i % LANES].push_back(close_for());
    end
    wait_idle(8000, "filling the banks");

    // a new path of a bucket with a free way, in every bank at once
    group.delete();
    for (int bank = 0; bank < BANKS; bank++) begin
      do
        key = find_key(lane_seed[0], bank, -1);
      while (fill[bank][path_bucket(key)] >= WAYS);
      group.push_back(key);
    end
    send_same_type(group, -1);
    full_paths = group;
    group.delete();
    for (int i = 0; i < 16; i++)
      group.push_back(all_ids[random_below(all_ids.size())]);
    send_again(group);

    // crossbar_rotation, four banks behind one class
    for (int lane = 0; lane < LANES; lane++)
      lane_queue[lane].push_back(key_for(full_paths[lane]));
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      for (int lane = 0; lane < LANES; lane++)
        repeat (ROTATION_VALUES)
          lane_queue[lane].push_back(value_for(lane, 3'(2 * class_index + random_below(2))));
      tick(100);
      for (int bank = 0; bank < BANKS; bank++)
        window_bank_results[bank] = 0;
      window_open = 1'b1;
      tick(ROTATION_VALUES * 3);
      window_open = 1'b0;
      $display("class %0d took %0d %0d %0d %0d results from banks 0 to 3", class_index, window_bank_results[0],
               window_bank_results[1], window_bank_results[2], window_bank_results[3]);
      for (int bank = 0; bank < BANKS; bank++)
        if (window_bank_results[bank] * 5 < ROTATION_VALUES * 3 / 4 * 4)
          fail($sformatf("bank %0d had %0d of the %0d results on class %0d", bank, window_bank_results[bank],
                         ROTATION_VALUES * 3, class_index));
      while (tokens_pending())
        tick(16);
    end

    // full_count_flood
    for (int lane = 0; lane < LANES; lane++)
      repeat (FULL_VALUES - CLASSES * ROTATION_VALUES)
        lane_queue[lane].push_back(value_for(lane, 3'(2 * lane + random_below(2))));
    for (int lane = 0; lane < LANES; lane++)
      lane_queue[lane].push_back(close_for());
    wait_idle(4 * FULL_VALUES, "table-full values");

    // stash_slot_types, type 0 and then type 1 twice on the path in stash
    // slot 1 of each bank, one bank per lane
    send_same_type(slot_one, 0);
    send_same_type(slot_one, 1);
    conflicts = conflict_events;
    send_same_type(slot_one, 1);
    for (int bank = 0; bank < BANKS; bank++)
      if (conflict_events[bank] != conflicts[bank])
        fail($sformatf("bank %0d flagged a conflict for type 1 repeated on path %h in stash slot 1",
                       bank, fold(lane_seed[0], slot_one[bank])));

    finish_run();
    for (int bank = 0; bank < BANKS; bank++)
      if (full_events[bank] != 4 + FULL_VALUES)
        fail($sformatf("bank %0d gave %0d table-full results, expected %0d", bank, full_events[bank], 4 + FULL_VALUES));
    check_counters();
  endtask

  task automatic run_conflict();
    logic [63:0] path;
    logic [63:0] neighbour;
    logic [63:0] third;
    logic [63:0] fourth;
    logic [63:0] group [$];
    int types [$];

    path = find_key(lane_seed[0], -1, -1);
    group = {path, path, path, path};

    // one new path from four lanes, then every type
    types = {3, 3, 3, 3};
    send_group(group, types);
    types = {5, 5, 6, 6};
    send_group(group, types);
    types = {0, 1, 2, 4};
    send_group(group, types);
    types = {7, 7, 7, 7};
    send_group(group, types);
    repeat (5)
      send_same_type(group, -1);

    // conflict_same_bucket
    neighbour = key_in(path_bank(path), path_bucket(path));
    group = {neighbour, path, neighbour, neighbour};
    types = {0, 2, 6, 0};
    send_group(group, types);

    // conflict_one_two_three_apart
    third = key_in(-1, -1);
    fourth = key_in(path_bank(third), path_bucket(third));
    group = {third, third, fourth, third};
    types = {2, 3, 3, 3};
    send_group(group, types);
    types = {4, 5, 4, 4};
    group = {third, fourth, fourth, third};
    send_group(group, types);

    // random types over a few paths from every lane
    new_key_pool();
    max_depth = 1;
    value_percent = 80;
    root_values = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      lane_generate[lane] = 1'b1;
    tick(1200);
    unwind_lanes();

    // conflict_saturation
    group = {path, path, path, path};
    repeat (50)
      send_same_type(group, -1);

    finish_run();
    check_counters();
  endtask

  task automatic run_backpressure();
    new_key_pool();
    offer_percent = 75;
    for (int lane = 0; lane < LANES; lane++)
      lane_generate[lane] = 1'b1;

    // random ready on every class
    for (int c = 0; c < CLASSES; c++)
      ready_percent[c] = 50;
    tick(600);

    // one class stopped for a long time
    ready_hold[0] = 150;
    ready_hold_level[0] = 1'b0;
    for (int c = 1; c < CLASSES; c++)
      ready_percent[c] = 100;
    tick(600);

    // every class stopped, then slow
    for (int c = 0; c < CLASSES; c++) begin
      ready_hold[c] = 80;
      ready_hold_level[c] = 1'b0;
      ready_percent[c] = 30;
    end
    tick(600);

    // uneven classes
    ready_percent[0] = 90;
    ready_percent[1] = 10;
    ready_percent[2] = 50;
    ready_percent[3] = 20;
    offer_percent = 100;
    tick(600);

    stop_traffic();
    for (int c = 0; c < CLASSES; c++)
      ready_percent[c] = 60;
    wait_idle(4000, "back-pressure");
    finish_run();
    check_counters();
    if (!(lane_ready_dropped[0] || lane_ready_dropped[1] || lane_ready_dropped[2] || lane_ready_dropped[3]))
      fail("output back-pressure never reached a token input");
  endtask

  // clears
  function automatic bit lane_idle(int lane);
    return lane_queue[lane].size() == 0 && (!tok_tvalid[lane] || lane_fired[lane]);
  endfunction

  // a clear taken by the core moves each lane to the new epoch at its next stop at depth 0
  function automatic void arm_clear(logic [45:0] seed, bit watch);
    clear_active = 1'b1;
    clear_seed = seed;
    clear_epoch = ++epoch_counter;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_depth[lane] == 0 && lane_excess[lane] == 0) begin
        if (!lane_idle(lane))
          fail($sformatf("bench fault: lane %0d stood at depth 0 in traffic when the clear was taken", lane));
        lane_boundary(lane, cycle);
        boundary_watch[lane] = watch;
      end else begin
        clear_armed[lane] = 1'b1;
      end
    end
  endfunction

  function automatic bit closes_to_zero(int lane);
    return tok_tvalid[lane] && !lane_fired[lane] && tok_tdata[lane][127:126] == KIND_CLOSE
           && lane_depth[lane] == 1 && lane_excess[lane] == 0;
  endfunction

  task automatic wait_lanes_stopped(input int limit_cycles);
    longint start;
    bit armed;
    start = cycle;
    do begin
      tick();
      armed = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        armed |= clear_armed[lane];
      if (cycle > start + limit_cycles) begin
        fail("a lane never came back to depth 0 after a clear");
        break;
      end
    end while (armed);
  endtask

  // f5_clear_in_traffic, written while every lane is inside a record
  task automatic clear_in_traffic();
    int old_epoch;
    longint start;
    bit settled;
    logic [31:0] status;

    hold_depth = 1'b1;
    start = cycle;
    do begin
      tick();
      settled = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        if (since_zero[lane] < 6 || closes_to_zero(lane))
          settled = 1'b0;
      if (cycle > start + 2000) begin
        fail("bench fault: the lanes never stood inside a record together");
        break;
      end
    end while (!settled);

    old_epoch = lane_epoch[0];
    write_register(ADDR_CTRL, 32'h1);
    arm_clear(seed_register, 1'b1);
    read_status(status);
    if (!status[0])
      fail($sformatf("STATUS reads %h right after a clear was written", status));
    hold_depth = 1'b0;

    wait_lanes_stopped(3000);
    start = cycle;
    while (outstanding_in_epoch(old_epoch) != 0) begin
      tick();
      if (cycle > start + 2000) begin
        fail($sformatf("%0d results from before the clear never came out", outstanding_in_epoch(old_epoch)));
        break;
      end
    end
    finish_epoch(old_epoch, 1'b0);
    wait_clear_done(3000);
    clear_active = 1'b0;
  endtask

  task automatic write_seed(input logic [45:0] seed);
    write_register(ADDR_SEED_LO, seed[31:0]);
    write_register(ADDR_SEED_HI, {18'b0, seed[45:32]});
  endtask

  function automatic logic [45:0] seed_in_bank(int bank);
    logic [45:0] seed;
    seed = random64();
    seed[45:44] = 2'(bank);
    return seed;
  endfunction

  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] status;
    logic [11:0] unmapped [$];
    logic [11:0] read_only [$];
    logic [45:0] seed;
    logic [63:0] group [$];
    logic [127:0] tokens [$];
    longint seen_before [BANKS];
    logic [31:0] seen [BANKS];

    // values after reset
    expect_register(ADDR_SEED_LO, 32'h0, "SEED_LO after reset");
    expect_register(ADDR_SEED_HI, 32'h0, "SEED_HI after reset");
    expect_register(ADDR_CTRL, 32'h0, "CTRL");
    read_status(status);
    if (status != 0)
      fail($sformatf("STATUS reads %h after reset", status));
    check_counters();

    // seed registers
    write_register(ADDR_SEED_LO, 32'hA5C3_0F96);
    expect_register(ADDR_SEED_LO, 32'hA5C3_0F96, "SEED_LO");
    write_register(ADDR_SEED_HI, 32'hFFFF_FFFF);
    expect_register(ADDR_SEED_HI, 32'h0000_3FFF, "SEED_HI");
    write_register(ADDR_SEED_HI, 32'h0000_1234);
    expect_register(ADDR_SEED_HI, 32'h0000_1234, "SEED_HI");

    // apb_errors
    unmapped = {12'h010, 12'h014, 12'h020, 12'h0FC, 12'h150, 12'h154, 12'h200, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      read_register(unmapped[i], data, 1'b1);
      write_register(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    read_only = {ADDR_STATUS};
    for (int i = 0; i < 4; i++)
      read_only = {read_only, ADDR_INSERT + 12'(4 * i), ADDR_CONFLICT + 12'(4 * i), ADDR_FULL + 12'(4 * i),
                   ADDR_STALL + 12'(4 * i), ADDR_FORMAT + 12'(4 * i)};
    foreach (read_only[i])
      write_register(read_only[i], 32'hFFFF_FFFF, 1'b1);
    expect_register(ADDR_SEED_LO, 32'hA5C3_0F96, "SEED_LO after refused writes");
    expect_register(ADDR_SEED_HI, 32'h0000_1234, "SEED_HI after refused writes");
    read_status(status);
    if (status != 0)
      fail($sformatf("STATUS reads %h after refused writes", status));
    check_counters();

    // a write of 0 to CTRL starts nothing
    write_register(ADDR_CTRL, 32'h0);
    read_status(status);
    if (status != 0)
      fail($sformatf("STATUS reads %h after CTRL was written with 0", status));

    // traffic under the active seed, which is still the reset one
    new_key_pool();
    for (int lane = 0; lane < LANES; lane++)
      lane_generate[lane] = 1'b1;
    tick(500);

    // counter_snapshot
    for (int bank = 0; bank < BANKS; bank++) begin
      seen_before[bank] = insert_events[bank];
      read_register(ADDR_INSERT + 12'(4 * bank), seen[bank]);
      if (longint'(seen[bank]) < seen_before[bank])
        fail($sformatf("INSERT_COUNT%0d read %0d in traffic after %0d inserts had come out", bank, seen[bank], seen_before[bank]));
    end

    // seed_write_alone
    seed = seed_in_bank(2);
    write_seed(seed);
    tick(600);

    clear_in_traffic();
    tick(600);

    // clear_new_seed
    seed = seed_in_bank(1);
    write_seed(seed);
    tick(200);
    clear_in_traffic();
    tick(600);

    // clear_twice
    unwind_lanes();
    write_seed(seed_in_bank(3));
    write_register(ADDR_CTRL, 32'h1);
    arm_clear(seed_register, 1'b1);
    seed = seed_in_bank(0);
    write_seed(seed);
    write_register(ADDR_CTRL, 32'h1);
    arm_clear(seed_register, 1'b1);
    wait_clear_done(3000);
    clear_active = 1'b0;
    finish_epoch(epoch_counter - 1, 1'b0);

    // values at depth 0 and 1 under the last seed
    for (int lane = 0; lane < LANES; lane++) begin
      tokens = {value_for(lane, 3'(random_below(8)))};
      send(lane, tokens);
    end
    wait_idle(400, "values at depth 0");
    group = {find_key(seed, -1, -1), find_key(seed, -1, -1)};
    group = {group, group};
    send_same_type(group, -1);

    idle_clear_cases();

    finish_run();
    check_counters();

    // counters_kept_by_read
    check_counters();
    for (int bank = 0; bank < BANKS; bank++)
      if (longint'(seen[bank]) > insert_events[bank])
        fail($sformatf("INSERT_COUNT%0d read %0d in traffic, more than the %0d inserts in all", bank, seen[bank], insert_events[bank]));
  endtask

  // a clear written while every unit is idle, which the next values must see
  task automatic idle_clear(input string what);
    logic [31:0] status;
    int old_epoch;

    tick(500);
    old_epoch = lane_epoch[0];
    write_register(ADDR_CTRL, 32'h1);
    arm_clear(seed_register, 1'b1);
    read_status(status);
    if (!status[0])
      fail($sformatf("STATUS reads %h right after %s", status, what));
    wait_clear_done(SWEEP_CYCLES + 400);
    clear_active = 1'b0;
    finish_epoch(old_epoch, 1'b0);
    read_status(status);
    if (status != 0)
      fail($sformatf("STATUS reads %h after %s", status, what));
    tick(500);
  endtask

  // a clear written while a result from before it waits on an output held by
  // its tready, which must keep CLEAR_BUSY at 1 until that result has left
  task automatic held_output_clear();
    logic [31:0] status;
    logic [127:0] tokens [$];
    int held_class;
    int old_epoch;

    held_class = random_below(CLASSES);
    ready_hold[held_class] = 100000;
    ready_hold_level[held_class] = 1'b0;
    tokens = {value_for(0, 3'(2 * held_class))};
    send(0, tokens);
    for (int wait_cycles = 0; wait_cycles < 100 && col_tvalid[held_class] !== 1'b1; wait_cycles++)
      tick();
    if (col_tvalid[held_class] !== 1'b1)
      fail($sformatf("no result on col%0d 100 cycles after its value was sent", held_class));
    old_epoch = lane_epoch[0];
    write_register(ADDR_CTRL, 32'h1);
    arm_clear(seed_register, 1'b1);
    tick(SWEEP_CYCLES + 400);
    read_status(status);
    if (!status[0])
      fail($sformatf("STATUS reads %h %0d cycles into a clear while a result from before it waits on col%0d",
                     status, SWEEP_CYCLES + 400, held_class));
    ready_hold[held_class] = 0;
    wait_clear_done(SWEEP_CYCLES + 400);
    clear_active = 1'b0;
    finish_epoch(old_epoch, 1'b0);
    read_status(status);
    if (status != 0)
      fail($sformatf("STATUS reads %h after a clear with a held output", status));
  endtask

  task automatic idle_clear_cases();
    logic [63:0] group [$];
    logic [127:0] tokens [$];

    // idle_counter_read, once traffic has moved the counters
    for (int bank = 0; bank < BANKS; bank++)
      group.push_back(key_in(bank, -1));
    send_same_type(group, -1);
    tick(500);
    check_counters();
    expect_register(ADDR_CTRL, 32'h0, "CTRL read while idle");

    // idle_clear, after which the same paths are new again
    idle_clear("a clear written while idle");
    send_same_type(group, -1);

    // idle_clear_new_seed, values at depth 0 take the seed of the clear
    write_seed(seed_in_bank(random_below(BANKS)));
    idle_clear("a clear with a new seed written while idle");
    for (int lane = 0; lane < LANES; lane++) begin
      tokens = {value_for(lane, 3'(random_below(8)))};
      send(lane, tokens);
    end
    wait_idle(400, "values at depth 0 after an idle clear");

    // clear_output_held
    held_output_clear();
  endtask

  // resets

  function automatic real core_reset_ns();
    return CORE_RESET_CYCLES * period_ns > APB_RESET_CYCLES * PCLK_PERIOD_NS ? CORE_RESET_CYCLES * period_ns : APB_RESET_CYCLES * PCLK_PERIOD_NS;
  endfunction

  // f7_token_after_reset, offered in the first cycle after the reset
  task automatic pulse_resets(input bit core, input bit apb, input real length_ns, input logic [127:0] first_tokens [$]);
    if (core)
      rst_n = 1'b0;
    if (apb) begin
      presetn = 1'b0;
      seed_register = '0;
    end
    #(length_ns);
    if (core)
      rst_n = 1'b1;
    if (apb)
      presetn = 1'b1;
    send(0, first_tokens);
  endtask

  // handshake window
  // A core register handshake and its return to zero take about 75 ns. The
  // window's clk cycles are counted from the edges after its first reset
  // start, so that a sweep is judged by the clock rather than by its offsets.
  localparam int HANDSHAKE_NS = 80;
  event handshake_started;
  int handshake_cycles;
  int handshake_reset_cycle;

  always @(handshake_started) begin
    longint first_cycle;
    first_cycle = cycle;
    handshake_cycles = 0;
    #(HANDSHAKE_NS);
    handshake_cycles = int'(cycle - first_cycle) + 1;
  end

  // The core-reset starts are k * period_ns, and the last lies at or just
  // past the window's end. At 909 ps the window can reach 8 ps into a 90th
  // cycle, which the start at 88 periods would leave out.
  function automatic int last_core_start();
    return int'($ceil(real'(HANDSHAKE_NS) / period_ns - 1.0e-6));
  endfunction

  // a reset offset_ns into an access that starts at the next pclk fall
  task automatic reset_in_handshake(input bit core, input bit apb, input real length_ns, input real offset_ns,
                                    input logic [127:0] first_tokens [$]);
    longint first_cycle;
    @(negedge pclk);
    #(0.25);
    first_cycle = cycle;
    -> handshake_started;
    #(offset_ns);
    handshake_reset_cycle = int'(cycle - first_cycle);
    pulse_resets(core, apb, length_ns, first_tokens);
  endtask

  task automatic count_reset_cycle(ref bit started [int], ref int span);
    if (handshake_cycles == 0)
      fail("bench fault: a handshake case ended before its clk cycles were counted");
    started[handshake_reset_cycle] = 1'b1;
    if (handshake_cycles > span)
      span = handshake_cycles;
  endtask

  function automatic void check_reset_cycles(string what, bit started [int], int span);
    int missed [$];
    if (span == 0) begin
      fail($sformatf("bench fault: no reset start of %s was counted", what));
      return;
    end
    for (int index = 0; index < span; index++)
      if (!started.exists(index))
        missed.push_back(index);
    $display("reset sweep: core resets started in %0d of the %0d clk cycles of %s at %.3f ns",
             span - missed.size(), span, what, period_ns);
    if (missed.size() != 0)
      fail($sformatf("no core reset started in %0d of the %0d clk cycles of %s, the first is cycle %0d",
                     missed.size(), span, what, missed[0]));
  endfunction

  // an access in the first APB cycle after a reset, which a core register may refuse
  task automatic access_after_reset(input bit core);
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    if (core) begin
      apb_access(1'b0, ADDR_FORMAT, 32'h0, data, error, aborted, waits);
      if (!error && !aborted && longint'(data) > format_events[0])
        fail($sformatf("FORMAT_COUNT0 read %0d right after a core reset", data));
      if (error && data !== 32'h0)
        fail($sformatf("FORMAT_COUNT0 read right after a core reset ended with pslverr and data %h", data));
    end else begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, data, error, aborted, waits);
      if (error || aborted)
        fail($sformatf("STATUS read right after a reset ended with pslverr %b", error));
    end
  endtask

  // whether the path is still in the table, or a clear ran unasked
  task automatic probe_clear(input logic [63:0] key, input bit must_have_cleared);
    logic [127:0] tokens [$];
    held_t result;
    int old_epoch;

    probe_mode = 1'b1;
    tokens = {key_for(key), value_for(0, 3'(random_below(8))), close_for()};
    send(0, tokens);
    wait_idle(600, "a probe value");
    probe_mode = 1'b0;
    result = probe_result;
    if (result.new_path) begin
      old_epoch = result.entry.epoch;
      arm_clear(seed_register, 1'b0);
      clear_active = 1'b0;
      finish_epoch(old_epoch, 1'b0);
      result.entry.epoch = epoch_counter;
    end else if (must_have_cleared) begin
      fail("a CTRL write that completed before an APB reset did not clear the tables");
    end
    result.entry.group = 1;
    check_result(result, 1'b1);
  endtask

  // f8_handshake_reset, a reset in one cycle of a core register access
  task automatic handshake_case(input bit core, input bit apb, input bit write, input real offset_ns);
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    bit aborted;
    int waits;
    int count_before;
    logic [63:0] probe_key;
    logic [63:0] group [$];
    logic [127:0] tokens [$];
    logic [127:0] first_tokens [$];

    // a known count and a known path
    repeat (1 + random_below(6))
      tokens.push_back(reserved_for());
    send(0, tokens);
    wait_idle(100, "format errors");
    tick(8);
    count_before = int'(format_events[0]);
    probe_key = find_key(lane_seed[0], -1, -1);
    group = {probe_key};
    send_same_type(group, -1);

    if (core)
      first_tokens = {key_for(find_key(lane_seed[0], -1, -1)), value_for(0, 3'(random_below(8))), close_for()};
    fork
      apb_access(write, write ? ADDR_CTRL : ADDR_FORMAT, write ? 32'h1 : 32'h0, data, error, aborted, waits);
      reset_in_handshake(core, apb, core_reset_ns(), offset_ns, first_tokens);
    join

    if (aborted && !apb)
      fail($sformatf("APB access cut short by a core reset at %.1f ns", offset_ns));
    if (!aborted && !write && !error && data != 32'(count_before))
      fail($sformatf("FORMAT_COUNT0 read %0d across a reset at %.1f ns, the count was %0d", data, offset_ns, count_before));
    if (!aborted && !write && error && data !== 32'h0)
      fail($sformatf("FORMAT_COUNT0 read across a reset at %.1f ns ended with pslverr and data %h", offset_ns, data));

    if (core) begin
      // r4_stale_request, f8_refused_write
      wait_ready(SWEEP_CYCLES + 400);
      ready_must_hold = 1'b1;
      wait_idle(200, "the value after a reset");
      tick(250);
      ready_must_hold = 1'b0;
      read_status(status);
      if (status != 0)
        fail($sformatf("STATUS reads %h after a core reset at %.1f ns into a %s", status, offset_ns, write ? "CTRL write" : "read"));
      group = {first_tokens[0][63:0]};
      send_same_type(group, -1);
    end else begin
      tick(300);
      if (write)
        probe_clear(probe_key, !aborted && !error);
    end

    // f8_stale_ack
    tokens = {reserved_for()};
    send(0, tokens);
    wait_idle(100, "a format error");
    tick(8);
    expect_register(ADDR_FORMAT, 32'(format_events[0]), "FORMAT_COUNT0 after a reset in a handshake");
  endtask

  // the values after an idle reset go to paths from before it, which a core
  // reset removes and an APB reset keeps
  task automatic idle_reset_case(input bit core, input bit apb);
    logic [63:0] group [$];
    logic [127:0] tokens [$];
    logic [127:0] none [$];
    int types [$];
    int watched;
    real length_ns;

    unwind_lanes();
    if (seed_register != lane_seed[0])
      fail("bench fault: an idle reset case needs the seed registers equal to the active seed");
    for (int lane = 0; lane < LANES; lane++) begin
      group.push_back(key_in(lane, -1));
      types.push_back(2 * lane + random_below(2));
    end
    send_group(group, types);
    tokens = {reserved_for()};
    send(1, tokens);
    wait_idle(100, "a format error");
    tick(300);

    length_ns = core ? core_reset_ns() : APB_RESET_CYCLES * PCLK_PERIOD_NS;
    watched = latency_watched;
    #(0.25);
    fork
      begin
        pulse_resets(core, apb, length_ns, none);
        latency_watch = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          tokens = {key_for(group[lane]), value_for(lane, 3'(types[lane])), close_for()};
          send(lane, tokens);
        end
      end
      begin
        #(length_ns);
        if (apb && !core)
          expect_register(ADDR_FORMAT + 12'h4, 32'(format_events[1]), "FORMAT_COUNT1 right after an APB reset");
        else
          access_after_reset(core && !apb);
      end
    join
    if (core)
      wait_ready(SWEEP_CYCLES + 400);
    wait_idle(400, "values right after an idle reset");
    latency_watch = 1'b0;
    if (latency_watched != watched + LANES)
      fail($sformatf("%0d of the %0d values after an idle reset were timed", latency_watched - watched, LANES));
    wait_clear_done(SWEEP_CYCLES + 400);
    check_counters();
  endtask

  task automatic run_resets();
    real offsets [$];
    logic [1:0] kinds [$];
    bit write_starts [int];
    bit read_starts [int];
    int span = 0;
    logic [31:0] status;
    logic [31:0] data;
    logic [45:0] seed;
    logic [63:0] group [$];
    logic [127:0] tokens [$];
    logic [127:0] none [$];

    // handshakes first, while the seed registers and the active seed are both zero
    // a core reset starts in each clk cycle of a handshake, an APB reset alone
    // or with it in each pclk cycle
    for (int k = 0; k <= last_core_start(); k++) begin
      offsets.push_back(real'(k) * period_ns);
      kinds.push_back(2'b01);
    end
    for (int ns = 0; ns <= HANDSHAKE_NS; ns += 10) begin
      offsets = {offsets, real'(ns), real'(ns)};
      kinds = {kinds, 2'b10, 2'b11};
    end
    for (int i = 0; i < 2 * offsets.size(); i++) begin
      handshake_case(kinds[i / 2][0], kinds[i / 2][1], i % 2 == 0, offsets[i / 2]);
      if (kinds[i / 2] != 2'b01)
        continue;
      if (i % 2 == 0)
        count_reset_cycle(write_starts, span);
      else
        count_reset_cycle(read_starts, span);
    end
    check_reset_cycles("a CTRL write handshake", write_starts, span);
    check_reset_cycles("a FORMAT_COUNT0 read handshake", read_starts, span);

    // core_reset_alone
    new_key_pool();
    for (int lane = 0; lane < LANES; lane++)
      lane_generate[lane] = 1'b1;
    tick(300);
    #(0.25);
    fork
      pulse_resets(1'b1, 1'b0, core_reset_ns(), none);
      begin
        #(core_reset_ns());
        access_after_reset(1'b1);
      end
    join
    wait_ready(SWEEP_CYCLES + 400);
    tick(300);

    // apb_reset_alone
    write_seed(seed_in_bank(3));
    #(0.25);
    fork
      pulse_resets(1'b0, 1'b1, APB_RESET_CYCLES * PCLK_PERIOD_NS, none);
      begin
        #(APB_RESET_CYCLES * PCLK_PERIOD_NS);
        access_after_reset(1'b0);
      end
    join
    expect_register(ADDR_SEED_LO, 32'h0, "SEED_LO after an APB reset");
    expect_register(ADDR_SEED_HI, 32'h0, "SEED_HI after an APB reset");
    tick(300);

    // both_resets
    #(0.25);
    fork
      pulse_resets(1'b1, 1'b1, core_reset_ns(), none);
      begin
        #(core_reset_ns());
        access_after_reset(1'b0);
      end
    join
    wait_ready(SWEEP_CYCLES + 400);
    tick(300);

    // idle_core_reset, idle_apb_reset, idle_both_resets
    idle_reset_case(1'b1, 1'b0);
    idle_reset_case(1'b0, 1'b1);
    idle_reset_case(1'b1, 1'b1);
    for (int lane = 0; lane < LANES; lane++)
      lane_generate[lane] = 1'b1;

    // random_start
    repeat (3) begin
      tick(50 + random_below(400));
      #(0.12 + 0.25 * real'(random_below(3)));
      pulse_resets(1'b1, random_below(2) == 1, core_reset_ns(), none);
      wait_ready(SWEEP_CYCLES + 400);
    end
    tick(200);

    // long_core_reset
    #(0.25);
    rst_n = 1'b0;
    tick(40);
    read_status(status);
    if (status[1] !== 1'b1)
      fail($sformatf("STATUS reads %h during a core reset", status));
    tick(30);
    rst_n = 1'b1;
    read_status(status);
    if (status[1:0] == 2'b00)
      fail($sformatf("STATUS reads %h right after a core reset, during the sweep", status));
    wait_clear_done(SWEEP_CYCLES + 400);
    wait_ready(SWEEP_CYCLES + 400);
    tick(200);

    // seed_at_reset
    unwind_lanes();
    seed = seed_in_bank(random_below(BANKS));
    write_seed(seed);
    #(APB_RESET_CYCLES * PCLK_PERIOD_NS + 0.25);
    pulse_resets(1'b1, 1'b0, core_reset_ns(), none);
    wait_ready(SWEEP_CYCLES + 400);
    for (int lane = 0; lane < LANES; lane++) begin
      tokens = {value_for(lane, 3'(random_below(8)))};
      send(lane, tokens);
    end
    wait_idle(400, "values at depth 0");
    #(0.25);
    pulse_resets(1'b0, 1'b1, APB_RESET_CYCLES * PCLK_PERIOD_NS, none);
    tick(20);
    for (int lane = 0; lane < LANES; lane++) begin
      tokens = {value_for(lane, 3'(random_below(8)))};
      send(lane, tokens);
    end
    wait_idle(400, "values at depth 0 after an APB reset");
    group = {find_key(seed, -1, -1)};
    group = {group, group, group, group};
    send_same_type(group, -1);

    finish_run();
    check_counters();
  endtask

  function automatic real watchdog_limit(string name);
    case (name)
      "deep": return 400000.0;
      "resets": return 400000.0;
      "table_full": return 100000.0;
      default: return 60000.0;
    endcase
  endfunction

  initial begin
    real limit;
    void'($value$plusargs("test=%s", test_name));
    limit = watchdog_limit(test_name);
    #(limit);
    $display("watchdog: run %s still going after %.0f ns", test_name, limit);
    $display("BENCH FAIL");
    $finish;
  end

  bit started = 1'b0;

  // every watcher bound and every macro clock pin seen, since each one pulses
  // through the power-up reset
  function automatic void report_watchers();
    if (!watching) begin
      if (macro_watchers[WAY_MACRO] + macro_watchers[STACK_MACRO] + credit_watchers != 0)
        fail("watchers are bound but the run has no +watch");
      else
        $display("macro clock pins and partition credits are not watched in this run");
      return;
    end
    close_credits();
    while (watch_faults.size() != 0 && errors < MAX_ERRORS)
      fail(watch_faults.pop_front());
    if (macro_watchers[WAY_MACRO] != BANKS * WAYS || macro_watchers[STACK_MACRO] != LANES)
      fail($sformatf("%0d way macros and %0d stack macros watched, not %0d and %0d",
                     macro_watchers[WAY_MACRO], macro_watchers[STACK_MACRO], BANKS * WAYS, LANES));

    // The top's mutant simulation flattens kpd_top with its banks into one
    // module, which leaves no partition port to watch. The credits are then
    // not judged, and the bank's own mutant run covers them.
    if (credit_watchers == 0)
      $display("no kpd_bank instance to watch, so no credit return is judged");
    else if (credit_watchers != BANKS)
      fail($sformatf("%0d banks watched, not %0d", credit_watchers, BANKS));
    else if (credit_windows < BANKS)
      fail($sformatf("only %0d credit returns judged", credit_windows));

    for (int pin = READ_PIN; pin <= WRITE_PIN; pin++) begin
      for (int bank = 0; bank < BANKS; bank++)
        for (int way = 0; way < WAYS; way++)
          if (way_edges[bank][way][pin] == 0)
            fail($sformatf("no %s clock edge seen at %s", pin_name(pin), macro_name(WAY_MACRO, bank, way)));
      for (int lane = 0; lane < LANES; lane++)
        if (stack_edges[lane][pin] == 0)
          fail($sformatf("no %s clock edge seen at %s", pin_name(pin), macro_name(STACK_MACRO, lane, 0)));
    end
    $display("macro clock edges: way read %0d, way write %0d, stack read %0d, stack write %0d; %0d credit returns of %0d judged",
             macro_edges[WAY_MACRO][READ_PIN], macro_edges[WAY_MACRO][WRITE_PIN], macro_edges[STACK_MACRO][READ_PIN],
             macro_edges[STACK_MACRO][WRITE_PIN], credit_windows, queue_depth);
  endfunction

  task automatic end_run();
    report_watchers();
    $display("run %s: %0d tokens taken, %0d results checked, %0d predicted exactly, %0d errors",
             test_name, accepted_total, results_taken, results_exact, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    int seed;

    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    void'($value$plusargs("queue_depth=%d", queue_depth));
    if (!(test_name inside {"workload", "idle", "single_bank", "latency", "deep", "table_full", "conflict",
                            "backpressure", "apb", "resets"})) begin
      fail($sformatf("no run named %s", test_name));
      end_run();
    end
    #(0.25);
    power_up();
    started = 1'b1;
  end

  // one process for each run keeps each of them small for the compiler
  initial begin
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "idle") begin
      run_idle();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "single_bank") begin
      run_single_bank();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "latency") begin
      run_latency();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "deep") begin
      run_deep();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "table_full") begin
      run_table_full();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "conflict") begin
      run_conflict();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "backpressure") begin
      run_backpressure();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "apb") begin
      run_apb();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      run_resets();
      end_run();
    end
  end

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      tok_tvalid[lane] = 1'b0;
      tok_tdata[lane] = '0;
      lane_generate[lane] = 1'b0;
      lane_fired[lane] = 1'b0;
      lane_accepted[lane] = 0;
      lane_ready_dropped[lane] = 1'b0;
      window_lane_tokens[lane] = 0;
      format_events[lane] = 0;
      boundary_edge[lane] = 0;
      after_boundary[lane] = 0;
      reset_lane(lane, '0);
    end
    for (int c = 0; c < CLASSES; c++) begin
      col_tready[c] = 1'b0;
      ready_percent[c] = 100;
      ready_hold[c] = 0;
      ready_hold_level[c] = 1'b1;
      out_presenting[c] = 1'b0;
      out_held[c] = 1'b0;
      out_held_data[c] = '0;
      beat_edge[c] = 0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      insert_events[bank] = 0;
      conflict_events[bank] = 0;
      full_events[bank] = 0;
      window_bank_results[bank] = 0;
      bank_lookups[bank] = 0;
      bank_outstanding[bank] = 0;
    end
    clear_macro_counts();
  end
endmodule
