chain flops first last domain
0 6 a\[0\]$_DFF_P_ c$_DFF_P_ clk
1 6 b\[0\]$_DFF_P_ b\[1\]$_DFF_P_ clk
