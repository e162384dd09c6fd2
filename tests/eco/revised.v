// Revision of base.v that the patch finder can match: the first register takes a ^ b.
module tiny (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire differ;
  wire either;
  wire first_n;
  wire second_n;

  XOR2x2_ASAP7_75t_R gate_xor (.A(a), .B(b), .Y(differ));
  DFFHQNx1_ASAP7_75t_R \first$_DFF_P_  (.CLK(clk), .D(differ), .QN(first_n));
  OR2x2_ASAP7_75t_R gate_or (.A(first_n), .B(c), .Y(either));
  DFFHQNx1_ASAP7_75t_R \second$_DFF_P_  (.CLK(clk), .D(either), .QN(second_n));
  INVx1_ASAP7_75t_R gate_out (.A(second_n), .Y(y));
endmodule
