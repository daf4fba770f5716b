module model_case (clk,
    a,
    b,
    t,
    y,
    z);
 input clk;
 input a;
 input b;
 input t;
 output y;
 output z;

 wire d;
 wire qn;
 wire low;

 AND2x2_ASAP7_75t_R gate (.A(a),
    .B(b),
    .Y(d));
 DFFHQNx1_ASAP7_75t_R flop (.CLK(clk),
    .D(d),
    .QN(qn));
 INVx1_ASAP7_75t_R out (.A(qn),
    .Y(y));
 TIELOx1_ASAP7_75t_R tie (.L(low));
 BUFx2_ASAP7_75t_R drive (.A(low),
    .Y(z));
endmodule
