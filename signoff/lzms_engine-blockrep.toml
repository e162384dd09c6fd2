# lzms_engine, revision blockrep: an ECO on the base's routed engine (eco/blockrep)
include = ["signoff/lzms_engine.limits.toml", "signoff/lzms_engine.common.toml", "signoff/lzms_engine.modes.toml"]
name = "lzms_engine-blockrep"
design = "build/eco/blockrep/designs/lzms_engine.json"

# synth is the revision's RTL synthesized on its own, which equiv compares
# with the patched layout
[files]
synth = "build/eco/blockrep/lzms_engine/synth/synth.v"
def = "build/eco/blockrep/lzms_engine/results/6_final.def"
gds = "build/eco/blockrep/lzms_engine/results/6_final.gds"

[frozen]
start = "build/lzms_engine/results/6_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["ctrl_word_q[2]*", "u_input.g_entry[*].line[138]*"]
reason = "the revision's five new registers hang on the clock leaves of ctrl_word_q[1] and of each queue entry's line[137], which the tree does not change otherwise"

# the requirements' disturbance limit of an ECO
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300
