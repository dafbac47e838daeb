--- a/rtl/sge_regs_apb.sv
+++ b/rtl/sge_regs_apb.sv
@@ -30,7 +30,7 @@
   input  logic [7:0][31:0] hold_counters
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5C6E_0101;
+  localparam logic [31:0] ID_VALUE = 32'h5C6E_0103;
 
   // WORD ADDRESSES
   localparam logic [9:0] ADDR_ID = 10'd0;
@@ -44,6 +44,7 @@
   logic             access;
   logic             core_register;
   logic             snapshot_register;
+  logic             unmapped;
   logic             refused;
   logic             ctrl_write;
   logic             ctrl_start;
@@ -62,6 +63,7 @@
   assign access = apb_psel && !apb_pready;
   assign core_register = (word_address >= ADDR_CTRL) && (word_address <= ADDR_STALL3);
   assign snapshot_register = (word_address >= ADDR_STATUS) && (word_address <= ADDR_STALL3);
+  assign unmapped = word_address > ADDR_STALL3;
 
   // Until a snapshot has been copied after an APB reset, reads of the
   // snapshot registers are refused so that a stale busy flag is never seen.
@@ -103,7 +105,7 @@
       ctrl_enable <= 1'b1;
     end else begin
       apb_pready <= access && (refused || !ctrl_write || ctrl_done);
-      apb_pslverr <= access && refused;
+      apb_pslverr <= access && (refused || unmapped);
       if (access) begin
         apb_prdata <= read_data;
       end
