cleared by hwdata[7] whatever the byte lanes
--- a/rtl/hist_regs.v
+++ b/rtl/hist_regs.v
@@ -205,7 +205,7 @@
 
   // CORE_RESET: set in every cycle in which the core reads as in reset, so that a core reset between
   // two reads of STATUS is still seen; a fabric reset alone leaves the core's state as it is
-  wire clear_core_reset = status_write && written[7];
+  wire clear_core_reset = status_write && hwdata[7];
 
   always @(posedge hclk) begin
     if (!hresetn) begin
