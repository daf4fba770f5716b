set from core_resetting alone, without the core_ready term
--- a/rtl/hist_regs.v
+++ b/rtl/hist_regs.v
@@ -211,7 +211,7 @@
     if (!hresetn) begin
       core_reset <= 1'b0;
     end else begin
-      core_reset <= (core_reset && !clear_core_reset) || core_in_reset;
+      core_reset <= (core_reset && !clear_core_reset) || core_resetting;
     end
   end
 
