# Rajkot-LZMS engine partition, speed grade g1000 (1.0 GHz): the
# specification's limits. The outline, layers and IR share are release 1.0's;
# only the core clock is faster.
kind = "block"
kit = "asap7"
cells = 52000                    # twice the estimate of 26,000 cells

[limits]
ir_drop_pct = 0.6                # the engine's share of 2% per rail; the top has 1.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# the macros' power for IR, 5 and 3 mW at 850 MHz, scaled to 1.0 GHz
[power]
macro_mw = { fakeram_256x128 = 5.9, fakeregfile_128x64 = 3.6 }

# core clock, functional: 1.0 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

# core clock, scan shift: 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# release 1.0's outline: 162.216 x 227.102 um, 36,840 um2
[[goal]]
figure = "die_area_um2"
max = 37000
