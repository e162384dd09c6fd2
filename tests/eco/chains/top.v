module lzms_top (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;
 wire \n10[0] ;

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(n1));
 SDFHx1_ASAP7_75t_R \a[0]$_DFF_P_  (.CLK(clk),
    .QN(n2),
    .D(n9),
    .SE(scan_en),
    .SI(n1));
 INVx1_ASAP7_75t_R load1 (.A(n2),
    .Y(n9));
 AND2x2_ASAP7_75t_R load2 (.A(n2),
    .B(n9),
    .Y(\n10[0] ));
 SDFHx1_ASAP7_75t_R \a[1]$_DFF_P_  (.CLK(clk),
    .QN(n3),
    .D(\n10[0] ),
    .SE(scan_en),
    .SI(n2));
 lzms_engine u_engine0 (.clk(clk),
    .scan_en(scan_en),
    .scan_in({n5,
    n3}),
    .scan_out({n6,
    n4}));
 SDFHx1_ASAP7_75t_R \c$_DFF_P_  (.CLK(clk),
    .QN(n8),
    .D(n9),
    .SE(scan_en),
    .SI(n4));
 BUFx2_ASAP7_75t_R output1 (.A(n8),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \b[0]$_DFF_P_  (.CLK(clk),
    .QN(n5),
    .D(n9),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \b[1]$_DFF_P_  (.CLK(clk),
    .QN(n7),
    .D(n9),
    .SE(scan_en),
    .SI(n6));
 assign scan_out[1] = n7;
endmodule
