set from CORE_IN_RESET of the cycle before
--- a/rtl/hist_regs.v
+++ b/rtl/hist_regs.v
@@ -207,11 +207,17 @@
   // two reads of STATUS is still seen; a fabric reset alone leaves the core's state as it is
   wire clear_core_reset = status_write && written[7];
 
+  reg core_in_reset_last;
+
+  always @(posedge hclk) begin
+    core_in_reset_last <= core_in_reset;
+  end
+
   always @(posedge hclk) begin
     if (!hresetn) begin
       core_reset <= 1'b0;
     end else begin
-      core_reset <= (core_reset && !clear_core_reset) || core_in_reset;
+      core_reset <= (core_reset && !clear_core_reset) || core_in_reset_last;
     end
   end
 
