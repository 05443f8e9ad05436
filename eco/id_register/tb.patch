diff -ruN a/tb/kpd_tb.sv b/tb/kpd_tb.sv
--- a/tb/kpd_tb.sv
+++ b/tb/kpd_tb.sv
@@ -2190,6 +2190,10 @@
     logic [127:0] tokens [$];
     longint seen_before [BANKS];
     logic [31:0] seen [BANKS];
+    bit error;
+    bit aborted;
+    int waits;
+    int status_waits;
 
     // values after reset
     expect_register(ADDR_SEED_LO, 32'h0, "SEED_LO after reset");
@@ -2209,11 +2213,24 @@
     expect_register(ADDR_SEED_HI, 32'h0000_1234, "SEED_HI");
 
     // apb_errors
-    unmapped = {12'h010, 12'h014, 12'h020, 12'h0FC, 12'h150, 12'h154, 12'h200, 12'h800, 12'hFFC};
+    unmapped = {12'h018, 12'h014, 12'h020, 12'h0FC, 12'h150, 12'h154, 12'h200, 12'h800, 12'hFFC};
     foreach (unmapped[i]) begin
       read_register(unmapped[i], data, 1'b1);
       write_register(unmapped[i], 32'hFFFF_FFFF, 1'b1);
     end
+
+    // id_register
+    apb_access(1'b0, ADDR_STATUS, 32'h0, data, error, aborted, status_waits);
+    apb_access(1'b0, ADDR_ID, 32'h0, data, error, aborted, waits);
+    if (error)
+      fail("APB read of ID ended with pslverr");
+    if (data !== ID_VALUE)
+      fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
+    if (waits != status_waits)
+      fail($sformatf("APB read of ID took %0d wait states, STATUS %0d", waits, status_waits));
+    write_register(ADDR_ID, 32'hFFFF_FFFF, 1'b1);
+    expect_register(ADDR_ID, ID_VALUE, "ID after a refused write");
+
     read_only = {ADDR_STATUS};
     for (int i = 0; i < 4; i++)
       read_only = {read_only, ADDR_INSERT + 12'(4 * i), ADDR_CONFLICT + 12'(4 * i), ADDR_FULL + 12'(4 * i),
diff -ruN a/tb/kpd_tb_pkg.sv b/tb/kpd_tb_pkg.sv
--- a/tb/kpd_tb_pkg.sv
+++ b/tb/kpd_tb_pkg.sv
@@ -22,12 +22,16 @@
   localparam logic [11:0] ADDR_STATUS = 12'h004;
   localparam logic [11:0] ADDR_SEED_LO = 12'h008;
   localparam logic [11:0] ADDR_SEED_HI = 12'h00C;
+  localparam logic [11:0] ADDR_ID = 12'h010;
   localparam logic [11:0] ADDR_INSERT = 12'h100;
   localparam logic [11:0] ADDR_CONFLICT = 12'h110;
   localparam logic [11:0] ADDR_FULL = 12'h120;
   localparam logic [11:0] ADDR_STALL = 12'h130;
   localparam logic [11:0] ADDR_FORMAT = 12'h140;
 
+  // ID: block code, core clock grade in tens of MHz, metal revision
+  localparam logic [31:0] ID_VALUE = {16'h4B50, 8'd110, 8'd1};
+
   // CTRL bits
   localparam logic [31:0] CTRL_CLEAR = 32'h1;
   localparam logic [31:0] CTRL_COUNT_CLEAR = 32'h2;
