# lzms_engine, speed grade g1000, revision blockrep (ENGINE_CTRL bit 2 resets the repeat offsets at each block start): release 1.0's
# ECO (eco/blockrep) on the grade's routed engine, built in build/g1000/eco/blockrep
# (make signoff-g1000-blockrep)
include = ["signoff/lzms_engine-g1000.limits.toml", "signoff/lzms_engine.common.toml"]
name = "lzms_engine-g1000-blockrep"
design = "build/g1000/eco/blockrep/designs/lzms_engine.json"

# the constraints of release 1.0, at the grade's period
[[mode]]
name = "func"
sdc = ["constraints/lzms_engine.sdc"]
vars = { LZMS_CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/lzms_engine.sdc"]
vars = { LZMS_CLK_PERIOD_PS = "1000" }

# synth is the revision's RTL synthesized on its own at the grade's period,
# which equiv compares with the patched layout
[files]
synth = "build/g1000/eco/blockrep/lzms_engine/synth/synth.v"
def = "build/g1000/eco/blockrep/lzms_engine/results/6_final.def"
gds = "build/g1000/eco/blockrep/lzms_engine/results/6_final.gds"

[frozen]
start = "build/g1000/lzms_engine/results/6_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["ctrl_word_q[2]*", "u_input.g_entry[*].line[138]*"]
reason = "the revision's five new registers hang on existing leaves of the grade's tree (a leaf of clk, and each queue entry's gated leaf), which the ECO does not change otherwise"

# the requirements' disturbance limit of an ECO
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300
