module henan_hist (clk);
 input clk;
 wire clknet_0_clk;
 wire u_pipe_0_u_sram_u_macro_clock;
 wire _00001_;
 wire _00002_;

 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx12f_ASAP7_75t_L u_pipe_0_u_sram_u_macro_clock_buffer (.A(clknet_0_clk),
    .Y(u_pipe_0_u_sram_u_macro_clock));
 fakeregfile_64x64 \u_pipe_0.u_sram.u_macro_lo  (.rclk(u_pipe_0_u_sram_u_macro_clock),
    .wclk(u_pipe_0_u_sram_u_macro_clock),
    .ren_in(_00002_),
    .wen_in(_00002_));
 SDFHx1_ASAP7_75t_R \u_pipe_0.issue_valid$_DFF_P_  (.CLK(clknet_0_clk),
    .D(_00002_),
    .QN(_00001_));
 INVx1_ASAP7_75t_R _00001_ (.A(_00001_),
    .Y(_00002_));
endmodule
