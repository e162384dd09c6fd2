# lzms_engine, speed grade g1000, revision margin (the lazy selector's deferral margins MARGIN1 and MARGIN2 become 4 and 7): release 1.0's
# ECO (eco/margin) on the grade's routed engine, built in build/g1000/eco/margin
# (make signoff-g1000-margin)
include = ["signoff/lzms_engine-g1000.limits.toml", "signoff/lzms_engine.common.toml"]
name = "lzms_engine-g1000-margin"
design = "build/g1000/eco/margin/designs/lzms_engine.json"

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
synth = "build/g1000/eco/margin/lzms_engine/synth/synth.v"
def = "build/g1000/eco/margin/lzms_engine/results/6_final.def"
gds = "build/g1000/eco/margin/lzms_engine/results/6_final.gds"

[frozen]
start = "build/g1000/lzms_engine/results/6_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]

# the requirements' disturbance limit of an ECO
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300
