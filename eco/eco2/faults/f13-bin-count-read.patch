read as bit 7 of BIN_COUNT in place of the register bit
--- a/rtl/hist_regs.v
+++ b/rtl/hist_regs.v
@@ -79,7 +79,7 @@
   wire busy = !core_in_reset && (resend_pending || channel_busy || outstanding || core_busy);
 
   wire [31:0] status_value = {24'd0, core_reset, aborted, refused, saturated, dropped, done, core_in_reset, busy};
-  wire [31:0] register_value = data_register == CONFIG ? {31'd0, saturate} : data_register == BIN_COUNT ? {21'd0, bin_count} : data_register == CTRL ? 32'd0 : status_value;
+  wire [31:0] register_value = data_register == CONFIG ? {31'd0, saturate} : data_register == BIN_COUNT ? {21'd0, bin_count[10:8], core_reset, bin_count[6:0]} : data_register == CTRL ? 32'd0 : status_value;
 
   // write data, merged by byte lane
   wire [31:0] lane_mask = {{8{data_lanes[3]}}, {8{data_lanes[2]}}, {8{data_lanes[1]}}, {8{data_lanes[0]}}};
