// The patched netlist for the ECO script's test: r1 now takes a OR b, r2 is unchanged, and the new
// register r3 takes a AND c.
module top(clk, a, b, c, se, q1, q2);
  input clk;
  input a;
  input b;
  input c;
  input se;
  output q1;
  output q2;
  wire d1;
  wire d3;
  wire q3;
  wire one;
  sg13g2_tiehi t1 (.L_HI(one));
  sg13g2_or2_1 g1 (.A(a), .B(b), .X(d1));
  sg13g2_and2_1 g3 (.A(a), .B(c), .X(d3));
  sg13g2_dfrbpq_1 \r1$_DFF_P_ (.CLK(clk), .D(d1), .RESET_B(one), .Q(q1));
  sg13g2_dfrbpq_1 \r2$_DFF_P_ (.CLK(clk), .D(c), .RESET_B(one), .Q(q2));
  sg13g2_dfrbpq_1 \r3$_DFF_P_ (.CLK(clk), .D(d3), .RESET_B(one), .Q(q3));
endmodule
