diff -ruN a/tb/kpd_tb.sv b/tb/kpd_tb.sv
--- a/tb/kpd_tb.sv
+++ b/tb/kpd_tb.sv
@@ -159,6 +159,8 @@
     int epoch;
     longint accept_edge;
     longint group;
+    real accept_ns;
+    real leave_ns;
   } expect_t;
 
   typedef struct {
@@ -210,6 +212,65 @@
   longint full_events [BANKS];
   longint format_events [LANES];
 
+  // events by epoch, and with COUNT_CLEAR their times for the bounds of the
+  // counting rule
+  typedef struct {
+    int counter;
+    real accept_ns;
+    real leave_ns;
+    longint position;
+  } count_event_t;
+
+  longint epoch_counts [longint];
+  bit count_log_on = 1'b0;
+  count_event_t count_log [$];
+  real lane_last_accept_ns [LANES];
+
+  function automatic longint epoch_count_key(int epoch, int counter);
+    return longint'(epoch) * COUNTERS + longint'(counter);
+  endfunction
+
+  function automatic longint expected_count(int counter);
+    case (counter / 4)
+      GROUP_INSERT: return insert_events[counter % 4];
+      GROUP_CONFLICT: return conflict_events[counter % 4];
+      GROUP_FULL: return full_events[counter % 4];
+      GROUP_FORMAT: return format_events[counter % 4];
+      default: return 0;
+    endcase
+  endfunction
+
+  function automatic void set_expected_count(int counter, longint count);
+    case (counter / 4)
+      GROUP_INSERT: insert_events[counter % 4] = count;
+      GROUP_CONFLICT: conflict_events[counter % 4] = count;
+      GROUP_FULL: full_events[counter % 4] = count;
+      GROUP_FORMAT: format_events[counter % 4] = count;
+      default: ;
+    endcase
+  endfunction
+
+  function automatic void count_event(int group, int index, int epoch, real accept_ns, real leave_ns, longint position);
+    count_event_t logged;
+    longint key;
+
+    set_expected_count(4 * group + index, expected_count(4 * group + index) + 1);
+    key = epoch_count_key(epoch, 4 * group + index);
+    epoch_counts[key] = epoch_counts.exists(key) ? epoch_counts[key] + 1 : 1;
+    if (!count_log_on)
+      return;
+    logged.counter = 4 * group + index;
+    logged.accept_ns = accept_ns;
+    logged.leave_ns = leave_ns;
+    logged.position = position;
+    count_log.push_back(logged);
+  endfunction
+
+  // a format error belongs to the token just taken
+  function automatic void count_format(int lane);
+    count_event(GROUP_FORMAT, lane, lane_epoch[lane], lane_last_accept_ns[lane], 0.0, lane_accepted[lane] - 1);
+  endfunction
+
   // figures
   longint results_taken = 0;
   longint results_exact = 0;
@@ -315,7 +376,7 @@
       if (path.has_id)
         fail($sformatf("path %h has id %h but value %h came back table-full", entry.hash, path.id, entry.value));
       path.was_full = 1'b1;
-      full_events[bank]++;
+      count_event(GROUP_FULL, int'(bank), entry.epoch, entry.accept_ns, entry.leave_ns, 0);
     end else begin
       if (id[10:9] != bank)
         fail($sformatf("value %h of bank %0d got id %h from another bank", entry.value, bank, id));
@@ -348,7 +409,7 @@
         if (fill >= WAYS)
           bank_stash[bank_key(entry.epoch, bank)] = stash + 1;
         bucket_fill[bucket_key(entry.epoch, bank, bucket)] = fill + 1;
-        insert_events[bank]++;
+        count_event(GROUP_INSERT, int'(bank), entry.epoch, entry.accept_ns, entry.leave_ns, 0);
       end
       if (conflict) begin
         if (path.types_flagged[value_type])
@@ -356,7 +417,7 @@
         if (path.new_type == value_type)
           fail($sformatf("path %h flagged a conflict for its own first type %0d", entry.hash, value_type));
         path.types_flagged[value_type] = 1'b1;
-        conflict_events[bank]++;
+        count_event(GROUP_CONFLICT, int'(bank), entry.epoch, entry.accept_ns, entry.leave_ns, 0);
       end
       path.types_seen[value_type] = 1'b1;
     end
@@ -418,6 +479,7 @@
       return;
     end
     entry = expected[value];
+    entry.leave_ns = $realtime + period_ns / 2.0;
     result.entry = entry;
 
     if (word[87:64] != entry.row || word[101:99] != entry.value_type || word[103:102] != entry.lane)
@@ -607,6 +669,8 @@
     entry.epoch = lane_epoch[lane];
     entry.accept_edge = edge_;
     entry.group = group;
+    entry.accept_ns = $realtime + period_ns / 2.0;
+    entry.leave_ns = 0.0;
     if (expected.exists(entry.value))
       fail($sformatf("bench sent value %h twice", entry.value));
     expected[entry.value] = entry;
@@ -632,6 +696,7 @@
     longint last_boundary;
 
     lane_accepted[lane]++;
+    lane_last_accept_ns[lane] = $realtime + period_ns / 2.0;
     accepted_total++;
 
     // a stopped lane holds at most its two-entry buffer until the sweep is over
@@ -661,7 +726,7 @@
         end else if (lane_excess[lane] < EXCESS_LIMIT) begin
           lane_excess[lane]++;
         end else begin
-          format_events[lane]++;
+          count_format(lane);
         end
       end
       KIND_CLOSE: begin
@@ -671,13 +736,13 @@
           lane_depth[lane]--;
           lane_hash[lane] = lane_depth[lane] == 0 ? lane_seed[lane] : lane_stack[lane][lane_depth[lane]];
         end else begin
-          format_events[lane]++;
+          count_format(lane);
         end
       end
       KIND_VALUE:
         add_expect(lane, token, edge_, group);
       default:
-        format_events[lane]++;
+        count_format(lane);
     endcase
 
     if (lane_depth[lane] == 0 && lane_excess[lane] == 0)
@@ -696,6 +761,7 @@
   bit lane_fired [LANES];
   int offer_percent = 100;
   int value_percent = 60;
+  int reserved_percent = 0;
   int max_depth = 3;
   logic [63:0] pool_keys [4][8];
   bit bank_only = 1'b0;
@@ -754,6 +820,8 @@
     int roll;
     int depth;
 
+    if (reserved_percent > 0 && random_below(100) < reserved_percent)
+      return reserved_for();
     depth = lane_depth[lane];
     roll = random_below(100);
     if (roll < value_percent && (depth != 0 || root_values))
@@ -836,6 +904,8 @@
       conflict_events[bank] = 0;
       full_events[bank] = 0;
     end
+    epoch_counts.delete();
+    count_log.delete();
   endfunction
 
   always @(negedge clk) begin
@@ -1007,6 +1077,9 @@
   bit apb_reply_error;
   bit apb_reply_aborted;
   int apb_reply_waits;
+  real apb_reply_start_ns;
+  real apb_reply_end_ns;
+  longint apb_reply_start_taken [LANES];
   event apb_done;
 
   initial forever begin
@@ -1018,6 +1091,13 @@
     @(negedge pclk);
     apb_psel = 1'b1;
     apb_penable = 1'b0;
+
+    // tokens taken before the access starts; one taken at the coming clk edge
+    // is already in lane_accepted
+    apb_reply_start_ns = $realtime;
+    apb_reply_end_ns = 0.0;
+    for (int lane = 0; lane < LANES; lane++)
+      apb_reply_start_taken[lane] = lane_accepted[lane] - (lane_last_accept_ns[lane] > $realtime ? 1 : 0);
     apb_pwrite = apb_request_write;
     apb_paddr = apb_request_address;
     apb_pwdata = apb_request_data;
@@ -1032,6 +1112,7 @@
       if (apb_pready === 1'b1) begin
         apb_reply_data = apb_prdata;
         apb_reply_error = apb_pslverr;
+        apb_reply_end_ns = $realtime + PCLK_PERIOD_NS / 2.0 - APB_SAMPLE_NS;
         break;
       end
       apb_reply_waits++;
@@ -2645,11 +2726,570 @@
     check_counters();
   endtask
 
+  // counter clear
+
+  task automatic read_counters(output longint counts [COUNTERS]);
+    logic [31:0] data;
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      read_register(counter_address(counter), data);
+      counts[counter] = data;
+    end
+  endtask
+
+  // every counter but the stall counts against the events that the scoreboard expects
+  task automatic check_counts(input string what);
+    longint counts [COUNTERS];
+    read_counters(counts);
+    for (int counter = 0; counter < COUNTERS; counter++)
+      if (counter / 4 != GROUP_STALL && counts[counter] != expected_count(counter))
+        fail($sformatf("%s reads %0d %s, expected %0d", counter_name(counter), counts[counter], what,
+                       expected_count(counter)));
+  endtask
+
+  function automatic void zero_expected_counts();
+    for (int counter = 0; counter < COUNTERS; counter++)
+      set_expected_count(counter, 0);
+    count_log.delete();
+  endfunction
+
+  // the counts of the epochs from the given one on, once every older result is out
+  function automatic void expect_counts_from_epoch(int epoch);
+    longint sum;
+    longint key;
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      sum = 0;
+      for (int later = epoch; later <= epoch_counter; later++) begin
+        key = epoch_count_key(later, counter);
+        if (epoch_counts.exists(key))
+          sum += epoch_counts[key];
+      end
+      set_expected_count(counter, sum);
+    end
+    count_log.delete();
+  endfunction
+
+  real count_clear_start_ns;
+  real count_clear_end_ns;
+  longint count_clear_start_taken [LANES];
+  int count_clear_waits;
+
+  task automatic write_count_clear(input logic [31:0] data, output bit error, output bit aborted);
+    logic [31:0] ignored;
+    apb_access(1'b1, ADDR_CTRL, data, ignored, error, aborted, count_clear_waits);
+    count_clear_start_ns = apb_reply_start_ns;
+    count_clear_end_ns = apb_reply_end_ns;
+    count_clear_start_taken = apb_reply_start_taken;
+  endtask
+
+  // f23_no_event: every counter zero after a COUNT_CLEAR written while idle, so
+  // none of them has an event in the clear cycle
+  task automatic idle_count_clear(input string what);
+    logic [31:0] status;
+    bit error;
+    bit aborted;
+
+    write_count_clear(CTRL_COUNT_CLEAR, error, aborted);
+    if (error || aborted)
+      fail($sformatf("COUNT_CLEAR written %s ended with pslverr %b, cut short %b", what, error, aborted));
+    read_status(status);
+    if (status != 0)
+      fail($sformatf("STATUS reads %h after a COUNT_CLEAR written %s", status, what));
+    check_counts_zero(what);
+  endtask
+
+  // the stall counts too, since every lane has been idle
+  task automatic check_counts_zero(input string what);
+    longint counts [COUNTERS];
+    read_counters(counts);
+    for (int counter = 0; counter < COUNTERS; counter++)
+      if (counts[counter] != 0)
+        fail($sformatf("%s reads %0d after a COUNT_CLEAR written %s, not 0", counter_name(counter), counts[counter], what));
+    zero_expected_counts();
+  endtask
+
+  // f20_bounds: each count against the events that must and may be counted
+  // after a COUNT_CLEAR access, read once every result is out
+  task automatic check_count_bounds(input string what);
+    longint low [COUNTERS];
+    longint high [COUNTERS];
+    longint total [COUNTERS];
+    longint sums [3];
+    logic [31:0] data;
+    bit taken_after;
+    bit done_before;
+    int counter;
+
+    for (int i = 0; i < COUNTERS; i++) begin
+      low[i] = 0;
+      high[i] = 0;
+      total[i] = 0;
+    end
+    foreach (count_log[i]) begin
+      counter = count_log[i].counter;
+      taken_after = count_log[i].accept_ns > count_clear_end_ns;
+      if (counter / 4 == GROUP_FORMAT)
+        done_before = count_clear_start_taken[counter % 4] - 1 - count_log[i].position >= 3;
+      else
+        done_before = count_log[i].leave_ns < count_clear_start_ns;
+      total[counter]++;
+      if (taken_after)
+        low[counter]++;
+      if (!done_before)
+        high[counter]++;
+    end
+
+    sums = '{0, 0, 0};
+    for (counter = 0; counter < COUNTERS; counter++) begin
+      if (counter / 4 == GROUP_STALL)
+        continue;
+      if (low[counter] == 0 || high[counter] == total[counter])
+        fail($sformatf("bench fault: %s has %0d events after the access and %0d before it %s", counter_name(counter),
+                       low[counter], total[counter] - high[counter], what));
+      read_register(counter_address(counter), data);
+      if (longint'(data) < low[counter])
+        fail($sformatf("%s reads %0d after %s, below the %0d events whose value or token was taken after the access ended",
+                       counter_name(counter), data, what, low[counter]));
+      else if (longint'(data) > high[counter])
+        fail($sformatf("%s reads %0d after %s, above the %0d events that were not done before the access started",
+                       counter_name(counter), data, what, high[counter]));
+      set_expected_count(counter, data);
+      sums[0] += low[counter];
+      sums[1] += high[counter] - low[counter];
+      sums[2] += total[counter] - high[counter];
+    end
+    $display("%s: %0d events counted, %0d free, %0d not counted, access of %.1f ns", what, sums[0], sums[1], sums[2],
+             count_clear_end_ns - count_clear_start_ns);
+    count_log.delete();
+  endtask
+
+  // a bucket of each bank filled with its stash, and one more path of that
+  // bucket, which is table-full on every value
+  task automatic fill_buckets(ref logic [63:0] filled [$], ref logic [63:0] full_keys [$]);
+    logic [63:0] group [$];
+    int bucket;
+
+    for (int bank = 0; bank < BANKS; bank++) begin
+      bucket = random_below(BUCKETS);
+      for (int i = 0; i < (WAYS + STASH_SLOTS) / LANES; i++) begin
+        group.delete();
+        repeat (LANES)
+          group.push_back(key_in(bank, bucket));
+        send_same_type(group, -1);
+        filled = {filled, group};
+      end
+      full_keys.push_back(key_in(bank, bucket));
+    end
+    send_same_type(full_keys, -1);
+  endtask
+
+  // values of all lanes into one bank, so that every lane stalls
+  task automatic stall_lanes();
+    logic [127:0] tokens [$];
+    logic [63:0] key;
+
+    key = key_in(random_below(BANKS), -1);
+    for (int lane = 0; lane < LANES; lane++) begin
+      tokens = {key_for(key)};
+      repeat (40)
+        tokens.push_back(value_for(lane, 3'(random_below(8))));
+      tokens.push_back(close_for());
+      send(lane, tokens);
+    end
+    wait_idle(1000, "values of every lane into one bank");
+  endtask
+
+  task automatic send_reserved(input int lane, input int count);
+    logic [127:0] tokens [$];
+    repeat (count)
+      tokens.push_back(reserved_for());
+    send(lane, tokens);
+  endtask
+
+  // one lane inside a record, so that a clear waits for it
+  task automatic enter_record(input int lane, input logic [63:0] key);
+    logic [127:0] tokens [$];
+    tokens = {key_for(key)};
+    send(lane, tokens);
+    while (tokens_pending())
+      tick();
+  endtask
+
+  task automatic run_count_clear();
+    logic [63:0] filled [$];
+    logic [63:0] full_keys [$];
+    logic [63:0] group [$];
+    logic [63:0] key;
+    logic [127:0] tokens [$];
+    logic [31:0] status;
+    logic [31:0] data;
+    longint stalls [LANES];
+    int old_epoch;
+    int waits;
+    bit error;
+    bit aborted;
+
+    // every counter moved, FORMAT_COUNT2 to 5
+    fill_buckets(filled, full_keys);
+    send_again(filled);
+    stall_lanes();
+    for (int lane = 0; lane < LANES; lane++)
+      send_reserved(lane, lane + 3);
+    wait_idle(200, "format errors");
+    tick(8);
+    check_counts("before a COUNT_CLEAR");
+    read_stalls(stalls);
+    for (int lane = 0; lane < LANES; lane++)
+      if (stalls[lane] == 0)
+        fail($sformatf("bench fault: lane %0d did not stall before a COUNT_CLEAR", lane));
+
+    // f23_no_event, then f20_idle_exact: the tables are kept, and every event
+    // after the access counts
+    tick(300);
+    idle_count_clear("while idle");
+    expect_register(ADDR_CTRL, 32'h0, "CTRL after a COUNT_CLEAR");
+    send_again(filled);
+    send_same_type(full_keys, -1);
+    group.delete();
+    for (int bank = 0; bank < BANKS; bank++)
+      group.push_back(key_in(bank, -1));
+    send_same_type(group, -1);
+    for (int lane = 0; lane < LANES; lane++)
+      send_reserved(lane, lane + 1);
+    wait_idle(200, "format errors");
+    tick(8);
+    check_counts("after a COUNT_CLEAR while idle");
+
+    // count_clear_queued: one clear waits for lane 0 inside a record and a
+    // second one is queued; COUNT_CLEAR takes effect at once and starts nothing
+    key = key_in(random_below(BANKS), -1);
+    enter_record(0, key);
+    tokens = {value_for(0, 3'(random_below(8))), reserved_for()};
+    send(0, tokens);
+    wait_idle(200, "a value inside a record");
+    old_epoch = lane_epoch[0];
+    write_register(ADDR_CTRL, CTRL_CLEAR);
+    arm_clear(seed_register, 1'b1);
+    write_seed(seed_in_bank(random_below(BANKS)));
+    write_register(ADDR_CTRL, CTRL_CLEAR);
+    arm_clear(seed_register, 1'b1);
+    read_status(status);
+    if (status != 32'h1)
+      fail($sformatf("STATUS reads %h with a clear waiting and another queued", status));
+    fork
+      write_count_clear(CTRL_COUNT_CLEAR, error, aborted);
+      begin
+        tick(300);
+        tokens = {close_for()};
+        send(0, tokens);
+      end
+    join
+    if (error || aborted || count_clear_waits > 8)
+      fail($sformatf("COUNT_CLEAR behind a queued clear ended with pslverr %b after %0d wait states", error, count_clear_waits));
+    read_status(status);
+    if (status != 32'h1)
+      fail($sformatf("STATUS reads %h after a COUNT_CLEAR written behind a queued clear", status));
+    check_counts_zero("behind a queued clear");
+    wait_lanes_stopped(1000);
+    finish_epoch(old_epoch, 1'b0);
+    finish_epoch(old_epoch + 1, 1'b0);
+    wait_clear_done(3000);
+    clear_active = 1'b0;
+    group.delete();
+    for (int bank = 0; bank < BANKS; bank++)
+      group.push_back(key_in(bank, -1));
+    send_same_type(group, -1);
+    send_again(group);
+    for (int lane = 0; lane < LANES; lane++)
+      send_reserved(lane, 2);
+    wait_idle(200, "format errors");
+    tick(8);
+    check_counts("after two clears and a COUNT_CLEAR between them");
+
+    finish_run();
+    check_counters();
+  endtask
+
+  // f20_traffic: COUNT_CLEAR at random points of sustained traffic on every
+  // lane, with inserts, conflicts, table-full values and format errors
+  task automatic run_count_clear_traffic();
+    logic [63:0] filled [$];
+    logic [63:0] full_keys [$];
+    bit error;
+    bit aborted;
+
+    fill_buckets(filled, full_keys);
+    new_key_pool();
+    for (int bank = 0; bank < BANKS; bank++)
+      pool_keys[0][BANKS + bank] = full_keys[bank];
+    reserved_percent = 3;
+    for (int round = 0; round < 3; round++) begin
+      for (int lane = 0; lane < LANES; lane++)
+        lane_generate[lane] = 1'b1;
+      tick(300 + random_below(300));
+      write_count_clear(CTRL_COUNT_CLEAR, error, aborted);
+      if (error || aborted)
+        fail($sformatf("COUNT_CLEAR in traffic ended with pslverr %b, cut short %b", error, aborted));
+      tick(300);
+      stop_traffic();
+      wait_idle(3000, "traffic after a COUNT_CLEAR");
+      check_count_bounds("a COUNT_CLEAR in traffic");
+    end
+
+    finish_run();
+    check_counters();
+  endtask
+
+  // wait until the lanes have taken every token queued so far
+  task automatic take_queued();
+    longint target [LANES];
+    bit waiting;
+    for (int lane = 0; lane < LANES; lane++)
+      target[lane] = lane_accepted[lane] + lane_queue[lane].size() + ((tok_tvalid[lane] && !lane_fired[lane]) ? 1 : 0);
+    do begin
+      tick();
+      waiting = 1'b0;
+      for (int lane = 0; lane < LANES; lane++)
+        waiting |= lane_accepted[lane] < target[lane];
+    end while (waiting);
+  endtask
+
+  task automatic run_count_clear_sweep();
+    logic [63:0] keys [LANES];
+    logic [127:0] tokens [$];
+    logic [31:0] status;
+    logic [31:0] data;
+    longint start;
+    bit settled;
+    int old_epoch;
+    int empty_epoch;
+    int count_epoch;
+
+    // f21_mid_record: CTRL = 3 while every lane is inside a record; the lanes
+    // run on to depth 0 under the old tables with two format errors each, and
+    // the counts after the sweep are those of the new tables
+    new_key_pool();
+    reserved_percent = 2;
+    for (int lane = 0; lane < LANES; lane++)
+      lane_generate[lane] = 1'b1;
+    tick(400);
+    hold_depth = 1'b1;
+    start = cycle;
+    do begin
+      tick();
+      settled = 1'b1;
+      for (int lane = 0; lane < LANES; lane++)
+        if (since_zero[lane] < 6 || closes_to_zero(lane))
+          settled = 1'b0;
+      if (cycle > start + 2000) begin
+        fail("bench fault: the lanes never stood inside a record together");
+        break;
+      end
+    end while (!settled);
+    old_epoch = lane_epoch[0];
+    write_register(ADDR_CTRL, CTRL_CLEAR | CTRL_COUNT_CLEAR);
+    arm_clear(seed_register, 1'b1);
+    count_epoch = clear_epoch;
+    for (int lane = 0; lane < LANES; lane++)
+      send_reserved(lane, 2);
+    take_queued();
+    hold_depth = 1'b0;
+    wait_lanes_stopped(3000);
+    start = cycle;
+    while (outstanding_in_epoch(old_epoch) != 0) begin
+      tick();
+      if (cycle > start + 2000) begin
+        fail($sformatf("%0d results from before the clear never came out", outstanding_in_epoch(old_epoch)));
+        break;
+      end
+    end
+    finish_epoch(old_epoch, 1'b0);
+    wait_clear_done(3000);
+    clear_active = 1'b0;
+    tick(600);
+    stop_traffic();
+    wait_idle(3000, "traffic after a clear with COUNT_CLEAR");
+    expect_counts_from_epoch(count_epoch);
+    check_counts("after the sweep of CTRL = 3 written in mid-record");
+
+    // f21_during_clear: CTRL = 3 taken into the slot while a clear waits for
+    // the lanes, with a counter read after it; the lanes then insert, flag
+    // conflicts and count format errors under the old tables
+    unwind_lanes();
+    reserved_percent = 0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      keys[lane] = random64();
+      enter_record(lane, keys[lane]);
+    end
+    old_epoch = lane_epoch[0];
+    write_register(ADDR_CTRL, CTRL_CLEAR);
+    arm_clear(seed_register, 1'b1);
+    empty_epoch = clear_epoch;
+    write_seed(seed_in_bank(random_below(BANKS)));
+    write_register(ADDR_CTRL, CTRL_CLEAR | CTRL_COUNT_CLEAR);
+    arm_clear(seed_register, 1'b1);
+    count_epoch = clear_epoch;
+    read_register(ADDR_INSERT, data);
+    read_status(status);
+    if (status != 32'h1)
+      fail($sformatf("STATUS reads %h with a clear waiting and another queued", status));
+    for (int lane = 0; lane < LANES; lane++) begin
+      tokens = {value_for(lane, 3'd0), value_for(lane, 3'd5), reserved_for(), close_for()};
+      send(lane, tokens);
+    end
+    wait_lanes_stopped(1000);
+    wait_idle(1000, "values under the old tables");
+    finish_epoch(old_epoch, 1'b0);
+    wait_clear_done(3000);
+    clear_active = 1'b0;
+    finish_epoch(empty_epoch, 1'b0);
+    new_key_pool();
+    reserved_percent = 2;
+    for (int lane = 0; lane < LANES; lane++)
+      lane_generate[lane] = 1'b1;
+    tick(600);
+    stop_traffic();
+    wait_idle(3000, "traffic after two clears");
+    expect_counts_from_epoch(count_epoch);
+    check_counts("after the sweep of CTRL = 3 written while a clear ran");
+
+    finish_run();
+    check_counters();
+  endtask
+
+  // one event of each counter but the stall counts, from a known state
+  task automatic move_counters(input logic [63:0] full_keys [$]);
+    logic [63:0] group [$];
+    int types [$];
+
+    send_same_type(full_keys, -1);
+    group.delete();
+    types.delete();
+    for (int bank = 0; bank < BANKS; bank++) begin
+      group.push_back(key_in(bank, -1));
+      types.push_back(2 * bank);
+    end
+    send_group(group, types);
+    for (int lane = 0; lane < LANES; lane++)
+      types[lane] = 2 * lane + 1;
+    send_group(group, types);
+    for (int lane = 0; lane < LANES; lane++)
+      send_reserved(lane, 1);
+    wait_idle(200, "format errors");
+    tick(8);
+  endtask
+
+  task automatic run_count_clear_resets();
+    logic [63:0] filled [$];
+    logic [63:0] full_keys [$];
+    logic [127:0] first_tokens [$];
+    logic [127:0] none [$];
+    logic [31:0] data;
+    longint counts [COUNTERS];
+    int zeroed;
+    int kept;
+    bit error;
+    bit aborted;
+    int waits;
+    real offset_ns;
+    bit starts [int];
+    int span = 0;
+
+    fill_buckets(filled, full_keys);
+
+    // count_clear_apb_reset: an APB reset in each pclk cycle of a COUNT_CLEAR
+    // write; the counters are zeroed or not, all alike
+    for (int ns = 0; ns <= HANDSHAKE_NS; ns += 10) begin
+      move_counters(full_keys);
+      fork
+        apb_access(1'b1, ADDR_CTRL, CTRL_COUNT_CLEAR, data, error, aborted, waits);
+        begin
+          @(negedge pclk);
+          #(real'(ns) + 0.25);
+          pulse_resets(1'b0, 1'b1, APB_RESET_CYCLES * PCLK_PERIOD_NS, none);
+        end
+      join
+      tick(20);
+      read_counters(counts);
+      zeroed = 0;
+      kept = 0;
+      for (int counter = 0; counter < COUNTERS; counter++) begin
+        if (counter / 4 == GROUP_STALL)
+          continue;
+        if (counts[counter] == 0)
+          zeroed++;
+        else if (counts[counter] == expected_count(counter))
+          kept++;
+        else
+          fail($sformatf("%s reads %0d after an APB reset %0d ns into a COUNT_CLEAR write, neither 0 nor %0d",
+                         counter_name(counter), counts[counter], ns, expected_count(counter)));
+      end
+      if (zeroed != 0 && kept != 0)
+        fail($sformatf("an APB reset %0d ns into a COUNT_CLEAR write zeroed %0d counters and kept %0d", ns, zeroed, kept));
+      if (!aborted && !error && zeroed == 0)
+        fail($sformatf("a COUNT_CLEAR write that completed before an APB reset %0d ns into it zeroed nothing", ns));
+      if (zeroed != 0)
+        zero_expected_counts();
+      tick(300);
+    end
+
+    // count_clear_core_reset: a core reset in each clk cycle of a COUNT_CLEAR
+    // write, with format errors and a new path from the first cycle after it;
+    // the write zeroes nothing once the reset has ended
+    for (int k = 0; k <= last_core_start(); k++) begin
+      offset_ns = real'(k) * period_ns;
+      move_counters(full_keys);
+      first_tokens = {reserved_for(), key_for(random64()), value_for(0, 3'(random_below(8))), close_for(), reserved_for()};
+      fork
+        apb_access(1'b1, ADDR_CTRL, CTRL_COUNT_CLEAR, data, error, aborted, waits);
+        reset_in_handshake(1'b1, 1'b0, core_reset_ns(), offset_ns, first_tokens);
+      join
+      if (aborted)
+        fail($sformatf("COUNT_CLEAR write cut short by a core reset at %.1f ns", offset_ns));
+      wait_ready(SWEEP_CYCLES + 400);
+      wait_idle(400, "tokens after a core reset");
+      tick(8);
+      check_counts($sformatf("after a core reset %.1f ns into a COUNT_CLEAR write", offset_ns));
+      count_reset_cycle(starts, span);
+    end
+    check_reset_cycles("a COUNT_CLEAR write handshake", starts, span);
+
+    // count_clear_after_reset: a COUNT_CLEAR write in the first pclk cycle
+    // after each reset, and tokens from the first clk cycle
+    for (int kind = 1; kind <= 3; kind++) begin
+      move_counters(full_keys);
+      first_tokens.delete();
+      if (kind[0])
+        first_tokens = {reserved_for(), reserved_for()};
+      #(0.25);
+      fork
+        pulse_resets(kind[0], kind[1], kind[0] ? core_reset_ns() : APB_RESET_CYCLES * PCLK_PERIOD_NS, first_tokens);
+        begin
+          #(kind[0] ? core_reset_ns() : APB_RESET_CYCLES * PCLK_PERIOD_NS);
+          apb_access(1'b1, ADDR_CTRL, CTRL_COUNT_CLEAR, data, error, aborted, waits);
+        end
+      join
+      if (aborted || (error && !kind[0]))
+        fail($sformatf("COUNT_CLEAR right after the %s reset ended with pslverr %b, cut short %b",
+                       kind == 1 ? "core" : kind == 2 ? "APB" : "core and APB", error, aborted));
+      if (kind[0])
+        wait_ready(SWEEP_CYCLES + 400);
+      wait_idle(400, "tokens after a reset");
+      tick(8);
+      if (!kind[0])
+        zero_expected_counts();
+      check_counts($sformatf("after a COUNT_CLEAR right after the %s reset", kind == 1 ? "core" : kind == 2 ? "APB" : "core and APB"));
+    end
+
+    finish_run();
+    check_counters();
+  endtask
+
   function automatic real watchdog_limit(string name);
     case (name)
       "deep": return 400000.0;
       "resets": return 400000.0;
       "table_full": return 100000.0;
+      "count_clear": return 300000.0;
       default: return 60000.0;
     endcase
   endfunction
@@ -2726,7 +3366,7 @@
       random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
     void'($value$plusargs("queue_depth=%d", queue_depth));
     if (!(test_name inside {"workload", "idle", "single_bank", "latency", "deep", "table_full", "conflict",
-                            "backpressure", "apb", "resets"})) begin
+                            "backpressure", "apb", "resets", "count_clear", "count_clear_traffic"})) begin
       fail($sformatf("no run named %s", test_name));
       end_run();
     end
@@ -2816,6 +3456,38 @@
     end
   end
 
+  // two parts of a run, with a reset of both domains between them, from
+  // which the second starts on empty tables
+  task automatic reset_between_parts();
+    logic [127:0] none [$];
+    #(0.25);
+    pulse_resets(1'b1, 1'b1, core_reset_ns(), none);
+    wait_ready(SWEEP_CYCLES + 400);
+    tick(100);
+  endtask
+
+  initial begin
+    wait (started);
+    if (test_name == "count_clear") begin
+      count_log_on = 1'b1;
+      run_count_clear();
+      reset_between_parts();
+      run_count_clear_resets();
+      end_run();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "count_clear_traffic") begin
+      count_log_on = 1'b1;
+      run_count_clear_traffic();
+      reset_between_parts();
+      run_count_clear_sweep();
+      end_run();
+    end
+  end
+
   initial begin
     for (int lane = 0; lane < LANES; lane++) begin
       tok_tvalid[lane] = 1'b0;
@@ -2823,6 +3495,7 @@
       lane_generate[lane] = 1'b0;
       lane_fired[lane] = 1'b0;
       lane_accepted[lane] = 0;
+      lane_last_accept_ns[lane] = 0.0;
       lane_ready_dropped[lane] = 1'b0;
       window_lane_tokens[lane] = 0;
       format_events[lane] = 0;
diff -ruN a/tb/kpd_tb_pkg.sv b/tb/kpd_tb_pkg.sv
--- a/tb/kpd_tb_pkg.sv
+++ b/tb/kpd_tb_pkg.sv
@@ -28,6 +28,32 @@
   localparam logic [11:0] ADDR_STALL = 12'h130;
   localparam logic [11:0] ADDR_FORMAT = 12'h140;
 
+  // CTRL bits
+  localparam logic [31:0] CTRL_CLEAR = 32'h1;
+  localparam logic [31:0] CTRL_COUNT_CLEAR = 32'h2;
+
+  // counters in address order, four to a group
+  localparam int COUNTERS = 20;
+  localparam int GROUP_INSERT = 0;
+  localparam int GROUP_CONFLICT = 1;
+  localparam int GROUP_FULL = 2;
+  localparam int GROUP_STALL = 3;
+  localparam int GROUP_FORMAT = 4;
+
+  function automatic string counter_name(int counter);
+    case (counter / 4)
+      GROUP_INSERT: return $sformatf("INSERT_COUNT%0d", counter % 4);
+      GROUP_CONFLICT: return $sformatf("CONFLICT_COUNT%0d", counter % 4);
+      GROUP_FULL: return $sformatf("FULL_COUNT%0d", counter % 4);
+      GROUP_STALL: return $sformatf("STALL_COUNT%0d", counter % 4);
+      default: return $sformatf("FORMAT_COUNT%0d", counter % 4);
+    endcase
+  endfunction
+
+  function automatic logic [11:0] counter_address(int counter);
+    return ADDR_INSERT + 12'(4 * counter);
+  endfunction
+
   function automatic logic [3:0] substitute(input logic [3:0] nibble);
     case (nibble)
       4'h0: return 4'hC;
