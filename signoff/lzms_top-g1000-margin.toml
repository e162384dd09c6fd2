# lzms_top, speed grade g1000, revision margin: the grade's routed top,
# unchanged, with the revision's engine views (eco/margin), built in
# build/g1000/eco/margin (make signoff-g1000-margin)
include = ["signoff/lzms_top-g1000.limits.toml", "signoff/lzms_top.common.toml"]
name = "lzms_top-g1000-margin"
design = "build/g1000/eco/margin/design.json"
patience = 4

# the constraints of release 1.0, at the grade's period
[[mode]]
name = "func"
sdc = ["constraints/lzms_top.sdc"]
vars = { LZMS_CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/lzms_top.sdc"]
vars = { LZMS_CLK_PERIOD_PS = "1000" }

# the grade's netlist and layout, copied as the revision's, and the grade's
# layout streamed with the revision's engine
[files]
synth = "build/g1000/lzms_top/synth/synth.v"
def = "build/g1000/eco/margin/lzms_top/results/6_final.def"
gds = "build/g1000/eco/margin/lzms_top/results/6_final.gds"

[frozen]
start = "build/g1000/lzms_top/results/6_final.def"
keep = ["netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]

# The revision's engine, with the LEF whose M6 supply straps are in pieces
# (as in the base's configuration), checked by its own run
[[macro]]
name = "lzms_engine"
lef = "build/g1000/eco/margin/lzms_engine/views/lzms_engine.split.lef"
gds = "build/g1000/eco/margin/lzms_engine/results/6_final.gds"
lib = { slow = "build/g1000/eco/margin/lzms_engine/views/lzms_engine_SS.lib", typical = "build/g1000/eco/margin/lzms_engine/views/lzms_engine_TT.lib", fast = "build/g1000/eco/margin/lzms_engine/views/lzms_engine_FF.lib" }
report = "build/signoff/lzms_engine-g1000-margin/report.json"
