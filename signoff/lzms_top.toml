# lzms_top: input staging, sequence collector, APB registers and the four engines
include = ["signoff/lzms_top.limits.toml", "signoff/lzms_top.common.toml", "signoff/lzms_top.modes.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/lzms_top/synth/synth.v"
def = "build/lzms_top/results/6_final.def"
gds = "build/lzms_top/results/6_final.gds"

# The LEF with the M6 supply straps in pieces (flow/split_supply_pins.py), so
# that the IR analysis draws each engine's current along its straps rather
# than at their middles. The shapes cover the same metal as the flow's LEF.
[[macro]]
name = "lzms_engine"
lef = "build/lzms_engine/views/lzms_engine.split.lef"
gds = "build/lzms_engine/results/6_final.gds"
lib = { slow = "build/lzms_engine/views/lzms_engine_SS.lib", typical = "build/lzms_engine/views/lzms_engine_TT.lib", fast = "build/lzms_engine/views/lzms_engine_FF.lib" }

