--- a/tests/xcheck/sge_xcheck_tb.sv
+++ b/tests/xcheck/sge_xcheck_tb.sv
@@ -65,7 +65,7 @@
     repeat (200) @(posedge clk);
     @(posedge pclk);
     apb_access(1'b0, 12'h000, '0, read_data, slave_error, done, apb_waited);
-    if (!done || slave_error || read_data !== 32'h5C6E0101) begin
+    if (!done || slave_error || read_data !== 32'h5C6E0103) begin
       fail($sformatf("ID read: done %b pslverr %b data %h", done, slave_error, read_data));
     end
     $readmemh("tests/cases/dr1_one_slot.in.hex", in_mem);
