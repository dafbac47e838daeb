--- a/tests/sge_tb.sv
+++ b/tests/sge_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [11:0] REG_BUSY = 12'h018;
   localparam logic [11:0] REG_WINDOWS = 12'h01C;
   localparam logic [11:0] REG_STALL0 = 12'h020;
-  localparam logic [31:0] ID_VALUE = 32'h5C6E0101;
+  localparam logic [31:0] ID_VALUE = 32'h5C6E0103;
 
   `include "sge_tb_harness.svh"
 
@@ -243,6 +243,21 @@
     end
   endtask
 
+  // An unmapped address answers with pslverr and read data 0, without wait states.
+  task automatic apb_unmapped(input bit write, input logic [11:0] address,
+                              input logic [31:0] data);
+    logic [31:0] value;
+    bit slave_error;
+    bit done;
+    int waited;
+    @(posedge pclk);
+    apb_access(write, address, data, value, slave_error, done, waited);
+    if (!done || !slave_error || waited != 0 || !write && value != 0) begin
+      fail($sformatf("%s of unmapped %h: done %b pslverr %b data %h, %0d wait cycles",
+                     write ? "write" : "read", address, done, slave_error, value, waited));
+    end
+  endtask
+
   task automatic pclk_cycles(input int count);
     repeat (count) @(posedge pclk);
   endtask
@@ -482,11 +497,10 @@
       fail($sformatf("CTRL %h after reset", value));
     end
     apb_write(REG_ID, 32'hFFFF_FFFF);
-    apb_write(12'h100, 32'hFFFF_FFFF);
-    apb_read(12'h100, value);
-    if (value != 0) begin
-      fail($sformatf("unmapped read %h", value));
-    end
+
+    // ENABLE 0 in the unmapped write would stall the cases below if it reached CTRL
+    apb_unmapped(1'b1, 12'h100, 32'hFFFF_FFFE);
+    apb_unmapped(1'b0, 12'h100, '0);
     apb_read(REG_ID, value);
     if (value != ID_VALUE) begin
       fail($sformatf("ID %h after a write", value));
@@ -1308,6 +1322,8 @@
     check_counters(cycle - clear_cycle);
   endtask
 
+  `include "sge_tb_unmapped.svh"
+
   // WATCHDOG
   initial begin
     #400us;
@@ -1335,6 +1351,7 @@
       "apb_reset": test_apb_reset();
       "review": test_review();
       "apb_snapshot": test_apb_snapshot();
+      "apb_unmapped": test_apb_unmapped();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
