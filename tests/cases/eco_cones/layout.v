// A released layout's netlist for the ECO script's test: r1 takes a AND b, r2 takes c, each input
// behind a port buffer; scan flops as layout leaves them.
module top(clk, a, b, c, se, q1, q2);
  input clk;
  input a;
  input b;
  input c;
  input se;
  output q1;
  output q2;
  wire a_buf;
  wire b_buf;
  wire c_buf;
  wire d1;
  wire one1;
  wire one2;
  sg13g2_tiehi t1 (.L_HI(one1));
  sg13g2_tiehi t2 (.L_HI(one2));
  sg13g2_buf_1 input1 (.A(a), .X(a_buf));
  sg13g2_buf_1 input2 (.A(b), .X(b_buf));
  sg13g2_buf_1 input3 (.A(c), .X(c_buf));
  sg13g2_and2_1 g1 (.A(a_buf), .B(b_buf), .X(d1));
  sg13g2_sdfrbpq_1 \r1$_DFF_P_ (.CLK(clk), .D(d1), .RESET_B(one1), .SCD(c_buf), .SCE(se), .Q(q1));
  sg13g2_sdfrbpq_1 \r2$_DFF_P_ (.CLK(clk), .D(c_buf), .RESET_B(one2), .SCD(q1), .SCE(se), .Q(q2));
endmodule
