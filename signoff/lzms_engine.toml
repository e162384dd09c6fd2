# lzms_engine: the hardened engine partition
include = "signoff/lzms_engine.limits.toml"
design = "designs/lzms_engine.json"

[files]
synth = "build/lzms_engine/synth/synth.v"
def = "build/lzms_engine/results/3_3_place_detail.def"

[[mode]]
name = "func"
sdc = ["constraints/lzms_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzms_engine.sdc"]

# engine boundary: every port is registered on both sides, so each side takes half the period
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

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

# the top's staging and sequence buffers, for the bench that tests the engine where it stands
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]
