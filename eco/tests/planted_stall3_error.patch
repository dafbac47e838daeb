deliberate test bug: reads of STALL3 at 0x02C complete with pslverr, as a decode
that ends the register map one word early would answer them. Applied to a copy of
the patched RTL by eco-compare-cycles-fails, which must then fail.

--- a/rtl/sge_regs.sv
+++ b/rtl/sge_regs.sv
@@ -40,6 +40,9 @@
   logic [10:0]      hold_status;
   logic [7:0]       hold_errors;
   logic [7:0][31:0] hold_counters;
+  logic             slave_error;
+
+  assign apb_pslverr = slave_error || apb_pready && !apb_pwrite && apb_paddr[11:2] == 10'd11;
 
   // APB SIDE
   sge_regs_apb u_apb (
@@ -52,7 +55,7 @@
     .apb_pwdata(apb_pwdata),
     .apb_prdata(apb_prdata),
     .apb_pready(apb_pready),
-    .apb_pslverr(apb_pslverr),
+    .apb_pslverr(slave_error),
     .ctrl_req(ctrl_req),
     .ctrl_word(ctrl_word),
     .ctrl_ack_sync(ctrl_ack_sync),
