diff -ruN a/model/kpd_model.py b/model/kpd_model.py
--- a/model/kpd_model.py
+++ b/model/kpd_model.py
@@ -318,6 +318,7 @@
         self.lanes = [Lane(number, self.active_seed) for number in range(LANES)]
         self.banks = [Bank(number) for number in range(BANKS)]
         self.clear_seeds = []
+        self.clear_counts = []
         self.stopped = [False] * LANES
         self.held = []
 
@@ -333,7 +334,9 @@
     def apb_write(self, address, data):
         if address == ADDRESS_CTRL:
             if data & 1:
-                self.request_clear()
+                self.request_clear(bool(data & 2))
+            elif data & 2:
+                self.zero_counters()
             return False
         if address == ADDRESS_SEED_LO:
             self.seed_register = (self.seed_register & ~0xFFFF_FFFF & HASH_MASK) | (data & 0xFFFF_FFFF)
@@ -369,10 +372,20 @@
     def format_errors(self, lane):
         return self.lanes[lane].format_errors
 
+    def zero_counters(self):
+        for bank in self.banks:
+            bank.insert_events = 0
+            bank.conflict_events = 0
+            bank.full_events = 0
+        for lane in self.lanes:
+            lane.format_errors = 0
+
     # clear
 
-    def request_clear(self):
+    # a clear that carries COUNT_CLEAR zeroes the counters at its own sweep
+    def request_clear(self, count_clear=False):
         self.clear_seeds.append(self.seed_register)
+        self.clear_counts.append(count_clear)
         if len(self.clear_seeds) == 1:
             self.stopped = [lane.at_boundary for lane in self.lanes]
             self.advance_clear()
@@ -382,6 +395,8 @@
             seed = self.clear_seeds.pop(0)
             for bank in self.banks:
                 bank.clear()
+            if self.clear_counts.pop(0):
+                self.zero_counters()
             self.active_seed = seed
             for lane in self.lanes:
                 lane.load_seed(seed)
@@ -547,6 +562,7 @@
         self.words = [[] for _ in range(LANES)]
         self.token_lines = [[] for _ in range(LANES)]
         self.clears = []
+        self.count_clears = []
         self.initial_seed = 0
         seed_register = 0
 
@@ -564,9 +580,12 @@
                     seed_register = (seed_register & ~0xFFFF_FFFF & HASH_MASK) | (data & 0xFFFF_FFFF)
                 elif address == ADDRESS_SEED_HI:
                     seed_register = (seed_register & 0xFFFF_FFFF) | ((data & 0x3FFF) << 32)
-                elif address == ADDRESS_CTRL and data & 1:
+                elif address == ADDRESS_CTRL and data & 3:
                     counts = [len(words) for words in self.words]
-                    self.clears.append((line.number, seed_register, counts))
+                    if data & 1:
+                        self.clears.append((line.number, seed_register, counts, bool(data & 2)))
+                    else:
+                        self.count_clears.append((line.number, counts))
             elif line.verb == "tok":
                 lane, word = line.arguments
                 self.words[lane].append(word)
@@ -589,7 +608,7 @@
         lane_choices = []
         for lane in range(LANES):
             per_clear = [self.split_candidates(lane, counts[lane], line_number)
-                         for line_number, _, counts in self.clears]
+                         for line_number, _, counts, _ in self.clears]
             sequences = itertools.product(*per_clear)
             lane_choices.append([s for s in sequences if list(s) == sorted(s)])
 
@@ -613,7 +632,7 @@
     def replay(self, splits):
         expected = [[] for _ in range(LANES)]
         format_errors = [[] for _ in range(LANES)]
-        seeds = [seed for _, seed, _ in self.clears]
+        seeds = [seed for _, seed, _, _ in self.clears]
         for lane_number in range(LANES):
             lane = Lane(lane_number, self.initial_seed)
             switch_points = list(splits[lane_number])
@@ -646,7 +665,7 @@
 
         path_ids = {}
         matched = []
-        counts = {"insert": [0] * BANKS, "conflict": [0] * BANKS, "full": [0] * BANKS}
+        events = format_events(format_errors, splits, self.token_lines)
         stall_seen = {}
 
         for line in self.trace.lines:
@@ -671,13 +690,14 @@
                 matched.append(item)
                 if not result.too_deep:
                     bank = item.request.bank
-                    counts["insert"][bank] += result.new_path
-                    counts["conflict"][bank] += result.conflict
-                    counts["full"][bank] += result.table_full
+                    for group, flag in (("insert", result.new_path), ("conflict", result.conflict),
+                                        ("full", result.table_full)):
+                        if flag:
+                            events.append(Event(group, bank, item.epoch, item.line, line.number))
                     if not result.table_full:
                         path_ids.setdefault((item.epoch, item.request.hash_value), result.path_id)
             elif line.verb == "read":
-                self.check_read(line, expected, format_errors, counts, stall_seen)
+                self.check_read(line, expected, events, stall_seen)
 
         for key, items in queues.items():
             if heads[key] < len(items):
@@ -705,7 +725,7 @@
                                "at the head of its path")
         return min(candidates)[2]
 
-    def check_read(self, line, expected, format_errors, counts, stall_seen):
+    def check_read(self, line, expected, events, stall_seen):
         address, data, error = line.arguments
         if error != (not register_readable(address)):
             raise CheckFailure(f"line {line.number}: read of {address:#x} "
@@ -719,7 +739,6 @@
                         raise ModelError(f"line {line.number}: counter read while the value of "
                                          f"line {item.line} is still in flight")
             group = ("insert", "conflict", "full")[(address - ADDRESS_INSERT) // 16]
-            want = counts[group][(address % 16) // 4]
         elif ADDRESS_STALL <= address < ADDRESS_FORMAT:
             lane = (address % 16) // 4
             if data < stall_seen.get(lane, 0):
@@ -727,20 +746,61 @@
             stall_seen[lane] = data
             return
         elif ADDRESS_FORMAT <= address < ADDRESS_FORMAT + 16:
-            lane = (address % 16) // 4
-            taken = sum(1 for number in self.token_lines[lane] if number < line.number)
-            want = format_errors[lane][taken - 1] if taken else 0
+            group = "format"
         elif address == ADDRESS_STATUS:
             if data & ~1:
                 raise CheckFailure(f"line {line.number}: STATUS reads {data:#x}")
             return
         elif address == ADDRESS_CTRL:
-            want = 0
+            if data != 0:
+                raise CheckFailure(f"line {line.number}: read of {address:#x} gave {data}, expected 0")
+            return
         else:
             return
-        if data != saturate(want):
+        index = (address % 16) // 4
+        low, high = self.count_bounds(line.number, events, group, index)
+        if not saturate(low) <= data <= saturate(high):
+            want = f"{low}" if low == high else f"{low} to {high}"
             raise CheckFailure(f"line {line.number}: read of {address:#x} gave {data}, expected {want}")
 
+    # zeroings before a read: every counter clear written before it, and each clear
+    # with COUNT_CLEAR written before it, which is known done once a result of a
+    # later clear period has left before the read
+    def zeroings(self, read_line, events):
+        found = [Zeroing(line_number, None, True, counts) for line_number, counts in self.count_clears
+                 if line_number < read_line]
+        for number, (line_number, _, _, count_clear) in enumerate(self.clears):
+            if count_clear and line_number < read_line:
+                done = any(event.epoch > number and event.result_line is not None and event.result_line < read_line
+                           for event in events)
+                found.append(Zeroing(line_number, number, done, None))
+        return found
+
+    def order(self, event, zeroing):
+        if zeroing.epoch is not None:
+            return "after" if event.epoch > zeroing.epoch else "before"
+        if event.line > zeroing.line:
+            return "after"
+        if event.result_line is not None:
+            return "before" if event.result_line < zeroing.line else "free"
+        # a format error is done once its lane has taken three further tokens
+        taken = zeroing.counts[event.index]
+        return "before" if taken - 1 - event.position >= INPUT_BUFFER_DEPTH + 1 else "free"
+
+    def count_bounds(self, read_line, events, group, index):
+        zeroings = self.zeroings(read_line, events)
+        low = 0
+        high = 0
+        for event in events:
+            if event.group != group or event.index != index or event.line >= read_line:
+                continue
+            orders = [self.order(event, zeroing) for zeroing in zeroings]
+            if any(order == "before" and zeroing.done for order, zeroing in zip(orders, zeroings)):
+                continue
+            high += 1
+            low += all(order == "after" for order in orders)
+        return low, high
+
     def check_paths(self, matched):
         paths = {}
         for item in matched:
@@ -821,6 +881,36 @@
                                        "could still take the path")
 
 
+@dataclass
+class Event:
+    group: str
+    index: int
+    epoch: int
+    line: int
+    result_line: int = None
+    position: int = 0
+
+
+@dataclass
+class Zeroing:
+    line: int
+    epoch: int
+    done: bool
+    counts: list
+
+
+def format_events(format_errors, splits, token_lines):
+    events = []
+    for lane, errors in enumerate(format_errors):
+        before = 0
+        for position, count in enumerate(errors):
+            if count > before:
+                epoch = sum(1 for split in splits[lane] if split <= position)
+                events.append(Event("format", lane, epoch, token_lines[lane][position], position=position))
+            before = count
+    return events
+
+
 def check(trace):
     if not any(line.verb in ("col", "read") for line in trace.lines):
         raise ModelError("the trace holds no result and no register read to check")
diff -ruN a/model/tests/test_kpd_model.py b/model/tests/test_kpd_model.py
--- a/model/tests/test_kpd_model.py
+++ b/model/tests/test_kpd_model.py
@@ -7,6 +7,9 @@
 
 MODEL_DIR = Path(__file__).resolve().parents[1]
 REPO = MODEL_DIR.parent
+# the patched copy under build/ has no tests/cases of its own, and is tested from the project's root
+CASES = next((root / "tests/cases" for root in (REPO, Path.cwd()) if (root / "tests/cases").is_dir()),
+             REPO / "tests/cases")
 sys.path.insert(0, str(MODEL_DIR))
 
 import kpd_model as kpd  # noqa: E402
@@ -257,6 +260,59 @@
     assert model.active_seed == 0x22 and not model.clear_busy
 
 
+def counter_reads(model):
+    return [model.apb_read(address)[0] for address in range(kpd.ADDRESS_INSERT, kpd.ADDRESS_STALL, 4)] + \
+        [model.apb_read(kpd.ADDRESS_FORMAT + 4 * lane)[0] for lane in range(kpd.LANES)]
+
+
+def test_count_clear_alone_zeroes_the_counters_and_keeps_the_tables():
+    model = kpd.Kpd()
+    first = model.token(0, kpd.value_token(0, 0, 1))
+    model.token(1, kpd.reserved_token())
+    model.token(0, kpd.value_token(4, 0, 2))
+    assert sum(counter_reads(model)) == 3
+
+    model.apb_write(kpd.ADDRESS_CTRL, 2)
+    assert counter_reads(model) == [0] * 16 and not model.clear_busy
+    assert model.apb_read(kpd.ADDRESS_CTRL) == (0, False)
+    again = model.token(0, kpd.value_token(0, 0, 3))
+    assert not again.new_path and again.path_id == first.path_id
+    model.token(2, kpd.close_token())
+    assert model.apb_read(kpd.ADDRESS_FORMAT + 8) == (1, False)
+    assert sum(counter_reads(model)) == 1
+
+
+def test_count_clear_with_clear_zeroes_at_the_sweep():
+    model = kpd.Kpd()
+    model.token(0, kpd.key_token(8))
+    model.token(1, kpd.reserved_token())
+    model.apb_write(kpd.ADDRESS_CTRL, 3)
+    assert model.clear_busy
+
+    # lane 0 runs on to depth 0 under the old tables, and those events are lost
+    model.token(0, kpd.value_token(0, 0, 1))
+    model.token(0, kpd.reserved_token())
+    assert model.apb_read(kpd.ADDRESS_FORMAT) == (1, False)
+    model.token(2, kpd.reserved_token())
+    model.token(0, kpd.close_token())
+    assert not model.clear_busy
+    assert counter_reads(model)[:12] == [0] * 12
+    assert [model.apb_read(kpd.ADDRESS_FORMAT + 4 * lane)[0] for lane in range(kpd.LANES)] == [0, 0, 1, 0]
+
+
+def test_count_clear_alone_while_a_clear_is_queued():
+    model = kpd.Kpd()
+    model.token(0, kpd.key_token(8))
+    model.token(0, kpd.value_token(0, 0, 1))
+    model.apb_write(kpd.ADDRESS_CTRL, 1)
+    model.apb_write(kpd.ADDRESS_CTRL, 1)
+    model.apb_write(kpd.ADDRESS_CTRL, 2)
+    assert counter_reads(model) == [0] * 16
+    assert model.clear_busy and len(model.clear_seeds) == 2
+    model.token(0, kpd.close_token())
+    assert not model.clear_busy and model.clear_counts == []
+
+
 def test_register_map():
     model = kpd.Kpd()
     assert model.apb_write(kpd.ADDRESS_STATUS, 1) is True
@@ -394,6 +450,49 @@
         check_text(early)
 
 
+def count_clear_trace():
+    # the first format error of lane 0 is three tokens behind when the counters are
+    # cleared, the second is not, and the third comes after; lane 1 inserts a path
+    # before the clear and flags a conflict after it
+    order = [(0, kpd.reserved_token()), (0, kpd.key_token(5)), (0, kpd.close_token()),
+             (0, kpd.reserved_token()),
+             (1, kpd.key_token(4)), (1, kpd.value_token(0, 1, 10)),
+             "write 0x000 0x2",
+             (0, kpd.reserved_token()),
+             (1, kpd.value_token(3, 1, 11)), (1, kpd.close_token())]
+    return expected_trace(trace_text(order))
+
+
+def test_checker_counter_clear_alone():
+    text = count_clear_trace()
+    bank = kpd.hash_bank(kpd.fold(0, 4))
+    insert = kpd.ADDRESS_INSERT + 4 * bank
+    conflict = kpd.ADDRESS_CONFLICT + 4 * bank
+    good = text + f"\nread {insert:#x} 0\nread {conflict:#x} 1"
+    assert check_text(good) == 2
+    for count in (1, 2):
+        assert check_text(text + f"\nread {kpd.ADDRESS_FORMAT:#x} {count}") == 2
+    with pytest.raises(kpd.CheckFailure, match="expected 1 to 2"):
+        check_text(text + f"\nread {kpd.ADDRESS_FORMAT:#x} 3")
+    with pytest.raises(kpd.CheckFailure, match="expected 0"):
+        check_text(text + f"\nread {insert:#x} 1")
+
+
+def test_checker_counter_clear_with_clear():
+    order = [(0, kpd.key_token(4)), (0, kpd.value_token(0, 0, 1)), (0, kpd.value_token(2, 0, 4)),
+             (0, kpd.reserved_token()),
+             "write 0x000 0x3",
+             (0, kpd.value_token(0, 0, 2)), (0, kpd.reserved_token()), (0, kpd.close_token()),
+             (0, kpd.key_token(4)), (0, kpd.value_token(0, 0, 3)), (0, kpd.close_token())]
+    text = expected_trace(trace_text(order))
+    bank = kpd.hash_bank(kpd.fold(0, 4))
+    good = (text + f"\nread {kpd.ADDRESS_INSERT + 4 * bank:#x} 1\nread {kpd.ADDRESS_CONFLICT + 4 * bank:#x} 0"
+            f"\nread {kpd.ADDRESS_FORMAT:#x} 0")
+    assert check_text(good) == 4
+    with pytest.raises(kpd.CheckFailure, match="expected 0"):
+        check_text(text + f"\nread {kpd.ADDRESS_FORMAT:#x} 2")
+
+
 def test_checker_table_full_needs_a_full_table():
     lines = []
     for tag in range(4):
@@ -426,13 +525,13 @@
 
 
 def test_cli_passes_a_good_trace():
-    completed = run_cli("check", str(REPO / "tests/cases/model_two_lanes_good.trace"))
+    completed = run_cli("check", str(CASES / "model_two_lanes_good.trace"))
     assert completed.returncode == 0, completed.stderr
     assert completed.stdout.startswith("PASS")
 
 
 def test_cli_rejects_the_bad_trace():
-    completed = run_cli("check", str(REPO / "tests/cases/model_two_lanes_two_ids.trace"))
+    completed = run_cli("check", str(CASES / "model_two_lanes_two_ids.trace"))
     assert completed.returncode == 1
     assert "FAIL" in completed.stderr and "IDs" in completed.stderr
 
