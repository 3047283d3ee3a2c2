diff -ru a/rtl/dbe_register_file.sv b/rtl/dbe_register_file.sv
--- a/rtl/dbe_register_file.sv
+++ b/rtl/dbe_register_file.sv
@@ -78,15 +78,10 @@
     end
   end
 
-  // The core takes every change of the slip toggle as a slip, so rst_cfg_n alone leaves the toggle
-  // as it is. Cleared by it, the toggle would slip the phase once more after an odd number of
-  // slips. It is cleared while STATUS[2] shows the core in reset instead, which flushes the value
-  // into the core's synchronizer and gives the toggle a known value at power-up.
+  // The toggle is left without reset or clear on purpose, so that it keeps its power-up value
+  // until a slip write.
   always_ff @(posedge clk) begin
-    if (status[2]) begin
-      slip_toggle <= 1'b0;
-    end
-    else if (!reset && global_write && (offset == 5'h03) && write_data[0]) begin
+    if (!reset && global_write && (offset == 5'h03) && write_data[0]) begin
       slip_toggle <= ~slip_toggle;
     end
   end
