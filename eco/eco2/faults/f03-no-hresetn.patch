next state without the hresetn term
--- a/rtl/hist_regs.v
+++ b/rtl/hist_regs.v
@@ -208,11 +208,7 @@
   wire clear_core_reset = status_write && written[7];
 
   always @(posedge hclk) begin
-    if (!hresetn) begin
-      core_reset <= 1'b0;
-    end else begin
-      core_reset <= (core_reset && !clear_core_reset) || core_in_reset;
-    end
+    core_reset <= (core_reset && !clear_core_reset) || core_in_reset;
   end
 
 endmodule
