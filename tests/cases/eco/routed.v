module eco_case (clk, a, b, c, y, scan_en, scan_in, scan_out);
 input clk;
 input a;
 input b;
 input c;
 output y;
 input scan_en;
 input scan_in;
 output scan_out;

 wire d1;
 wire d2;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire q1n;
 wire q2n;
 wire y_n;
 wire clknet_0;
 BUFx2_ASAP7_75t_R input1 (.A(a), .Y(net1));
 BUFx2_ASAP7_75t_R input2 (.A(b), .Y(net2));
 BUFx2_ASAP7_75t_R input3 (.A(c), .Y(net3));
 BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk), .Y(clknet_0));
 AND2x2_ASAP7_75t_R _1_ (.A(net1), .B(net2), .Y(d1));
 OR2x2_ASAP7_75t_R _2_ (.A(net2), .B(net3), .Y(d2));
 SDFHx1_ASAP7_75t_R \r[1]$_DFF_P_  (.CLK(clknet_0), .D(d1), .SE(scan_en), .SI(scan_in), .QN(q1n));
 SDFHx1_ASAP7_75t_R \r[2]$_DFF_P_  (.CLK(clknet_0), .D(d2), .SE(scan_en), .SI(q1n), .QN(q2n));
 NAND2xp33_ASAP7_75t_R _3_ (.A(q1n), .B(q2n), .Y(y_n));
 BUFx2_ASAP7_75t_R output4 (.A(y_n), .Y(y));
 BUFx2_ASAP7_75t_R output5 (.A(q2n), .Y(scan_out));
endmodule
