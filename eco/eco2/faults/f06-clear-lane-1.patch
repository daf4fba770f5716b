cleared by bit 7 of byte lane 1 (offset 0x0D)
--- a/rtl/hist_regs.v
+++ b/rtl/hist_regs.v
@@ -205,7 +205,7 @@
 
   // CORE_RESET: set in every cycle in which the core reads as in reset, so that a core reset between
   // two reads of STATUS is still seen; a fabric reset alone leaves the core's state as it is
-  wire clear_core_reset = status_write && written[7];
+  wire clear_core_reset = status_write && written[15];
 
   always @(posedge hclk) begin
     if (!hresetn) begin
