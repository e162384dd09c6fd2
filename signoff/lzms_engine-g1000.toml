# lzms_engine, speed grade g1000: release 1.0's engine at a core clock of
# 1.0 GHz, built in build/g1000 (make signoff-g1000)
include = ["signoff/lzms_engine-g1000.limits.toml", "signoff/lzms_engine.common.toml"]
design = "build/g1000/designs/lzms_engine.json"

# the constraints of release 1.0, at the grade's period
[[mode]]
name = "func"
sdc = ["constraints/lzms_engine.sdc"]
vars = { LZMS_CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/lzms_engine.sdc"]
vars = { LZMS_CLK_PERIOD_PS = "1000" }

[files]
synth = "build/g1000/lzms_engine/synth/synth.v"
def = "build/g1000/lzms_engine/results/6_final.def"
gds = "build/g1000/lzms_engine/results/6_final.gds"
