diff -ruN a/rtl/kpd_apb_core.sv b/rtl/kpd_apb_core.sv
--- a/rtl/kpd_apb_core.sv
+++ b/rtl/kpd_apb_core.sv
@@ -6,13 +6,16 @@
   input  logic                 request_counter,
   input  logic                 request_write,
   input  logic                 request_clear,
+  input  logic                 request_count_clear,
   input  logic [4:0]           request_index,
   output logic                 acknowledge,
   output logic [31:0]          snapshot,
   output logic [4:0]           counter_index,
   input  logic [31:0]          counter_value,
   input  logic                 slot_free,
-  output logic                 clear_take
+  output logic                 clear_take,
+  output logic                 clear_count_clear,
+  output logic                 count_clear_take
 );
 
   logic                 request_sync;
@@ -23,6 +26,7 @@
   logic                 command_counter;
   logic                 command_write;
   logic                 command_clear;
+  logic                 command_count_clear;
   logic                 command_clk;
   logic                 snapshot_clk;
 
@@ -63,6 +67,7 @@
     command_counter <= request_counter;
     command_write <= request_write;
     command_clear <= request_clear;
+    command_count_clear <= request_count_clear;
     counter_index <= request_index;
   end
 
@@ -81,4 +86,8 @@
 
   assign clear_take = perform & command_write & command_clear;
 
+  // a counter clear alone takes effect at once; with CLEAR it waits for the sweep
+  assign clear_count_clear = command_count_clear;
+  assign count_clear_take = perform & command_write & command_count_clear & !command_clear;
+
 endmodule
diff -ruN a/rtl/kpd_apb_regs.sv b/rtl/kpd_apb_regs.sv
--- a/rtl/kpd_apb_regs.sv
+++ b/rtl/kpd_apb_regs.sv
@@ -16,6 +16,7 @@
   output logic                 request_counter,
   output logic                 request_write,
   output logic                 request_clear,
+  output logic                 request_count_clear,
   output logic [4:0]           request_index,
   output logic [HASH_BITS-1:0] request_seed,
   input  logic                 acknowledge,
@@ -175,6 +176,7 @@
     request_counter <= select_counter;
     request_write <= apb_pwrite;
     request_clear <= apb_pwdata[0];
+    request_count_clear <= apb_pwdata[1];
     request_index <= counter_offset[6:2];
     request_seed <= {seed_high, seed_low};
   end
diff -ruN a/rtl/kpd_clear_control.sv b/rtl/kpd_clear_control.sv
--- a/rtl/kpd_clear_control.sv
+++ b/rtl/kpd_clear_control.sv
@@ -6,6 +6,8 @@
   input  logic                 scan_en,
   input  logic                 clear_take,
   input  logic [HASH_BITS-1:0] clear_seed,
+  input  logic                 clear_count_clear,
+  input  logic                 count_clear_take,
   output logic                 slot_free,
   input  logic [HASH_BITS-1:0] register_seed,
   input  logic [LANES-1:0]     lane_at_root,
@@ -19,7 +21,8 @@
   output logic                 allow_next,
   output logic [HASH_BITS-1:0] active_seed,
   output logic                 seed_loaded,
-  output logic                 clear_busy
+  output logic                 clear_busy,
+  output logic                 count_clear
 );
 
   typedef enum logic [1:0] {
@@ -35,6 +38,8 @@
   logic                 slot_valid_next;
   logic [HASH_BITS-1:0] slot_seed;
   logic [HASH_BITS-1:0] pending_seed;
+  logic                 slot_count_clear;
+  logic                 pending_count_clear;
   logic                 start_next;
   logic [BANKS-1:0]     busy_seen;
   logic [BANKS-1:0]     busy_captured;
@@ -125,6 +130,7 @@
 
   always_ff @(posedge slot_clk) begin
     slot_seed <= clear_seed;
+    slot_count_clear <= clear_count_clear;
   end
 
   // seed of the clear in progress
@@ -139,6 +145,15 @@
     pending_seed <= slot_seed;
   end
 
+  // cleared in reset, when seed_loaded is high, so that no counter clear follows a reset
+  always_ff @(posedge pending_clk) begin
+    if (reset) begin
+      pending_count_clear <= 1'b0;
+    end else begin
+      pending_count_clear <= slot_count_clear;
+    end
+  end
+
   // active seed; the seed registers are sampled without a synchronizer in every
   // reset cycle, because they are static while the core is held in reset
   kpd_clock_gate u_active_gate (
@@ -152,4 +167,9 @@
     active_seed <= reset ? register_seed : pending_seed;
   end
 
+  // A clear that carries a counter clear zeroes the counters in the first
+  // sweep cycle, when seed_loaded is high. The registered pulse is taken
+  // because sweep_start settles too late for the counters' gate enables.
+  assign count_clear = count_clear_take | (seed_loaded & pending_count_clear);
+
 endmodule
diff -ruN a/rtl/kpd_counters.sv b/rtl/kpd_counters.sv
--- a/rtl/kpd_counters.sv
+++ b/rtl/kpd_counters.sv
@@ -3,6 +3,7 @@
 ) (
   input  logic                     clk,
   input  logic                     reset,
+  input  logic                     count_clear,
   input  logic                     scan_en,
   input  logic [COUNT-1:0]         event_pulse,
   input  logic [4:0]               read_index,
@@ -11,6 +12,7 @@
 
   logic [COUNT-1:0]       event_seen;
   logic [COUNT-1:0][31:0] value;
+  logic                   count_reset;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -20,6 +22,9 @@
     end
   end
 
+  // event_seen keeps the plain reset, so an event in the clear cycle is dropped
+  assign count_reset = reset | count_clear;
+
   // saturating counts
   for (genvar index = 0; index < COUNT; index++) begin : g_counter
     logic        counter_clk;
@@ -27,13 +32,13 @@
 
     kpd_clock_gate u_counter_gate (
       .clk         (clk),
-      .enable      (event_seen[index] | reset),
+      .enable      (event_seen[index] | count_reset),
       .test_enable (scan_en),
       .gated_clk   (counter_clk)
     );
 
     always_ff @(posedge counter_clk) begin
-      if (reset) begin
+      if (count_reset) begin
         count <= '0;
       end else begin
         count <= (count + 32'd1) | {32{&count}};
diff -ruN a/rtl/kpd_top.sv b/rtl/kpd_top.sv
--- a/rtl/kpd_top.sv
+++ b/rtl/kpd_top.sv
@@ -97,12 +97,16 @@
   logic                                clear_busy;
   logic                                slot_free;
   logic                                clear_take;
+  logic                                clear_count_clear;
+  logic                                count_clear_take;
+  logic                                count_clear;
   logic [HASH_BITS-1:0]                register_seed;
 
   logic                                request;
   logic                                request_counter;
   logic                                request_write;
   logic                                request_clear;
+  logic                                request_count_clear;
   logic [4:0]                          request_index;
   logic [HASH_BITS-1:0]                request_seed;
   logic                                acknowledge;
@@ -336,6 +340,8 @@
     .scan_en         (scan_en),
     .clear_take      (clear_take),
     .clear_seed      (request_seed),
+    .clear_count_clear (clear_count_clear),
+    .count_clear_take (count_clear_take),
     .slot_free       (slot_free),
     .register_seed   (register_seed),
     .lane_at_root    (lane_at_root),
@@ -349,7 +355,8 @@
     .allow_next      (allow_next),
     .active_seed     (active_seed),
     .seed_loaded     (seed_loaded),
-    .clear_busy      (clear_busy)
+    .clear_busy      (clear_busy),
+    .count_clear     (count_clear)
   );
 
   // counters
@@ -358,6 +365,7 @@
   ) u_counters (
     .clk         (clk),
     .reset       (core_reset),
+    .count_clear (count_clear),
     .scan_en     (scan_en),
     .event_pulse ({lane_format_error, lane_stall, evt_full, evt_conflict, evt_insert}),
     .read_index  (counter_index),
@@ -373,13 +381,16 @@
     .request_counter (request_counter),
     .request_write   (request_write),
     .request_clear   (request_clear),
+    .request_count_clear (request_count_clear),
     .request_index   (request_index),
     .acknowledge     (acknowledge),
     .snapshot        (snapshot),
     .counter_index   (counter_index),
     .counter_value   (counter_value),
     .slot_free       (slot_free),
-    .clear_take      (clear_take)
+    .clear_take      (clear_take),
+    .clear_count_clear (clear_count_clear),
+    .count_clear_take (count_clear_take)
   );
 
   // register access, APB side
@@ -399,6 +410,7 @@
     .request_counter (request_counter),
     .request_write   (request_write),
     .request_clear   (request_clear),
+    .request_count_clear (request_count_clear),
     .request_index   (request_index),
     .request_seed    (request_seed),
     .acknowledge     (acknowledge),
