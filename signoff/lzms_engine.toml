# lzms_engine: the hardened engine partition
include = "signoff/lzms_engine.limits.toml"
design = "designs/lzms_engine.json"

[files]
synth = "build/lzms_engine/synth/synth.v"
def = "build/lzms_engine/results/6_final.def"
gds = "build/lzms_engine/results/6_final.gds"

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

# The engine is fed only where the top's M7 straps cross its M6 straps, at
# u_engine0's place in the top. Written by scripts/power_sources.py --def
# build/lzms_engine/results/6_final.def --layer M6 --above
# build/lzms_top/results/6_final.def --above-layer M7 --instance u_engine0
[power]
sources.VDD = [["M6", 3.426, 1.977], ["M6", 3.426, 7.377], ["M6", 3.426, 12.777], ["M6", 3.426, 18.177], ["M6", 3.426, 23.577], ["M6", 3.426, 28.977], ["M6", 3.426, 34.377], ["M6", 3.426, 39.777], ["M6", 3.426, 45.177], ["M6", 3.426, 50.577], ["M6", 3.426, 55.977], ["M6", 3.426, 61.377], ["M6", 3.426, 66.777], ["M6", 3.426, 72.177], ["M6", 3.426, 77.577], ["M6", 3.426, 82.977], ["M6", 3.426, 88.377], ["M6", 3.426, 93.777], ["M6", 3.426, 99.177], ["M6", 3.426, 104.577], ["M6", 3.426, 109.977], ["M6", 3.426, 115.377], ["M6", 3.426, 120.777], ["M6", 3.426, 126.177], ["M6", 3.426, 131.577], ["M6", 3.426, 136.977], ["M6", 3.426, 142.377], ["M6", 3.426, 147.777], ["M6", 3.426, 153.177], ["M6", 3.426, 158.577], ["M6", 3.426, 163.977], ["M6", 3.426, 169.377], ["M6", 3.426, 174.777], ["M6", 3.426, 180.177], ["M6", 3.426, 185.577], ["M6", 3.426, 190.977], ["M6", 3.426, 196.377], ["M6", 3.426, 201.777], ["M6", 3.426, 207.177], ["M6", 3.426, 212.577], ["M6", 3.426, 217.977], ["M6", 3.426, 223.377], ["M6", 14.226, 1.977], ["M6", 14.226, 7.377], ["M6", 14.226, 12.777], ["M6", 14.226, 18.177], ["M6", 14.226, 23.577], ["M6", 14.226, 28.977], ["M6", 14.226, 34.377], ["M6", 14.226, 39.777], ["M6", 14.226, 45.177], ["M6", 14.226, 50.577], ["M6", 14.226, 55.977], ["M6", 14.226, 61.377], ["M6", 14.226, 66.777], ["M6", 14.226, 72.177], ["M6", 14.226, 77.577], ["M6", 14.226, 82.977], ["M6", 14.226, 88.377], ["M6", 14.226, 93.777], ["M6", 14.226, 99.177], ["M6", 14.226, 104.577], ["M6", 14.226, 109.977], ["M6", 14.226, 115.377], ["M6", 14.226, 120.777], ["M6", 14.226, 126.177], ["M6", 14.226, 131.577], ["M6", 14.226, 136.977], ["M6", 14.226, 142.377], ["M6", 14.226, 147.777], ["M6", 14.226, 153.177], ["M6", 14.226, 158.577], ["M6", 14.226, 163.977], ["M6", 14.226, 169.377], ["M6", 14.226, 174.777], ["M6", 14.226, 180.177], ["M6", 14.226, 185.577], ["M6", 14.226, 190.977], ["M6", 14.226, 196.377], ["M6", 14.226, 201.777], ["M6", 14.226, 207.177], ["M6", 14.226, 212.577], ["M6", 14.226, 217.977], ["M6", 14.226, 223.377], ["M6", 25.026, 1.977], ["M6", 25.026, 7.377], ["M6", 25.026, 12.777], ["M6", 25.026, 18.177], ["M6", 25.026, 23.577], ["M6", 25.026, 28.977], ["M6", 25.026, 34.377], ["M6", 25.026, 39.777], ["M6", 25.026, 45.177], ["M6", 25.026, 50.577], ["M6", 25.026, 55.977], ["M6", 25.026, 61.377], ["M6", 25.026, 66.777], ["M6", 25.026, 72.177], ["M6", 25.026, 77.577], ["M6", 25.026, 82.977], ["M6", 25.026, 88.377], ["M6", 25.026, 93.777], ["M6", 25.026, 99.177], ["M6", 25.026, 104.577], ["M6", 25.026, 109.977], ["M6", 25.026, 115.377], ["M6", 25.026, 120.777], ["M6", 25.026, 126.177], ["M6", 25.026, 131.577], ["M6", 25.026, 136.977], ["M6", 25.026, 142.377], ["M6", 25.026, 147.777], ["M6", 25.026, 153.177], ["M6", 25.026, 158.577], ["M6", 25.026, 163.977], ["M6", 25.026, 169.377], ["M6", 25.026, 174.777], ["M6", 25.026, 180.177], ["M6", 25.026, 185.577], ["M6", 25.026, 190.977], ["M6", 25.026, 196.377], ["M6", 25.026, 201.777], ["M6", 25.026, 207.177], ["M6", 25.026, 212.577], ["M6", 25.026, 217.977], ["M6", 25.026, 223.377], ["M6", 35.826, 1.977], ["M6", 35.826, 7.377], ["M6", 35.826, 12.777], ["M6", 35.826, 18.177], ["M6", 35.826, 23.577], ["M6", 35.826, 28.977], ["M6", 35.826, 34.377], ["M6", 35.826, 39.777], ["M6", 35.826, 45.177], ["M6", 35.826, 50.577], ["M6", 35.826, 55.977], ["M6", 35.826, 61.377], ["M6", 35.826, 66.777], ["M6", 35.826, 72.177], ["M6", 35.826, 77.577], ["M6", 35.826, 82.977], ["M6", 35.826, 88.377], ["M6", 35.826, 93.777], ["M6", 35.826, 99.177], ["M6", 35.826, 104.577], ["M6", 35.826, 109.977], ["M6", 35.826, 115.377], ["M6", 35.826, 120.777], ["M6", 35.826, 126.177], ["M6", 35.826, 131.577], ["M6", 35.826, 136.977], ["M6", 35.826, 142.377], ["M6", 35.826, 147.777], ["M6", 35.826, 153.177], ["M6", 35.826, 158.577], ["M6", 35.826, 163.977], ["M6", 35.826, 169.377], ["M6", 35.826, 174.777], ["M6", 35.826, 180.177], ["M6", 35.826, 185.577], ["M6", 35.826, 190.977], ["M6", 35.826, 196.377], ["M6", 35.826, 201.777], ["M6", 35.826, 207.177], ["M6", 35.826, 212.577], ["M6", 35.826, 217.977], ["M6", 35.826, 223.377], ["M6", 46.626, 1.977], ["M6", 46.626, 7.377], ["M6", 46.626, 12.777], ["M6", 46.626, 18.177], ["M6", 46.626, 23.577], ["M6", 46.626, 28.977], ["M6", 46.626, 34.377], ["M6", 46.626, 39.777], ["M6", 46.626, 45.177], ["M6", 46.626, 50.577], ["M6", 46.626, 55.977], ["M6", 46.626, 61.377], ["M6", 46.626, 66.777], ["M6", 46.626, 72.177], ["M6", 46.626, 77.577], ["M6", 46.626, 82.977], ["M6", 46.626, 88.377], ["M6", 46.626, 93.777], ["M6", 46.626, 99.177], ["M6", 46.626, 104.577], ["M6", 46.626, 109.977], ["M6", 46.626, 115.377], ["M6", 46.626, 120.777], ["M6", 46.626, 126.177], ["M6", 46.626, 131.577], ["M6", 46.626, 136.977], ["M6", 46.626, 142.377], ["M6", 46.626, 147.777], ["M6", 46.626, 153.177], ["M6", 46.626, 158.577], ["M6", 46.626, 163.977], ["M6", 46.626, 169.377], ["M6", 46.626, 174.777], ["M6", 46.626, 180.177], ["M6", 46.626, 185.577], ["M6", 46.626, 190.977], ["M6", 46.626, 196.377], ["M6", 46.626, 201.777], ["M6", 46.626, 207.177], ["M6", 46.626, 212.577], ["M6", 46.626, 217.977], ["M6", 46.626, 223.377], ["M6", 57.426, 1.977], ["M6", 57.426, 7.377], ["M6", 57.426, 12.777], ["M6", 57.426, 18.177], ["M6", 57.426, 23.577], ["M6", 57.426, 28.977], ["M6", 57.426, 34.377], ["M6", 57.426, 39.777], ["M6", 57.426, 45.177], ["M6", 57.426, 50.577], ["M6", 57.426, 55.977], ["M6", 57.426, 61.377], ["M6", 57.426, 66.777], ["M6", 57.426, 72.177], ["M6", 57.426, 77.577], ["M6", 57.426, 82.977], ["M6", 57.426, 88.377], ["M6", 57.426, 93.777], ["M6", 57.426, 99.177], ["M6", 57.426, 104.577], ["M6", 57.426, 109.977], ["M6", 57.426, 115.377], ["M6", 57.426, 120.777], ["M6", 57.426, 126.177], ["M6", 57.426, 131.577], ["M6", 57.426, 136.977], ["M6", 57.426, 142.377], ["M6", 57.426, 147.777], ["M6", 57.426, 153.177], ["M6", 57.426, 158.577], ["M6", 57.426, 163.977], ["M6", 57.426, 169.377], ["M6", 57.426, 174.777], ["M6", 57.426, 180.177], ["M6", 57.426, 185.577], ["M6", 57.426, 190.977], ["M6", 57.426, 196.377], ["M6", 57.426, 201.777], ["M6", 57.426, 207.177], ["M6", 57.426, 212.577], ["M6", 57.426, 217.977], ["M6", 57.426, 223.377], ["M6", 68.226, 1.977], ["M6", 68.226, 7.377], ["M6", 68.226, 12.777], ["M6", 68.226, 18.177], ["M6", 68.226, 23.577], ["M6", 68.226, 28.977], ["M6", 68.226, 34.377], ["M6", 68.226, 39.777], ["M6", 68.226, 45.177], ["M6", 68.226, 50.577], ["M6", 68.226, 55.977], ["M6", 68.226, 61.377], ["M6", 68.226, 66.777], ["M6", 68.226, 72.177], ["M6", 68.226, 77.577], ["M6", 68.226, 82.977], ["M6", 68.226, 88.377], ["M6", 68.226, 93.777], ["M6", 68.226, 99.177], ["M6", 68.226, 104.577], ["M6", 68.226, 109.977], ["M6", 68.226, 115.377], ["M6", 68.226, 120.777], ["M6", 68.226, 126.177], ["M6", 68.226, 131.577], ["M6", 68.226, 136.977], ["M6", 68.226, 142.377], ["M6", 68.226, 147.777], ["M6", 68.226, 153.177], ["M6", 68.226, 158.577], ["M6", 68.226, 163.977], ["M6", 68.226, 169.377], ["M6", 68.226, 174.777], ["M6", 68.226, 180.177], ["M6", 68.226, 185.577], ["M6", 68.226, 190.977], ["M6", 68.226, 196.377], ["M6", 68.226, 201.777], ["M6", 68.226, 207.177], ["M6", 68.226, 212.577], ["M6", 68.226, 217.977], ["M6", 68.226, 223.377], ["M6", 79.026, 1.977], ["M6", 79.026, 7.377], ["M6", 79.026, 12.777], ["M6", 79.026, 18.177], ["M6", 79.026, 23.577], ["M6", 79.026, 28.977], ["M6", 79.026, 34.377], ["M6", 79.026, 39.777], ["M6", 79.026, 45.177], ["M6", 79.026, 50.577], ["M6", 79.026, 55.977], ["M6", 79.026, 61.377], ["M6", 79.026, 66.777], ["M6", 79.026, 72.177], ["M6", 79.026, 77.577], ["M6", 79.026, 82.977], ["M6", 79.026, 88.377], ["M6", 79.026, 93.777], ["M6", 79.026, 99.177], ["M6", 79.026, 104.577], ["M6", 79.026, 109.977], ["M6", 79.026, 115.377], ["M6", 79.026, 120.777], ["M6", 79.026, 126.177], ["M6", 79.026, 131.577], ["M6", 79.026, 136.977], ["M6", 79.026, 142.377], ["M6", 79.026, 147.777], ["M6", 79.026, 153.177], ["M6", 79.026, 158.577], ["M6", 79.026, 163.977], ["M6", 79.026, 169.377], ["M6", 79.026, 174.777], ["M6", 79.026, 180.177], ["M6", 79.026, 185.577], ["M6", 79.026, 190.977], ["M6", 79.026, 196.377], ["M6", 79.026, 201.777], ["M6", 79.026, 207.177], ["M6", 79.026, 212.577], ["M6", 79.026, 217.977], ["M6", 79.026, 223.377], ["M6", 89.826, 1.977], ["M6", 89.826, 7.377], ["M6", 89.826, 12.777], ["M6", 89.826, 18.177], ["M6", 89.826, 23.577], ["M6", 89.826, 28.977], ["M6", 89.826, 34.377], ["M6", 89.826, 39.777], ["M6", 89.826, 45.177], ["M6", 89.826, 50.577], ["M6", 89.826, 55.977], ["M6", 89.826, 61.377], ["M6", 89.826, 66.777], ["M6", 89.826, 72.177], ["M6", 89.826, 77.577], ["M6", 89.826, 82.977], ["M6", 89.826, 88.377], ["M6", 89.826, 93.777], ["M6", 89.826, 99.177], ["M6", 89.826, 104.577], ["M6", 89.826, 109.977], ["M6", 89.826, 115.377], ["M6", 89.826, 120.777], ["M6", 89.826, 126.177], ["M6", 89.826, 131.577], ["M6", 89.826, 136.977], ["M6", 89.826, 142.377], ["M6", 89.826, 147.777], ["M6", 89.826, 153.177], ["M6", 89.826, 158.577], ["M6", 89.826, 163.977], ["M6", 89.826, 169.377], ["M6", 89.826, 174.777], ["M6", 89.826, 180.177], ["M6", 89.826, 185.577], ["M6", 89.826, 190.977], ["M6", 89.826, 196.377], ["M6", 89.826, 201.777], ["M6", 89.826, 207.177], ["M6", 89.826, 212.577], ["M6", 89.826, 217.977], ["M6", 89.826, 223.377], ["M6", 100.626, 1.977], ["M6", 100.626, 7.377], ["M6", 100.626, 12.777], ["M6", 100.626, 18.177], ["M6", 100.626, 23.577], ["M6", 100.626, 28.977], ["M6", 100.626, 34.377], ["M6", 100.626, 39.777], ["M6", 100.626, 45.177], ["M6", 100.626, 50.577], ["M6", 100.626, 55.977], ["M6", 100.626, 61.377], ["M6", 100.626, 66.777], ["M6", 100.626, 72.177], ["M6", 100.626, 77.577], ["M6", 100.626, 82.977], ["M6", 100.626, 88.377], ["M6", 100.626, 93.777], ["M6", 100.626, 99.177], ["M6", 100.626, 104.577], ["M6", 100.626, 109.977], ["M6", 100.626, 115.377], ["M6", 100.626, 120.777], ["M6", 100.626, 126.177], ["M6", 100.626, 131.577], ["M6", 100.626, 136.977], ["M6", 100.626, 142.377], ["M6", 100.626, 147.777], ["M6", 100.626, 153.177], ["M6", 100.626, 158.577], ["M6", 100.626, 163.977], ["M6", 100.626, 169.377], ["M6", 100.626, 174.777], ["M6", 100.626, 180.177], ["M6", 100.626, 185.577], ["M6", 100.626, 190.977], ["M6", 100.626, 196.377], ["M6", 100.626, 201.777], ["M6", 100.626, 207.177], ["M6", 100.626, 212.577], ["M6", 100.626, 217.977], ["M6", 100.626, 223.377], ["M6", 111.426, 1.977], ["M6", 111.426, 7.377], ["M6", 111.426, 12.777], ["M6", 111.426, 18.177], ["M6", 111.426, 23.577], ["M6", 111.426, 28.977], ["M6", 111.426, 34.377], ["M6", 111.426, 39.777], ["M6", 111.426, 45.177], ["M6", 111.426, 50.577], ["M6", 111.426, 55.977], ["M6", 111.426, 61.377], ["M6", 111.426, 66.777], ["M6", 111.426, 72.177], ["M6", 111.426, 77.577], ["M6", 111.426, 82.977], ["M6", 111.426, 88.377], ["M6", 111.426, 93.777], ["M6", 111.426, 99.177], ["M6", 111.426, 104.577], ["M6", 111.426, 109.977], ["M6", 111.426, 115.377], ["M6", 111.426, 120.777], ["M6", 111.426, 126.177], ["M6", 111.426, 131.577], ["M6", 111.426, 136.977], ["M6", 111.426, 142.377], ["M6", 111.426, 147.777], ["M6", 111.426, 153.177], ["M6", 111.426, 158.577], ["M6", 111.426, 163.977], ["M6", 111.426, 169.377], ["M6", 111.426, 174.777], ["M6", 111.426, 180.177], ["M6", 111.426, 185.577], ["M6", 111.426, 190.977], ["M6", 111.426, 196.377], ["M6", 111.426, 201.777], ["M6", 111.426, 207.177], ["M6", 111.426, 212.577], ["M6", 111.426, 217.977], ["M6", 111.426, 223.377], ["M6", 122.226, 1.977], ["M6", 122.226, 7.377], ["M6", 122.226, 12.777], ["M6", 122.226, 18.177], ["M6", 122.226, 23.577], ["M6", 122.226, 28.977], ["M6", 122.226, 34.377], ["M6", 122.226, 39.777], ["M6", 122.226, 45.177], ["M6", 122.226, 50.577], ["M6", 122.226, 55.977], ["M6", 122.226, 61.377], ["M6", 122.226, 66.777], ["M6", 122.226, 72.177], ["M6", 122.226, 77.577], ["M6", 122.226, 82.977], ["M6", 122.226, 88.377], ["M6", 122.226, 93.777], ["M6", 122.226, 99.177], ["M6", 122.226, 104.577], ["M6", 122.226, 109.977], ["M6", 122.226, 115.377], ["M6", 122.226, 120.777], ["M6", 122.226, 126.177], ["M6", 122.226, 131.577], ["M6", 122.226, 136.977], ["M6", 122.226, 142.377], ["M6", 122.226, 147.777], ["M6", 122.226, 153.177], ["M6", 122.226, 158.577], ["M6", 122.226, 163.977], ["M6", 122.226, 169.377], ["M6", 122.226, 174.777], ["M6", 122.226, 180.177], ["M6", 122.226, 185.577], ["M6", 122.226, 190.977], ["M6", 122.226, 196.377], ["M6", 122.226, 201.777], ["M6", 122.226, 207.177], ["M6", 122.226, 212.577], ["M6", 122.226, 217.977], ["M6", 122.226, 223.377], ["M6", 133.026, 1.977], ["M6", 133.026, 7.377], ["M6", 133.026, 12.777], ["M6", 133.026, 18.177], ["M6", 133.026, 23.577], ["M6", 133.026, 28.977], ["M6", 133.026, 34.377], ["M6", 133.026, 39.777], ["M6", 133.026, 45.177], ["M6", 133.026, 50.577], ["M6", 133.026, 55.977], ["M6", 133.026, 61.377], ["M6", 133.026, 66.777], ["M6", 133.026, 72.177], ["M6", 133.026, 77.577], ["M6", 133.026, 82.977], ["M6", 133.026, 88.377], ["M6", 133.026, 93.777], ["M6", 133.026, 99.177], ["M6", 133.026, 104.577], ["M6", 133.026, 109.977], ["M6", 133.026, 115.377], ["M6", 133.026, 120.777], ["M6", 133.026, 126.177], ["M6", 133.026, 131.577], ["M6", 133.026, 136.977], ["M6", 133.026, 142.377], ["M6", 133.026, 147.777], ["M6", 133.026, 153.177], ["M6", 133.026, 158.577], ["M6", 133.026, 163.977], ["M6", 133.026, 169.377], ["M6", 133.026, 174.777], ["M6", 133.026, 180.177], ["M6", 133.026, 185.577], ["M6", 133.026, 190.977], ["M6", 133.026, 196.377], ["M6", 133.026, 201.777], ["M6", 133.026, 207.177], ["M6", 133.026, 212.577], ["M6", 133.026, 217.977], ["M6", 133.026, 223.377], ["M6", 143.826, 1.977], ["M6", 143.826, 7.377], ["M6", 143.826, 12.777], ["M6", 143.826, 18.177], ["M6", 143.826, 23.577], ["M6", 143.826, 28.977], ["M6", 143.826, 34.377], ["M6", 143.826, 39.777], ["M6", 143.826, 45.177], ["M6", 143.826, 50.577], ["M6", 143.826, 55.977], ["M6", 143.826, 61.377], ["M6", 143.826, 66.777], ["M6", 143.826, 72.177], ["M6", 143.826, 77.577], ["M6", 143.826, 82.977], ["M6", 143.826, 88.377], ["M6", 143.826, 93.777], ["M6", 143.826, 99.177], ["M6", 143.826, 104.577], ["M6", 143.826, 109.977], ["M6", 143.826, 115.377], ["M6", 143.826, 120.777], ["M6", 143.826, 126.177], ["M6", 143.826, 131.577], ["M6", 143.826, 136.977], ["M6", 143.826, 142.377], ["M6", 143.826, 147.777], ["M6", 143.826, 153.177], ["M6", 143.826, 158.577], ["M6", 143.826, 163.977], ["M6", 143.826, 169.377], ["M6", 143.826, 174.777], ["M6", 143.826, 180.177], ["M6", 143.826, 185.577], ["M6", 143.826, 190.977], ["M6", 143.826, 196.377], ["M6", 143.826, 201.777], ["M6", 143.826, 207.177], ["M6", 143.826, 212.577], ["M6", 143.826, 217.977], ["M6", 143.826, 223.377], ["M6", 154.626, 1.977], ["M6", 154.626, 7.377], ["M6", 154.626, 12.777], ["M6", 154.626, 18.177], ["M6", 154.626, 23.577], ["M6", 154.626, 28.977], ["M6", 154.626, 34.377], ["M6", 154.626, 39.777], ["M6", 154.626, 45.177], ["M6", 154.626, 50.577], ["M6", 154.626, 55.977], ["M6", 154.626, 61.377], ["M6", 154.626, 66.777], ["M6", 154.626, 72.177], ["M6", 154.626, 77.577], ["M6", 154.626, 82.977], ["M6", 154.626, 88.377], ["M6", 154.626, 93.777], ["M6", 154.626, 99.177], ["M6", 154.626, 104.577], ["M6", 154.626, 109.977], ["M6", 154.626, 115.377], ["M6", 154.626, 120.777], ["M6", 154.626, 126.177], ["M6", 154.626, 131.577], ["M6", 154.626, 136.977], ["M6", 154.626, 142.377], ["M6", 154.626, 147.777], ["M6", 154.626, 153.177], ["M6", 154.626, 158.577], ["M6", 154.626, 163.977], ["M6", 154.626, 169.377], ["M6", 154.626, 174.777], ["M6", 154.626, 180.177], ["M6", 154.626, 185.577], ["M6", 154.626, 190.977], ["M6", 154.626, 196.377], ["M6", 154.626, 201.777], ["M6", 154.626, 207.177], ["M6", 154.626, 212.577], ["M6", 154.626, 217.977], ["M6", 154.626, 223.377]]
sources.VSS = [["M6", 2.786, 1.593], ["M6", 2.786, 6.993], ["M6", 2.786, 12.393], ["M6", 2.786, 17.793], ["M6", 2.786, 23.193], ["M6", 2.786, 28.593], ["M6", 2.786, 33.993], ["M6", 2.786, 39.393], ["M6", 2.786, 44.793], ["M6", 2.786, 50.193], ["M6", 2.786, 55.593], ["M6", 2.786, 60.993], ["M6", 2.786, 66.393], ["M6", 2.786, 71.793], ["M6", 2.786, 77.193], ["M6", 2.786, 82.593], ["M6", 2.786, 87.993], ["M6", 2.786, 93.393], ["M6", 2.786, 98.793], ["M6", 2.786, 104.193], ["M6", 2.786, 109.593], ["M6", 2.786, 114.993], ["M6", 2.786, 120.393], ["M6", 2.786, 125.793], ["M6", 2.786, 131.193], ["M6", 2.786, 136.593], ["M6", 2.786, 141.993], ["M6", 2.786, 147.393], ["M6", 2.786, 152.793], ["M6", 2.786, 158.193], ["M6", 2.786, 163.593], ["M6", 2.786, 168.993], ["M6", 2.786, 174.393], ["M6", 2.786, 179.793], ["M6", 2.786, 185.193], ["M6", 2.786, 190.593], ["M6", 2.786, 195.993], ["M6", 2.786, 201.393], ["M6", 2.786, 206.793], ["M6", 2.786, 212.193], ["M6", 2.786, 217.593], ["M6", 2.786, 222.993], ["M6", 2.786, 228.393], ["M6", 13.586, 1.593], ["M6", 13.586, 6.993], ["M6", 13.586, 12.393], ["M6", 13.586, 17.793], ["M6", 13.586, 23.193], ["M6", 13.586, 28.593], ["M6", 13.586, 33.993], ["M6", 13.586, 39.393], ["M6", 13.586, 44.793], ["M6", 13.586, 50.193], ["M6", 13.586, 55.593], ["M6", 13.586, 60.993], ["M6", 13.586, 66.393], ["M6", 13.586, 71.793], ["M6", 13.586, 77.193], ["M6", 13.586, 82.593], ["M6", 13.586, 87.993], ["M6", 13.586, 93.393], ["M6", 13.586, 98.793], ["M6", 13.586, 104.193], ["M6", 13.586, 109.593], ["M6", 13.586, 114.993], ["M6", 13.586, 120.393], ["M6", 13.586, 125.793], ["M6", 13.586, 131.193], ["M6", 13.586, 136.593], ["M6", 13.586, 141.993], ["M6", 13.586, 147.393], ["M6", 13.586, 152.793], ["M6", 13.586, 158.193], ["M6", 13.586, 163.593], ["M6", 13.586, 168.993], ["M6", 13.586, 174.393], ["M6", 13.586, 179.793], ["M6", 13.586, 185.193], ["M6", 13.586, 190.593], ["M6", 13.586, 195.993], ["M6", 13.586, 201.393], ["M6", 13.586, 206.793], ["M6", 13.586, 212.193], ["M6", 13.586, 217.593], ["M6", 13.586, 222.993], ["M6", 13.586, 228.393], ["M6", 24.386, 1.593], ["M6", 24.386, 6.993], ["M6", 24.386, 12.393], ["M6", 24.386, 17.793], ["M6", 24.386, 23.193], ["M6", 24.386, 28.593], ["M6", 24.386, 33.993], ["M6", 24.386, 39.393], ["M6", 24.386, 44.793], ["M6", 24.386, 50.193], ["M6", 24.386, 55.593], ["M6", 24.386, 60.993], ["M6", 24.386, 66.393], ["M6", 24.386, 71.793], ["M6", 24.386, 77.193], ["M6", 24.386, 82.593], ["M6", 24.386, 87.993], ["M6", 24.386, 93.393], ["M6", 24.386, 98.793], ["M6", 24.386, 104.193], ["M6", 24.386, 109.593], ["M6", 24.386, 114.993], ["M6", 24.386, 120.393], ["M6", 24.386, 125.793], ["M6", 24.386, 131.193], ["M6", 24.386, 136.593], ["M6", 24.386, 141.993], ["M6", 24.386, 147.393], ["M6", 24.386, 152.793], ["M6", 24.386, 158.193], ["M6", 24.386, 163.593], ["M6", 24.386, 168.993], ["M6", 24.386, 174.393], ["M6", 24.386, 179.793], ["M6", 24.386, 185.193], ["M6", 24.386, 190.593], ["M6", 24.386, 195.993], ["M6", 24.386, 201.393], ["M6", 24.386, 206.793], ["M6", 24.386, 212.193], ["M6", 24.386, 217.593], ["M6", 24.386, 222.993], ["M6", 24.386, 228.393], ["M6", 35.186, 1.593], ["M6", 35.186, 6.993], ["M6", 35.186, 12.393], ["M6", 35.186, 17.793], ["M6", 35.186, 23.193], ["M6", 35.186, 28.593], ["M6", 35.186, 33.993], ["M6", 35.186, 39.393], ["M6", 35.186, 44.793], ["M6", 35.186, 50.193], ["M6", 35.186, 55.593], ["M6", 35.186, 60.993], ["M6", 35.186, 66.393], ["M6", 35.186, 71.793], ["M6", 35.186, 77.193], ["M6", 35.186, 82.593], ["M6", 35.186, 87.993], ["M6", 35.186, 93.393], ["M6", 35.186, 98.793], ["M6", 35.186, 104.193], ["M6", 35.186, 109.593], ["M6", 35.186, 114.993], ["M6", 35.186, 120.393], ["M6", 35.186, 125.793], ["M6", 35.186, 131.193], ["M6", 35.186, 136.593], ["M6", 35.186, 141.993], ["M6", 35.186, 147.393], ["M6", 35.186, 152.793], ["M6", 35.186, 158.193], ["M6", 35.186, 163.593], ["M6", 35.186, 168.993], ["M6", 35.186, 174.393], ["M6", 35.186, 179.793], ["M6", 35.186, 185.193], ["M6", 35.186, 190.593], ["M6", 35.186, 195.993], ["M6", 35.186, 201.393], ["M6", 35.186, 206.793], ["M6", 35.186, 212.193], ["M6", 35.186, 217.593], ["M6", 35.186, 222.993], ["M6", 35.186, 228.393], ["M6", 45.986, 1.593], ["M6", 45.986, 6.993], ["M6", 45.986, 12.393], ["M6", 45.986, 17.793], ["M6", 45.986, 23.193], ["M6", 45.986, 28.593], ["M6", 45.986, 33.993], ["M6", 45.986, 39.393], ["M6", 45.986, 44.793], ["M6", 45.986, 50.193], ["M6", 45.986, 55.593], ["M6", 45.986, 60.993], ["M6", 45.986, 66.393], ["M6", 45.986, 71.793], ["M6", 45.986, 77.193], ["M6", 45.986, 82.593], ["M6", 45.986, 87.993], ["M6", 45.986, 93.393], ["M6", 45.986, 98.793], ["M6", 45.986, 104.193], ["M6", 45.986, 109.593], ["M6", 45.986, 114.993], ["M6", 45.986, 120.393], ["M6", 45.986, 125.793], ["M6", 45.986, 131.193], ["M6", 45.986, 136.593], ["M6", 45.986, 141.993], ["M6", 45.986, 147.393], ["M6", 45.986, 152.793], ["M6", 45.986, 158.193], ["M6", 45.986, 163.593], ["M6", 45.986, 168.993], ["M6", 45.986, 174.393], ["M6", 45.986, 179.793], ["M6", 45.986, 185.193], ["M6", 45.986, 190.593], ["M6", 45.986, 195.993], ["M6", 45.986, 201.393], ["M6", 45.986, 206.793], ["M6", 45.986, 212.193], ["M6", 45.986, 217.593], ["M6", 45.986, 222.993], ["M6", 45.986, 228.393], ["M6", 56.786, 1.593], ["M6", 56.786, 6.993], ["M6", 56.786, 12.393], ["M6", 56.786, 17.793], ["M6", 56.786, 23.193], ["M6", 56.786, 28.593], ["M6", 56.786, 33.993], ["M6", 56.786, 39.393], ["M6", 56.786, 44.793], ["M6", 56.786, 50.193], ["M6", 56.786, 55.593], ["M6", 56.786, 60.993], ["M6", 56.786, 66.393], ["M6", 56.786, 71.793], ["M6", 56.786, 77.193], ["M6", 56.786, 82.593], ["M6", 56.786, 87.993], ["M6", 56.786, 93.393], ["M6", 56.786, 98.793], ["M6", 56.786, 104.193], ["M6", 56.786, 109.593], ["M6", 56.786, 114.993], ["M6", 56.786, 120.393], ["M6", 56.786, 125.793], ["M6", 56.786, 131.193], ["M6", 56.786, 136.593], ["M6", 56.786, 141.993], ["M6", 56.786, 147.393], ["M6", 56.786, 152.793], ["M6", 56.786, 158.193], ["M6", 56.786, 163.593], ["M6", 56.786, 168.993], ["M6", 56.786, 174.393], ["M6", 56.786, 179.793], ["M6", 56.786, 185.193], ["M6", 56.786, 190.593], ["M6", 56.786, 195.993], ["M6", 56.786, 201.393], ["M6", 56.786, 206.793], ["M6", 56.786, 212.193], ["M6", 56.786, 217.593], ["M6", 56.786, 222.993], ["M6", 56.786, 228.393], ["M6", 67.586, 1.593], ["M6", 67.586, 6.993], ["M6", 67.586, 12.393], ["M6", 67.586, 17.793], ["M6", 67.586, 23.193], ["M6", 67.586, 28.593], ["M6", 67.586, 33.993], ["M6", 67.586, 39.393], ["M6", 67.586, 44.793], ["M6", 67.586, 50.193], ["M6", 67.586, 55.593], ["M6", 67.586, 60.993], ["M6", 67.586, 66.393], ["M6", 67.586, 71.793], ["M6", 67.586, 77.193], ["M6", 67.586, 82.593], ["M6", 67.586, 87.993], ["M6", 67.586, 93.393], ["M6", 67.586, 98.793], ["M6", 67.586, 104.193], ["M6", 67.586, 109.593], ["M6", 67.586, 114.993], ["M6", 67.586, 120.393], ["M6", 67.586, 125.793], ["M6", 67.586, 131.193], ["M6", 67.586, 136.593], ["M6", 67.586, 141.993], ["M6", 67.586, 147.393], ["M6", 67.586, 152.793], ["M6", 67.586, 158.193], ["M6", 67.586, 163.593], ["M6", 67.586, 168.993], ["M6", 67.586, 174.393], ["M6", 67.586, 179.793], ["M6", 67.586, 185.193], ["M6", 67.586, 190.593], ["M6", 67.586, 195.993], ["M6", 67.586, 201.393], ["M6", 67.586, 206.793], ["M6", 67.586, 212.193], ["M6", 67.586, 217.593], ["M6", 67.586, 222.993], ["M6", 67.586, 228.393], ["M6", 78.386, 1.593], ["M6", 78.386, 6.993], ["M6", 78.386, 12.393], ["M6", 78.386, 17.793], ["M6", 78.386, 23.193], ["M6", 78.386, 28.593], ["M6", 78.386, 33.993], ["M6", 78.386, 39.393], ["M6", 78.386, 44.793], ["M6", 78.386, 50.193], ["M6", 78.386, 55.593], ["M6", 78.386, 60.993], ["M6", 78.386, 66.393], ["M6", 78.386, 71.793], ["M6", 78.386, 77.193], ["M6", 78.386, 82.593], ["M6", 78.386, 87.993], ["M6", 78.386, 93.393], ["M6", 78.386, 98.793], ["M6", 78.386, 104.193], ["M6", 78.386, 109.593], ["M6", 78.386, 114.993], ["M6", 78.386, 120.393], ["M6", 78.386, 125.793], ["M6", 78.386, 131.193], ["M6", 78.386, 136.593], ["M6", 78.386, 141.993], ["M6", 78.386, 147.393], ["M6", 78.386, 152.793], ["M6", 78.386, 158.193], ["M6", 78.386, 163.593], ["M6", 78.386, 168.993], ["M6", 78.386, 174.393], ["M6", 78.386, 179.793], ["M6", 78.386, 185.193], ["M6", 78.386, 190.593], ["M6", 78.386, 195.993], ["M6", 78.386, 201.393], ["M6", 78.386, 206.793], ["M6", 78.386, 212.193], ["M6", 78.386, 217.593], ["M6", 78.386, 222.993], ["M6", 78.386, 228.393], ["M6", 89.186, 1.593], ["M6", 89.186, 6.993], ["M6", 89.186, 12.393], ["M6", 89.186, 17.793], ["M6", 89.186, 23.193], ["M6", 89.186, 28.593], ["M6", 89.186, 33.993], ["M6", 89.186, 39.393], ["M6", 89.186, 44.793], ["M6", 89.186, 50.193], ["M6", 89.186, 55.593], ["M6", 89.186, 60.993], ["M6", 89.186, 66.393], ["M6", 89.186, 71.793], ["M6", 89.186, 77.193], ["M6", 89.186, 82.593], ["M6", 89.186, 87.993], ["M6", 89.186, 93.393], ["M6", 89.186, 98.793], ["M6", 89.186, 104.193], ["M6", 89.186, 109.593], ["M6", 89.186, 114.993], ["M6", 89.186, 120.393], ["M6", 89.186, 125.793], ["M6", 89.186, 131.193], ["M6", 89.186, 136.593], ["M6", 89.186, 141.993], ["M6", 89.186, 147.393], ["M6", 89.186, 152.793], ["M6", 89.186, 158.193], ["M6", 89.186, 163.593], ["M6", 89.186, 168.993], ["M6", 89.186, 174.393], ["M6", 89.186, 179.793], ["M6", 89.186, 185.193], ["M6", 89.186, 190.593], ["M6", 89.186, 195.993], ["M6", 89.186, 201.393], ["M6", 89.186, 206.793], ["M6", 89.186, 212.193], ["M6", 89.186, 217.593], ["M6", 89.186, 222.993], ["M6", 89.186, 228.393], ["M6", 99.986, 1.593], ["M6", 99.986, 6.993], ["M6", 99.986, 12.393], ["M6", 99.986, 17.793], ["M6", 99.986, 23.193], ["M6", 99.986, 28.593], ["M6", 99.986, 33.993], ["M6", 99.986, 39.393], ["M6", 99.986, 44.793], ["M6", 99.986, 50.193], ["M6", 99.986, 55.593], ["M6", 99.986, 60.993], ["M6", 99.986, 66.393], ["M6", 99.986, 71.793], ["M6", 99.986, 77.193], ["M6", 99.986, 82.593], ["M6", 99.986, 87.993], ["M6", 99.986, 93.393], ["M6", 99.986, 98.793], ["M6", 99.986, 104.193], ["M6", 99.986, 109.593], ["M6", 99.986, 114.993], ["M6", 99.986, 120.393], ["M6", 99.986, 125.793], ["M6", 99.986, 131.193], ["M6", 99.986, 136.593], ["M6", 99.986, 141.993], ["M6", 99.986, 147.393], ["M6", 99.986, 152.793], ["M6", 99.986, 158.193], ["M6", 99.986, 163.593], ["M6", 99.986, 168.993], ["M6", 99.986, 174.393], ["M6", 99.986, 179.793], ["M6", 99.986, 185.193], ["M6", 99.986, 190.593], ["M6", 99.986, 195.993], ["M6", 99.986, 201.393], ["M6", 99.986, 206.793], ["M6", 99.986, 212.193], ["M6", 99.986, 217.593], ["M6", 99.986, 222.993], ["M6", 99.986, 228.393], ["M6", 110.786, 1.593], ["M6", 110.786, 6.993], ["M6", 110.786, 12.393], ["M6", 110.786, 17.793], ["M6", 110.786, 23.193], ["M6", 110.786, 28.593], ["M6", 110.786, 33.993], ["M6", 110.786, 39.393], ["M6", 110.786, 44.793], ["M6", 110.786, 50.193], ["M6", 110.786, 55.593], ["M6", 110.786, 60.993], ["M6", 110.786, 66.393], ["M6", 110.786, 71.793], ["M6", 110.786, 77.193], ["M6", 110.786, 82.593], ["M6", 110.786, 87.993], ["M6", 110.786, 93.393], ["M6", 110.786, 98.793], ["M6", 110.786, 104.193], ["M6", 110.786, 109.593], ["M6", 110.786, 114.993], ["M6", 110.786, 120.393], ["M6", 110.786, 125.793], ["M6", 110.786, 131.193], ["M6", 110.786, 136.593], ["M6", 110.786, 141.993], ["M6", 110.786, 147.393], ["M6", 110.786, 152.793], ["M6", 110.786, 158.193], ["M6", 110.786, 163.593], ["M6", 110.786, 168.993], ["M6", 110.786, 174.393], ["M6", 110.786, 179.793], ["M6", 110.786, 185.193], ["M6", 110.786, 190.593], ["M6", 110.786, 195.993], ["M6", 110.786, 201.393], ["M6", 110.786, 206.793], ["M6", 110.786, 212.193], ["M6", 110.786, 217.593], ["M6", 110.786, 222.993], ["M6", 110.786, 228.393], ["M6", 121.586, 1.593], ["M6", 121.586, 6.993], ["M6", 121.586, 12.393], ["M6", 121.586, 17.793], ["M6", 121.586, 23.193], ["M6", 121.586, 28.593], ["M6", 121.586, 33.993], ["M6", 121.586, 39.393], ["M6", 121.586, 44.793], ["M6", 121.586, 50.193], ["M6", 121.586, 55.593], ["M6", 121.586, 60.993], ["M6", 121.586, 66.393], ["M6", 121.586, 71.793], ["M6", 121.586, 77.193], ["M6", 121.586, 82.593], ["M6", 121.586, 87.993], ["M6", 121.586, 93.393], ["M6", 121.586, 98.793], ["M6", 121.586, 104.193], ["M6", 121.586, 109.593], ["M6", 121.586, 114.993], ["M6", 121.586, 120.393], ["M6", 121.586, 125.793], ["M6", 121.586, 131.193], ["M6", 121.586, 136.593], ["M6", 121.586, 141.993], ["M6", 121.586, 147.393], ["M6", 121.586, 152.793], ["M6", 121.586, 158.193], ["M6", 121.586, 163.593], ["M6", 121.586, 168.993], ["M6", 121.586, 174.393], ["M6", 121.586, 179.793], ["M6", 121.586, 185.193], ["M6", 121.586, 190.593], ["M6", 121.586, 195.993], ["M6", 121.586, 201.393], ["M6", 121.586, 206.793], ["M6", 121.586, 212.193], ["M6", 121.586, 217.593], ["M6", 121.586, 222.993], ["M6", 121.586, 228.393], ["M6", 132.386, 1.593], ["M6", 132.386, 6.993], ["M6", 132.386, 12.393], ["M6", 132.386, 17.793], ["M6", 132.386, 23.193], ["M6", 132.386, 28.593], ["M6", 132.386, 33.993], ["M6", 132.386, 39.393], ["M6", 132.386, 44.793], ["M6", 132.386, 50.193], ["M6", 132.386, 55.593], ["M6", 132.386, 60.993], ["M6", 132.386, 66.393], ["M6", 132.386, 71.793], ["M6", 132.386, 77.193], ["M6", 132.386, 82.593], ["M6", 132.386, 87.993], ["M6", 132.386, 93.393], ["M6", 132.386, 98.793], ["M6", 132.386, 104.193], ["M6", 132.386, 109.593], ["M6", 132.386, 114.993], ["M6", 132.386, 120.393], ["M6", 132.386, 125.793], ["M6", 132.386, 131.193], ["M6", 132.386, 136.593], ["M6", 132.386, 141.993], ["M6", 132.386, 147.393], ["M6", 132.386, 152.793], ["M6", 132.386, 158.193], ["M6", 132.386, 163.593], ["M6", 132.386, 168.993], ["M6", 132.386, 174.393], ["M6", 132.386, 179.793], ["M6", 132.386, 185.193], ["M6", 132.386, 190.593], ["M6", 132.386, 195.993], ["M6", 132.386, 201.393], ["M6", 132.386, 206.793], ["M6", 132.386, 212.193], ["M6", 132.386, 217.593], ["M6", 132.386, 222.993], ["M6", 132.386, 228.393], ["M6", 143.186, 1.593], ["M6", 143.186, 6.993], ["M6", 143.186, 12.393], ["M6", 143.186, 17.793], ["M6", 143.186, 23.193], ["M6", 143.186, 28.593], ["M6", 143.186, 33.993], ["M6", 143.186, 39.393], ["M6", 143.186, 44.793], ["M6", 143.186, 50.193], ["M6", 143.186, 55.593], ["M6", 143.186, 60.993], ["M6", 143.186, 66.393], ["M6", 143.186, 71.793], ["M6", 143.186, 77.193], ["M6", 143.186, 82.593], ["M6", 143.186, 87.993], ["M6", 143.186, 93.393], ["M6", 143.186, 98.793], ["M6", 143.186, 104.193], ["M6", 143.186, 109.593], ["M6", 143.186, 114.993], ["M6", 143.186, 120.393], ["M6", 143.186, 125.793], ["M6", 143.186, 131.193], ["M6", 143.186, 136.593], ["M6", 143.186, 141.993], ["M6", 143.186, 147.393], ["M6", 143.186, 152.793], ["M6", 143.186, 158.193], ["M6", 143.186, 163.593], ["M6", 143.186, 168.993], ["M6", 143.186, 174.393], ["M6", 143.186, 179.793], ["M6", 143.186, 185.193], ["M6", 143.186, 190.593], ["M6", 143.186, 195.993], ["M6", 143.186, 201.393], ["M6", 143.186, 206.793], ["M6", 143.186, 212.193], ["M6", 143.186, 217.593], ["M6", 143.186, 222.993], ["M6", 143.186, 228.393], ["M6", 153.986, 1.593], ["M6", 153.986, 6.993], ["M6", 153.986, 12.393], ["M6", 153.986, 17.793], ["M6", 153.986, 23.193], ["M6", 153.986, 28.593], ["M6", 153.986, 33.993], ["M6", 153.986, 39.393], ["M6", 153.986, 44.793], ["M6", 153.986, 50.193], ["M6", 153.986, 55.593], ["M6", 153.986, 60.993], ["M6", 153.986, 66.393], ["M6", 153.986, 71.793], ["M6", 153.986, 77.193], ["M6", 153.986, 82.593], ["M6", 153.986, 87.993], ["M6", 153.986, 93.393], ["M6", 153.986, 98.793], ["M6", 153.986, 104.193], ["M6", 153.986, 109.593], ["M6", 153.986, 114.993], ["M6", 153.986, 120.393], ["M6", 153.986, 125.793], ["M6", 153.986, 131.193], ["M6", 153.986, 136.593], ["M6", 153.986, 141.993], ["M6", 153.986, 147.393], ["M6", 153.986, 152.793], ["M6", 153.986, 158.193], ["M6", 153.986, 163.593], ["M6", 153.986, 168.993], ["M6", 153.986, 174.393], ["M6", 153.986, 179.793], ["M6", 153.986, 185.193], ["M6", 153.986, 190.593], ["M6", 153.986, 195.993], ["M6", 153.986, 201.393], ["M6", 153.986, 206.793], ["M6", 153.986, 212.193], ["M6", 153.986, 217.593], ["M6", 153.986, 222.993], ["M6", 153.986, 228.393]]

# ENGINE_CTRL reaches every engine whole; the base revision reads bits 1:0
[[allow]]
what = "unread_input"
names = ["ctrl_word[*]"]
reason = "ENGINE_CTRL bits 31:2 are reserved: the whole word reaches the engine's pins so that a later revision can give a reserved bit a function without touching the top, and the base engine reads bits 1:0 only"
