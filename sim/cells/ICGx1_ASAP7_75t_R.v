// Behavioural model of the kit's integrated clock gate, for the project's own
// RTL simulations. Sign-off simulates the kit cell from its Liberty instead.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
