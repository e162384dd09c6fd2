# lzms_engine: the hardened engine partition
include = ["signoff/lzms_engine.limits.toml", "signoff/lzms_engine.common.toml", "signoff/lzms_engine.modes.toml"]
design = "designs/lzms_engine.json"

[files]
synth = "build/lzms_engine/synth/synth.v"
def = "build/lzms_engine/results/6_final.def"
gds = "build/lzms_engine/results/6_final.gds"

