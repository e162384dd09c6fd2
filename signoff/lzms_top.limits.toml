# Rajkot-LZMS top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 24000                    # the top's own logic: twice the estimate of 12,000 cells

[limits]
ir_drop_pct = 1.4                # the top's share of 2% per rail; the engine has 0.6

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 3.0 }

# core clock, functional: 850 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# APB clock, functional: 100 MHz, asynchronous to clk
[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift: 100 MHz on both clocks
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# clock inputs
[[timing.port]]
name = ["clk", "apb_pclk"]
driver = "BUFx4_ASAP7_75t_L"

# raw byte and sequence streams, functional: the adjacent entropy-coding block
[[timing.port]]
name = ["raw_*", "seq_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# APB3, functional
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# every other port, and every port in scan shift: half the period
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# throughput on incompressible input: 4 engines x 850 MHz x 15/16 byte a cycle
[[goal]]
figure = "bench_incompressible_mbps"
min = 3187

# outline at RTL freeze: four engines of at most 37,000 um2 in a row, channels
# of at most 10 um, the strip below, 2:1
[[goal]]
figure = "die_area_um2"
max = 240000
