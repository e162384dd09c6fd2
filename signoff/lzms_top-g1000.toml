# lzms_top, speed grade g1000: release 1.0's top at a core clock of 1.0 GHz,
# with the grade's engine, built in build/g1000 (make signoff-g1000)
include = ["signoff/lzms_top-g1000.limits.toml", "signoff/lzms_top.common.toml"]
design = "build/g1000/design.json"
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

[files]
synth = "build/g1000/lzms_top/synth/synth.v"
def = "build/g1000/lzms_top/results/6_final.def"
gds = "build/g1000/lzms_top/results/6_final.gds"

# The grade's engine, with the LEF whose M6 supply straps are in pieces (as in
# the base's configuration), checked by its own run
[[macro]]
name = "lzms_engine"
lef = "build/g1000/lzms_engine/views/lzms_engine.split.lef"
gds = "build/g1000/lzms_engine/results/6_final.gds"
lib = { slow = "build/g1000/lzms_engine/views/lzms_engine_SS.lib", typical = "build/g1000/lzms_engine/views/lzms_engine_TT.lib", fast = "build/g1000/lzms_engine/views/lzms_engine_FF.lib" }
report = "build/signoff/lzms_engine-g1000/report.json"
