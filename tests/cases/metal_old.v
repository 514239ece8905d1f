module caracal_frm (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire d1;
  wire d2;
  wire q1;
  wire q2;
  DFFHQNx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clk), .D(d1), .QN(q1));
  DFFHQNx1_ASAP7_75t_R \r2$_DFF_P_  (.CLK(clk), .D(d2), .QN(q2));
  NAND2x1_ASAP7_75t_R g1 (.A(a), .B(b), .Y(d1));
  INVx1_ASAP7_75t_R g2 (.A(q1), .Y(d2));
  INVx1_ASAP7_75t_R g3 (.A(q2), .Y(y));
endmodule
