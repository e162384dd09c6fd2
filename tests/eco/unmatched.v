// Revision of base.v that no patch of the base can reach: the first register
// reads an input (d) that the base does not have.
module tiny (clk, a, b, c, d, y);
  input clk;
  input a;
  input b;
  input c;
  input d;
  output y;
  wire both;
  wire either;
  wire first_n;
  wire second_n;

  AND2x2_ASAP7_75t_R gate_and (.A(a), .B(d), .Y(both));
  DFFHQNx1_ASAP7_75t_R \first$_DFF_P_  (.CLK(clk), .D(both), .QN(first_n));
  OR2x2_ASAP7_75t_R gate_or (.A(first_n), .B(c), .Y(either));
  DFFHQNx1_ASAP7_75t_R \second$_DFF_P_  (.CLK(clk), .D(either), .QN(second_n));
  INVx1_ASAP7_75t_R gate_out (.A(second_n), .Y(y));
endmodule
