# Rajkot-LZMS engine partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000                    # twice the estimate of 26,000 cells

[limits]
ir_drop_pct = 0.6                # the engine's share of 2% per rail; the top has 1.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 5.0, fakeregfile_128x64 = 3.0 }

# core clock, functional: 850 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# core clock, scan shift: 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# outline at RTL freeze: cells, taps and macros of about 16,560 um2 at 46%
# utilization need a core of about 36,000 um2 at 1:1.4
[[goal]]
figure = "die_area_um2"
max = 37000
