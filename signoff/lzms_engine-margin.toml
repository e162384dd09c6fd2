# lzms_engine, revision margin: an ECO on the base's routed engine (eco/margin)
include = ["signoff/lzms_engine.limits.toml", "signoff/lzms_engine.common.toml", "signoff/lzms_engine.modes.toml"]
name = "lzms_engine-margin"
design = "build/eco/margin/designs/lzms_engine.json"

# synth is the revision's RTL synthesized on its own, which equiv compares
# with the patched layout
[files]
synth = "build/eco/margin/lzms_engine/synth/synth.v"
def = "build/eco/margin/lzms_engine/results/6_final.def"
gds = "build/eco/margin/lzms_engine/results/6_final.gds"

[frozen]
start = "build/lzms_engine/results/6_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]

# the requirements' disturbance limit of an ECO
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300
