chain flops first last domain
0 3 x0 y0 clk
1 4 x1 y1 clk
