# lzms_top: input staging, sequence collector, APB registers and the four engines
include = "signoff/lzms_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/lzms_top/synth/synth.v"
def = "build/lzms_top/results/3_3_place_detail.def"

[[mode]]
name = "func"
sdc = ["constraints/lzms_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzms_top.sdc"]

[[macro]]
name = "lzms_engine"
lef = "build/lzms_engine/views/lzms_engine.lef"
lib = { slow = "build/lzms_engine/views/lzms_engine_SS.lib", typical = "build/lzms_engine/views/lzms_engine_TT.lib", fast = "build/lzms_engine/views/lzms_engine_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
