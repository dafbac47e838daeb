--- a/rtl/sge_regs_apb.sv
+++ b/rtl/sge_regs_apb.sv
@@ -30,7 +30,7 @@
   input  logic [7:0][31:0] hold_counters
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5C6E_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5C6E_0101;
 
   // WORD ADDRESSES
   localparam logic [9:0] ADDR_ID = 10'd0;
@@ -43,6 +43,7 @@
   logic [9:0]       word_address;
   logic             access;
   logic             core_register;
+  logic             snapshot_register;
   logic             refused;
   logic             ctrl_write;
   logic             ctrl_start;
@@ -51,6 +52,7 @@
   logic [31:0]      read_data;
   logic             ctrl_enable;         // CTRL.ENABLE as last written here
   logic             snap_copy;
+  logic             copy_valid;          // a snapshot was copied since presetn
   logic [10:0]      copy_status;
   logic [7:0]       copy_errors;
   logic [7:0][31:0] copy_counters;
@@ -59,7 +61,12 @@
   assign word_address = apb_paddr[11:2];
   assign access = apb_psel && !apb_pready;
   assign core_register = (word_address >= ADDR_CTRL) && (word_address <= ADDR_STALL3);
-  assign refused = core_register && reset_event_sync;
+  assign snapshot_register = (word_address >= ADDR_STATUS) && (word_address <= ADDR_STALL3);
+
+  // Until a snapshot has been copied after an APB reset, reads of the
+  // snapshot registers are refused so that a stale busy flag is never seen.
+  // Writes to them are still taken as writes to read-only registers.
+  assign refused = core_register && (reset_event_sync || (snapshot_register && !apb_pwrite && !copy_valid));
   assign ctrl_write = apb_pwrite && (word_address == ADDR_CTRL);
   assign ctrl_start = !ctrl_req && !ctrl_ack_sync;
   assign ctrl_done = ctrl_req && ctrl_ack_sync;
@@ -149,6 +156,14 @@
     end
   end
 
+  always_ff @(posedge pclk) begin
+    if (!prst_n) begin
+      copy_valid <= 1'b0;
+    end else if (snap_copy) begin
+      copy_valid <= 1'b1;
+    end
+  end
+
   always_ff @(posedge pclk) begin
     if (!prst_n) begin
       copy_status <= '0;
