module te_case (clk, scan_en, ren, wen);
 input clk;
 input scan_en;
 input ren;
 input wen;

 wire read_clk;
 wire write_clk;
 wire scan_en_n;
 wire scan_en_p;
 wire write_test_enable;

 INVx1_ASAP7_75t_R scan_inv_0 (.A(scan_en),
    .Y(scan_en_n));
 INVx1_ASAP7_75t_R scan_inv_1 (.A(scan_en_n),
    .Y(scan_en_p));
 INVx1_ASAP7_75t_R scan_inv_2 (.A(scan_en_p),
    .Y(write_test_enable));
 ICGx1_ASAP7_75t_R \u_sram.u_read_clock_gate.u_icg  (.ENA(ren),
    .GCLK(read_clk),
    .SE(scan_en_p),
    .CLK(clk));
 ICGx1_ASAP7_75t_R \u_sram.u_write_clock_gate.u_icg  (.ENA(wen),
    .GCLK(write_clk),
    .SE(write_test_enable),
    .CLK(clk));
 fakeregfile_64x64 \u_sram.u_macro  (.ren_in(ren),
    .wen_in(wen),
    .rclk(read_clk),
    .wclk(write_clk));
endmodule
