diff -ruN a/rtl/kpd_apb_regs.sv b/rtl/kpd_apb_regs.sv
--- a/rtl/kpd_apb_regs.sv
+++ b/rtl/kpd_apb_regs.sv
@@ -30,9 +30,15 @@
   localparam logic [11:0] ADDRESS_STATUS    = 12'h004;
   localparam logic [11:0] ADDRESS_SEED_LOW  = 12'h008;
   localparam logic [11:0] ADDRESS_SEED_HIGH = 12'h00C;
+  localparam logic [11:0] ADDRESS_ID        = 12'h010;
   localparam logic [11:0] ADDRESS_COUNTERS  = 12'h100;
   localparam int          COUNTERS          = 20;
 
+  // ID fields; the grade is the core clock in tens of MHz
+  localparam logic [15:0] ID_BLOCK          = 16'h4B50;
+  localparam logic [7:0]  ID_GRADE          = 8'd110;
+  localparam logic [7:0]  ID_REVISION       = 8'd1;
+
   logic                 acknowledge_sync;
   logic                 core_reset_sync;
   logic                 clear_busy_sync;
@@ -45,6 +51,7 @@
   logic                 select_status;
   logic                 select_seed_low;
   logic                 select_seed_high;
+  logic                 select_id;
   logic                 select_counter;
   logic                 core_access;
   logic                 decode_error;
@@ -95,11 +102,12 @@
   assign select_status = apb_paddr == ADDRESS_STATUS;
   assign select_seed_low = apb_paddr == ADDRESS_SEED_LOW;
   assign select_seed_high = apb_paddr == ADDRESS_SEED_HIGH;
+  assign select_id = apb_paddr == ADDRESS_ID;
   assign select_counter = counter_offset[1:0] == 2'b00 && counter_offset < 12'(4 * COUNTERS);
 
   assign core_access = select_ctrl | (select_counter & !apb_pwrite);
-  assign decode_error = !(select_ctrl | select_status | select_seed_low | select_seed_high | select_counter) |
-                        (apb_pwrite & (select_status | select_counter));
+  assign decode_error = !(select_ctrl | select_status | select_seed_low | select_seed_high | select_id | select_counter) |
+                        (apb_pwrite & (select_status | select_id | select_counter));
 
   assign status = {30'b0, core_reset_sync, clear_written | clear_busy_sync};
 
@@ -115,6 +123,9 @@
       if (select_seed_high) begin
         local_data = {18'b0, seed_high};
       end
+      if (select_id) begin
+        local_data = local_data | {ID_BLOCK, ID_GRADE, ID_REVISION};
+      end
     end
   end
 
