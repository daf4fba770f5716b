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
  wire q1n;
  wire q2n;
  wire y_n;
  wire zero;
  AND2x2_ASAP7_75t_R _1_ (.A(a), .B(b), .Y(d1));
  OR2x2_ASAP7_75t_R _2_ (.A(b), .B(c), .Y(d2));
  DFFHQNx1_ASAP7_75t_R \r[1]$_DFF_P_  (.CLK(clk), .D(d1), .QN(q1n));
  DFFHQNx1_ASAP7_75t_R \r[2]$_DFF_P_  (.CLK(clk), .D(d2), .QN(q2n));
  NAND2xp33_ASAP7_75t_R _3_ (.A(q1n), .B(q2n), .Y(y_n));
  BUFx2_ASAP7_75t_R _4_ (.A(y_n), .Y(y));
  TIELOx1_ASAP7_75t_R _5_ (.L(zero));
  BUFx2_ASAP7_75t_R _6_ (.A(zero), .Y(scan_out));
endmodule
