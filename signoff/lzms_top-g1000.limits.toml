# Rajkot-LZMS top level, speed grade g1000 (1.0 GHz): the specification's
# limits. The outline, layers, port budgets and IR share are release 1.0's;
# only the core clock is faster.
kind = "block"
kit = "asap7"
cells = 24000                    # the top's own logic: twice the estimate of 12,000 cells

[limits]
ir_drop_pct = 1.4                # the top's share of 2% per rail; the engine has 0.6

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# the macros' power for IR, 3 mW at 850 MHz, scaled to 1.0 GHz
[power]
macro_mw = { fakeram_256x64 = 3.6 }

# core clock, functional: 1.0 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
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

# throughput on incompressible input: 4 engines x 1.0 GHz x 15/16 byte a cycle
[[goal]]
figure = "bench_incompressible_mbps"
min = 3750

# release 1.0's outline: 690.984 x 345.492 um, 238,729 um2
[[goal]]
figure = "die_area_um2"
max = 240000
