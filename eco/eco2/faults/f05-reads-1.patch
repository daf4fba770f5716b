STATUS bit 7 stuck at 1
--- a/rtl/hist_regs.v
+++ b/rtl/hist_regs.v
@@ -78,7 +78,7 @@
   wire core_in_reset = core_resetting || !core_ready;
   wire busy = !core_in_reset && (resend_pending || channel_busy || outstanding || core_busy);
 
-  wire [31:0] status_value = {24'd0, core_reset, aborted, refused, saturated, dropped, done, core_in_reset, busy};
+  wire [31:0] status_value = {24'd0, 1'b1, aborted, refused, saturated, dropped, done, core_in_reset, busy};
   wire [31:0] register_value = data_register == CONFIG ? {31'd0, saturate} : data_register == BIN_COUNT ? {21'd0, bin_count} : data_register == CTRL ? 32'd0 : status_value;
 
   // write data, merged by byte lane
