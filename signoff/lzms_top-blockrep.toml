# lzms_top, revision blockrep: the base's routed top, unchanged, with the
# revision's engine views (eco/blockrep)
include = ["signoff/lzms_top.limits.toml", "signoff/lzms_top.common.toml", "signoff/lzms_top.modes.toml"]
name = "lzms_top-blockrep"
design = "build/eco/blockrep/design.json"
patience = 4

# the base's netlist and layout, copied as the revision's, and the base's
# layout streamed with the revision's engine
[files]
synth = "build/lzms_top/synth/synth.v"
def = "build/eco/blockrep/lzms_top/results/6_final.def"
gds = "build/eco/blockrep/lzms_top/results/6_final.gds"

[frozen]
start = "build/lzms_top/results/6_final.def"
keep = ["netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]

# The revision's engine, with the LEF whose M6 supply straps are in pieces
# (as in the base's configuration), checked by its own run
[[macro]]
name = "lzms_engine"
lef = "build/eco/blockrep/lzms_engine/views/lzms_engine.split.lef"
gds = "build/eco/blockrep/lzms_engine/results/6_final.gds"
lib = { slow = "build/eco/blockrep/lzms_engine/views/lzms_engine_SS.lib", typical = "build/eco/blockrep/lzms_engine/views/lzms_engine_TT.lib", fast = "build/eco/blockrep/lzms_engine/views/lzms_engine_FF.lib" }
report = "build/signoff/lzms_engine-blockrep/report.json"
