# lzms_engine: settings shared by the base and its revisions, which each
# configuration includes with the locked limits, and the speed grades too;
# the modes stand apart (signoff/lzms_engine.modes.toml), since a grade's modes
# set its core period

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
# u_engine0's place in the top. Written by 'make power-sources'
# (scripts/power_sources.py).
[power]
sources.VDD = [["M6", 3.48, 1.977], ["M6", 3.48, 7.377], ["M6", 3.48, 12.777], ["M6", 3.48, 18.177], ["M6", 3.48, 23.577], ["M6", 3.48, 28.977], ["M6", 3.48, 34.377], ["M6", 3.48, 39.777], ["M6", 3.48, 45.177], ["M6", 3.48, 50.577], ["M6", 3.48, 55.977], ["M6", 3.48, 61.377], ["M6", 3.48, 66.777], ["M6", 3.48, 72.177], ["M6", 3.48, 77.577], ["M6", 3.48, 82.977], ["M6", 3.48, 88.377], ["M6", 3.48, 93.777], ["M6", 3.48, 99.177], ["M6", 3.48, 104.577], ["M6", 3.48, 109.977], ["M6", 3.48, 115.377], ["M6", 3.48, 120.777], ["M6", 3.48, 126.177], ["M6", 3.48, 131.577], ["M6", 3.48, 136.977], ["M6", 3.48, 142.377], ["M6", 3.48, 147.777], ["M6", 3.48, 153.177], ["M6", 3.48, 158.577], ["M6", 3.48, 163.977], ["M6", 3.48, 169.377], ["M6", 3.48, 174.777], ["M6", 3.48, 180.177], ["M6", 3.48, 185.577], ["M6", 3.48, 190.977], ["M6", 3.48, 196.377], ["M6", 3.48, 201.777], ["M6", 3.48, 207.177], ["M6", 3.48, 212.577], ["M6", 3.48, 217.977], ["M6", 3.48, 223.377], ["M6", 14.28, 1.977], ["M6", 14.28, 7.377], ["M6", 14.28, 12.777], ["M6", 14.28, 18.177], ["M6", 14.28, 23.577], ["M6", 14.28, 28.977], ["M6", 14.28, 34.377], ["M6", 14.28, 39.777], ["M6", 14.28, 45.177], ["M6", 14.28, 50.577], ["M6", 14.28, 55.977], ["M6", 14.28, 61.377], ["M6", 14.28, 66.777], ["M6", 14.28, 72.177], ["M6", 14.28, 77.577], ["M6", 14.28, 82.977], ["M6", 14.28, 88.377], ["M6", 14.28, 93.777], ["M6", 14.28, 99.177], ["M6", 14.28, 104.577], ["M6", 14.28, 109.977], ["M6", 14.28, 115.377], ["M6", 14.28, 120.777], ["M6", 14.28, 126.177], ["M6", 14.28, 131.577], ["M6", 14.28, 136.977], ["M6", 14.28, 142.377], ["M6", 14.28, 147.777], ["M6", 14.28, 153.177], ["M6", 14.28, 158.577], ["M6", 14.28, 163.977], ["M6", 14.28, 169.377], ["M6", 14.28, 174.777], ["M6", 14.28, 180.177], ["M6", 14.28, 185.577], ["M6", 14.28, 190.977], ["M6", 14.28, 196.377], ["M6", 14.28, 201.777], ["M6", 14.28, 207.177], ["M6", 14.28, 212.577], ["M6", 14.28, 217.977], ["M6", 14.28, 223.377], ["M6", 25.08, 1.977], ["M6", 25.08, 7.377], ["M6", 25.08, 12.777], ["M6", 25.08, 18.177], ["M6", 25.08, 23.577], ["M6", 25.08, 28.977], ["M6", 25.08, 34.377], ["M6", 25.08, 39.777], ["M6", 25.08, 45.177], ["M6", 25.08, 50.577], ["M6", 25.08, 55.977], ["M6", 25.08, 61.377], ["M6", 25.08, 66.777], ["M6", 25.08, 72.177], ["M6", 25.08, 77.577], ["M6", 25.08, 82.977], ["M6", 25.08, 88.377], ["M6", 25.08, 93.777], ["M6", 25.08, 99.177], ["M6", 25.08, 104.577], ["M6", 25.08, 109.977], ["M6", 25.08, 115.377], ["M6", 25.08, 120.777], ["M6", 25.08, 126.177], ["M6", 25.08, 131.577], ["M6", 25.08, 136.977], ["M6", 25.08, 142.377], ["M6", 25.08, 147.777], ["M6", 25.08, 153.177], ["M6", 25.08, 158.577], ["M6", 25.08, 163.977], ["M6", 25.08, 169.377], ["M6", 25.08, 174.777], ["M6", 25.08, 180.177], ["M6", 25.08, 185.577], ["M6", 25.08, 190.977], ["M6", 25.08, 196.377], ["M6", 25.08, 201.777], ["M6", 25.08, 207.177], ["M6", 25.08, 212.577], ["M6", 25.08, 217.977], ["M6", 25.08, 223.377], ["M6", 35.88, 1.977], ["M6", 35.88, 7.377], ["M6", 35.88, 12.777], ["M6", 35.88, 18.177], ["M6", 35.88, 23.577], ["M6", 35.88, 28.977], ["M6", 35.88, 34.377], ["M6", 35.88, 39.777], ["M6", 35.88, 45.177], ["M6", 35.88, 50.577], ["M6", 35.88, 55.977], ["M6", 35.88, 61.377], ["M6", 35.88, 66.777], ["M6", 35.88, 72.177], ["M6", 35.88, 77.577], ["M6", 35.88, 82.977], ["M6", 35.88, 88.377], ["M6", 35.88, 93.777], ["M6", 35.88, 99.177], ["M6", 35.88, 104.577], ["M6", 35.88, 109.977], ["M6", 35.88, 115.377], ["M6", 35.88, 120.777], ["M6", 35.88, 126.177], ["M6", 35.88, 131.577], ["M6", 35.88, 136.977], ["M6", 35.88, 142.377], ["M6", 35.88, 147.777], ["M6", 35.88, 153.177], ["M6", 35.88, 158.577], ["M6", 35.88, 163.977], ["M6", 35.88, 169.377], ["M6", 35.88, 174.777], ["M6", 35.88, 180.177], ["M6", 35.88, 185.577], ["M6", 35.88, 190.977], ["M6", 35.88, 196.377], ["M6", 35.88, 201.777], ["M6", 35.88, 207.177], ["M6", 35.88, 212.577], ["M6", 35.88, 217.977], ["M6", 35.88, 223.377], ["M6", 46.68, 1.977], ["M6", 46.68, 7.377], ["M6", 46.68, 12.777], ["M6", 46.68, 18.177], ["M6", 46.68, 23.577], ["M6", 46.68, 28.977], ["M6", 46.68, 34.377], ["M6", 46.68, 39.777], ["M6", 46.68, 45.177], ["M6", 46.68, 50.577], ["M6", 46.68, 55.977], ["M6", 46.68, 61.377], ["M6", 46.68, 66.777], ["M6", 46.68, 72.177], ["M6", 46.68, 77.577], ["M6", 46.68, 82.977], ["M6", 46.68, 88.377], ["M6", 46.68, 93.777], ["M6", 46.68, 99.177], ["M6", 46.68, 104.577], ["M6", 46.68, 109.977], ["M6", 46.68, 115.377], ["M6", 46.68, 120.777], ["M6", 46.68, 126.177], ["M6", 46.68, 131.577], ["M6", 46.68, 136.977], ["M6", 46.68, 142.377], ["M6", 46.68, 147.777], ["M6", 46.68, 153.177], ["M6", 46.68, 158.577], ["M6", 46.68, 163.977], ["M6", 46.68, 169.377], ["M6", 46.68, 174.777], ["M6", 46.68, 180.177], ["M6", 46.68, 185.577], ["M6", 46.68, 190.977], ["M6", 46.68, 196.377], ["M6", 46.68, 201.777], ["M6", 46.68, 207.177], ["M6", 46.68, 212.577], ["M6", 46.68, 217.977], ["M6", 46.68, 223.377], ["M6", 57.48, 1.977], ["M6", 57.48, 7.377], ["M6", 57.48, 12.777], ["M6", 57.48, 18.177], ["M6", 57.48, 23.577], ["M6", 57.48, 28.977], ["M6", 57.48, 34.377], ["M6", 57.48, 39.777], ["M6", 57.48, 45.177], ["M6", 57.48, 50.577], ["M6", 57.48, 55.977], ["M6", 57.48, 61.377], ["M6", 57.48, 66.777], ["M6", 57.48, 72.177], ["M6", 57.48, 77.577], ["M6", 57.48, 82.977], ["M6", 57.48, 88.377], ["M6", 57.48, 93.777], ["M6", 57.48, 99.177], ["M6", 57.48, 104.577], ["M6", 57.48, 109.977], ["M6", 57.48, 115.377], ["M6", 57.48, 120.777], ["M6", 57.48, 126.177], ["M6", 57.48, 131.577], ["M6", 57.48, 136.977], ["M6", 57.48, 142.377], ["M6", 57.48, 147.777], ["M6", 57.48, 153.177], ["M6", 57.48, 158.577], ["M6", 57.48, 163.977], ["M6", 57.48, 169.377], ["M6", 57.48, 174.777], ["M6", 57.48, 180.177], ["M6", 57.48, 185.577], ["M6", 57.48, 190.977], ["M6", 57.48, 196.377], ["M6", 57.48, 201.777], ["M6", 57.48, 207.177], ["M6", 57.48, 212.577], ["M6", 57.48, 217.977], ["M6", 57.48, 223.377], ["M6", 68.28, 1.977], ["M6", 68.28, 7.377], ["M6", 68.28, 12.777], ["M6", 68.28, 18.177], ["M6", 68.28, 23.577], ["M6", 68.28, 28.977], ["M6", 68.28, 34.377], ["M6", 68.28, 39.777], ["M6", 68.28, 45.177], ["M6", 68.28, 50.577], ["M6", 68.28, 55.977], ["M6", 68.28, 61.377], ["M6", 68.28, 66.777], ["M6", 68.28, 72.177], ["M6", 68.28, 77.577], ["M6", 68.28, 82.977], ["M6", 68.28, 88.377], ["M6", 68.28, 93.777], ["M6", 68.28, 99.177], ["M6", 68.28, 104.577], ["M6", 68.28, 109.977], ["M6", 68.28, 115.377], ["M6", 68.28, 120.777], ["M6", 68.28, 126.177], ["M6", 68.28, 131.577], ["M6", 68.28, 136.977], ["M6", 68.28, 142.377], ["M6", 68.28, 147.777], ["M6", 68.28, 153.177], ["M6", 68.28, 158.577], ["M6", 68.28, 163.977], ["M6", 68.28, 169.377], ["M6", 68.28, 174.777], ["M6", 68.28, 180.177], ["M6", 68.28, 185.577], ["M6", 68.28, 190.977], ["M6", 68.28, 196.377], ["M6", 68.28, 201.777], ["M6", 68.28, 207.177], ["M6", 68.28, 212.577], ["M6", 68.28, 217.977], ["M6", 68.28, 223.377], ["M6", 79.08, 1.977], ["M6", 79.08, 7.377], ["M6", 79.08, 12.777], ["M6", 79.08, 18.177], ["M6", 79.08, 23.577], ["M6", 79.08, 28.977], ["M6", 79.08, 34.377], ["M6", 79.08, 39.777], ["M6", 79.08, 45.177], ["M6", 79.08, 50.577], ["M6", 79.08, 55.977], ["M6", 79.08, 61.377], ["M6", 79.08, 66.777], ["M6", 79.08, 72.177], ["M6", 79.08, 77.577], ["M6", 79.08, 82.977], ["M6", 79.08, 88.377], ["M6", 79.08, 93.777], ["M6", 79.08, 99.177], ["M6", 79.08, 104.577], ["M6", 79.08, 109.977], ["M6", 79.08, 115.377], ["M6", 79.08, 120.777], ["M6", 79.08, 126.177], ["M6", 79.08, 131.577], ["M6", 79.08, 136.977], ["M6", 79.08, 142.377], ["M6", 79.08, 147.777], ["M6", 79.08, 153.177], ["M6", 79.08, 158.577], ["M6", 79.08, 163.977], ["M6", 79.08, 169.377], ["M6", 79.08, 174.777], ["M6", 79.08, 180.177], ["M6", 79.08, 185.577], ["M6", 79.08, 190.977], ["M6", 79.08, 196.377], ["M6", 79.08, 201.777], ["M6", 79.08, 207.177], ["M6", 79.08, 212.577], ["M6", 79.08, 217.977], ["M6", 79.08, 223.377], ["M6", 89.88, 1.977], ["M6", 89.88, 7.377], ["M6", 89.88, 12.777], ["M6", 89.88, 18.177], ["M6", 89.88, 23.577], ["M6", 89.88, 28.977], ["M6", 89.88, 34.377], ["M6", 89.88, 39.777], ["M6", 89.88, 45.177], ["M6", 89.88, 50.577], ["M6", 89.88, 55.977], ["M6", 89.88, 61.377], ["M6", 89.88, 66.777], ["M6", 89.88, 72.177], ["M6", 89.88, 77.577], ["M6", 89.88, 82.977], ["M6", 89.88, 88.377], ["M6", 89.88, 93.777], ["M6", 89.88, 99.177], ["M6", 89.88, 104.577], ["M6", 89.88, 109.977], ["M6", 89.88, 115.377], ["M6", 89.88, 120.777], ["M6", 89.88, 126.177], ["M6", 89.88, 131.577], ["M6", 89.88, 136.977], ["M6", 89.88, 142.377], ["M6", 89.88, 147.777], ["M6", 89.88, 153.177], ["M6", 89.88, 158.577], ["M6", 89.88, 163.977], ["M6", 89.88, 169.377], ["M6", 89.88, 174.777], ["M6", 89.88, 180.177], ["M6", 89.88, 185.577], ["M6", 89.88, 190.977], ["M6", 89.88, 196.377], ["M6", 89.88, 201.777], ["M6", 89.88, 207.177], ["M6", 89.88, 212.577], ["M6", 89.88, 217.977], ["M6", 89.88, 223.377], ["M6", 100.68, 1.977], ["M6", 100.68, 7.377], ["M6", 100.68, 12.777], ["M6", 100.68, 18.177], ["M6", 100.68, 23.577], ["M6", 100.68, 28.977], ["M6", 100.68, 34.377], ["M6", 100.68, 39.777], ["M6", 100.68, 45.177], ["M6", 100.68, 50.577], ["M6", 100.68, 55.977], ["M6", 100.68, 61.377], ["M6", 100.68, 66.777], ["M6", 100.68, 72.177], ["M6", 100.68, 77.577], ["M6", 100.68, 82.977], ["M6", 100.68, 88.377], ["M6", 100.68, 93.777], ["M6", 100.68, 99.177], ["M6", 100.68, 104.577], ["M6", 100.68, 109.977], ["M6", 100.68, 115.377], ["M6", 100.68, 120.777], ["M6", 100.68, 126.177], ["M6", 100.68, 131.577], ["M6", 100.68, 136.977], ["M6", 100.68, 142.377], ["M6", 100.68, 147.777], ["M6", 100.68, 153.177], ["M6", 100.68, 158.577], ["M6", 100.68, 163.977], ["M6", 100.68, 169.377], ["M6", 100.68, 174.777], ["M6", 100.68, 180.177], ["M6", 100.68, 185.577], ["M6", 100.68, 190.977], ["M6", 100.68, 196.377], ["M6", 100.68, 201.777], ["M6", 100.68, 207.177], ["M6", 100.68, 212.577], ["M6", 100.68, 217.977], ["M6", 100.68, 223.377], ["M6", 111.48, 1.977], ["M6", 111.48, 7.377], ["M6", 111.48, 12.777], ["M6", 111.48, 18.177], ["M6", 111.48, 23.577], ["M6", 111.48, 28.977], ["M6", 111.48, 34.377], ["M6", 111.48, 39.777], ["M6", 111.48, 45.177], ["M6", 111.48, 50.577], ["M6", 111.48, 55.977], ["M6", 111.48, 61.377], ["M6", 111.48, 66.777], ["M6", 111.48, 72.177], ["M6", 111.48, 77.577], ["M6", 111.48, 82.977], ["M6", 111.48, 88.377], ["M6", 111.48, 93.777], ["M6", 111.48, 99.177], ["M6", 111.48, 104.577], ["M6", 111.48, 109.977], ["M6", 111.48, 115.377], ["M6", 111.48, 120.777], ["M6", 111.48, 126.177], ["M6", 111.48, 131.577], ["M6", 111.48, 136.977], ["M6", 111.48, 142.377], ["M6", 111.48, 147.777], ["M6", 111.48, 153.177], ["M6", 111.48, 158.577], ["M6", 111.48, 163.977], ["M6", 111.48, 169.377], ["M6", 111.48, 174.777], ["M6", 111.48, 180.177], ["M6", 111.48, 185.577], ["M6", 111.48, 190.977], ["M6", 111.48, 196.377], ["M6", 111.48, 201.777], ["M6", 111.48, 207.177], ["M6", 111.48, 212.577], ["M6", 111.48, 217.977], ["M6", 111.48, 223.377], ["M6", 122.28, 1.977], ["M6", 122.28, 7.377], ["M6", 122.28, 12.777], ["M6", 122.28, 18.177], ["M6", 122.28, 23.577], ["M6", 122.28, 28.977], ["M6", 122.28, 34.377], ["M6", 122.28, 39.777], ["M6", 122.28, 45.177], ["M6", 122.28, 50.577], ["M6", 122.28, 55.977], ["M6", 122.28, 61.377], ["M6", 122.28, 66.777], ["M6", 122.28, 72.177], ["M6", 122.28, 77.577], ["M6", 122.28, 82.977], ["M6", 122.28, 88.377], ["M6", 122.28, 93.777], ["M6", 122.28, 99.177], ["M6", 122.28, 104.577], ["M6", 122.28, 109.977], ["M6", 122.28, 115.377], ["M6", 122.28, 120.777], ["M6", 122.28, 126.177], ["M6", 122.28, 131.577], ["M6", 122.28, 136.977], ["M6", 122.28, 142.377], ["M6", 122.28, 147.777], ["M6", 122.28, 153.177], ["M6", 122.28, 158.577], ["M6", 122.28, 163.977], ["M6", 122.28, 169.377], ["M6", 122.28, 174.777], ["M6", 122.28, 180.177], ["M6", 122.28, 185.577], ["M6", 122.28, 190.977], ["M6", 122.28, 196.377], ["M6", 122.28, 201.777], ["M6", 122.28, 207.177], ["M6", 122.28, 212.577], ["M6", 122.28, 217.977], ["M6", 122.28, 223.377], ["M6", 133.08, 1.977], ["M6", 133.08, 7.377], ["M6", 133.08, 12.777], ["M6", 133.08, 18.177], ["M6", 133.08, 23.577], ["M6", 133.08, 28.977], ["M6", 133.08, 34.377], ["M6", 133.08, 39.777], ["M6", 133.08, 45.177], ["M6", 133.08, 50.577], ["M6", 133.08, 55.977], ["M6", 133.08, 61.377], ["M6", 133.08, 66.777], ["M6", 133.08, 72.177], ["M6", 133.08, 77.577], ["M6", 133.08, 82.977], ["M6", 133.08, 88.377], ["M6", 133.08, 93.777], ["M6", 133.08, 99.177], ["M6", 133.08, 104.577], ["M6", 133.08, 109.977], ["M6", 133.08, 115.377], ["M6", 133.08, 120.777], ["M6", 133.08, 126.177], ["M6", 133.08, 131.577], ["M6", 133.08, 136.977], ["M6", 133.08, 142.377], ["M6", 133.08, 147.777], ["M6", 133.08, 153.177], ["M6", 133.08, 158.577], ["M6", 133.08, 163.977], ["M6", 133.08, 169.377], ["M6", 133.08, 174.777], ["M6", 133.08, 180.177], ["M6", 133.08, 185.577], ["M6", 133.08, 190.977], ["M6", 133.08, 196.377], ["M6", 133.08, 201.777], ["M6", 133.08, 207.177], ["M6", 133.08, 212.577], ["M6", 133.08, 217.977], ["M6", 133.08, 223.377], ["M6", 143.88, 1.977], ["M6", 143.88, 7.377], ["M6", 143.88, 12.777], ["M6", 143.88, 18.177], ["M6", 143.88, 23.577], ["M6", 143.88, 28.977], ["M6", 143.88, 34.377], ["M6", 143.88, 39.777], ["M6", 143.88, 45.177], ["M6", 143.88, 50.577], ["M6", 143.88, 55.977], ["M6", 143.88, 61.377], ["M6", 143.88, 66.777], ["M6", 143.88, 72.177], ["M6", 143.88, 77.577], ["M6", 143.88, 82.977], ["M6", 143.88, 88.377], ["M6", 143.88, 93.777], ["M6", 143.88, 99.177], ["M6", 143.88, 104.577], ["M6", 143.88, 109.977], ["M6", 143.88, 115.377], ["M6", 143.88, 120.777], ["M6", 143.88, 126.177], ["M6", 143.88, 131.577], ["M6", 143.88, 136.977], ["M6", 143.88, 142.377], ["M6", 143.88, 147.777], ["M6", 143.88, 153.177], ["M6", 143.88, 158.577], ["M6", 143.88, 163.977], ["M6", 143.88, 169.377], ["M6", 143.88, 174.777], ["M6", 143.88, 180.177], ["M6", 143.88, 185.577], ["M6", 143.88, 190.977], ["M6", 143.88, 196.377], ["M6", 143.88, 201.777], ["M6", 143.88, 207.177], ["M6", 143.88, 212.577], ["M6", 143.88, 217.977], ["M6", 143.88, 223.377], ["M6", 154.68, 1.977], ["M6", 154.68, 7.377], ["M6", 154.68, 12.777], ["M6", 154.68, 18.177], ["M6", 154.68, 23.577], ["M6", 154.68, 28.977], ["M6", 154.68, 34.377], ["M6", 154.68, 39.777], ["M6", 154.68, 45.177], ["M6", 154.68, 50.577], ["M6", 154.68, 55.977], ["M6", 154.68, 61.377], ["M6", 154.68, 66.777], ["M6", 154.68, 72.177], ["M6", 154.68, 77.577], ["M6", 154.68, 82.977], ["M6", 154.68, 88.377], ["M6", 154.68, 93.777], ["M6", 154.68, 99.177], ["M6", 154.68, 104.577], ["M6", 154.68, 109.977], ["M6", 154.68, 115.377], ["M6", 154.68, 120.777], ["M6", 154.68, 126.177], ["M6", 154.68, 131.577], ["M6", 154.68, 136.977], ["M6", 154.68, 142.377], ["M6", 154.68, 147.777], ["M6", 154.68, 153.177], ["M6", 154.68, 158.577], ["M6", 154.68, 163.977], ["M6", 154.68, 169.377], ["M6", 154.68, 174.777], ["M6", 154.68, 180.177], ["M6", 154.68, 185.577], ["M6", 154.68, 190.977], ["M6", 154.68, 196.377], ["M6", 154.68, 201.777], ["M6", 154.68, 207.177], ["M6", 154.68, 212.577], ["M6", 154.68, 217.977], ["M6", 154.68, 223.377]]
sources.VSS = [["M6", 2.84, 1.593], ["M6", 2.84, 6.993], ["M6", 2.84, 12.393], ["M6", 2.84, 17.793], ["M6", 2.84, 23.193], ["M6", 2.84, 28.593], ["M6", 2.84, 33.993], ["M6", 2.84, 39.393], ["M6", 2.84, 44.793], ["M6", 2.84, 50.193], ["M6", 2.84, 55.593], ["M6", 2.84, 60.993], ["M6", 2.84, 66.393], ["M6", 2.84, 71.793], ["M6", 2.84, 77.193], ["M6", 2.84, 82.593], ["M6", 2.84, 87.993], ["M6", 2.84, 93.393], ["M6", 2.84, 98.793], ["M6", 2.84, 104.193], ["M6", 2.84, 109.593], ["M6", 2.84, 114.993], ["M6", 2.84, 120.393], ["M6", 2.84, 125.793], ["M6", 2.84, 131.193], ["M6", 2.84, 136.593], ["M6", 2.84, 141.993], ["M6", 2.84, 147.393], ["M6", 2.84, 152.793], ["M6", 2.84, 158.193], ["M6", 2.84, 163.593], ["M6", 2.84, 168.993], ["M6", 2.84, 174.393], ["M6", 2.84, 179.793], ["M6", 2.84, 185.193], ["M6", 2.84, 190.593], ["M6", 2.84, 195.993], ["M6", 2.84, 201.393], ["M6", 2.84, 206.793], ["M6", 2.84, 212.193], ["M6", 2.84, 217.593], ["M6", 2.84, 222.993], ["M6", 13.64, 1.593], ["M6", 13.64, 6.993], ["M6", 13.64, 12.393], ["M6", 13.64, 17.793], ["M6", 13.64, 23.193], ["M6", 13.64, 28.593], ["M6", 13.64, 33.993], ["M6", 13.64, 39.393], ["M6", 13.64, 44.793], ["M6", 13.64, 50.193], ["M6", 13.64, 55.593], ["M6", 13.64, 60.993], ["M6", 13.64, 66.393], ["M6", 13.64, 71.793], ["M6", 13.64, 77.193], ["M6", 13.64, 82.593], ["M6", 13.64, 87.993], ["M6", 13.64, 93.393], ["M6", 13.64, 98.793], ["M6", 13.64, 104.193], ["M6", 13.64, 109.593], ["M6", 13.64, 114.993], ["M6", 13.64, 120.393], ["M6", 13.64, 125.793], ["M6", 13.64, 131.193], ["M6", 13.64, 136.593], ["M6", 13.64, 141.993], ["M6", 13.64, 147.393], ["M6", 13.64, 152.793], ["M6", 13.64, 158.193], ["M6", 13.64, 163.593], ["M6", 13.64, 168.993], ["M6", 13.64, 174.393], ["M6", 13.64, 179.793], ["M6", 13.64, 185.193], ["M6", 13.64, 190.593], ["M6", 13.64, 195.993], ["M6", 13.64, 201.393], ["M6", 13.64, 206.793], ["M6", 13.64, 212.193], ["M6", 13.64, 217.593], ["M6", 13.64, 222.993], ["M6", 24.44, 1.593], ["M6", 24.44, 6.993], ["M6", 24.44, 12.393], ["M6", 24.44, 17.793], ["M6", 24.44, 23.193], ["M6", 24.44, 28.593], ["M6", 24.44, 33.993], ["M6", 24.44, 39.393], ["M6", 24.44, 44.793], ["M6", 24.44, 50.193], ["M6", 24.44, 55.593], ["M6", 24.44, 60.993], ["M6", 24.44, 66.393], ["M6", 24.44, 71.793], ["M6", 24.44, 77.193], ["M6", 24.44, 82.593], ["M6", 24.44, 87.993], ["M6", 24.44, 93.393], ["M6", 24.44, 98.793], ["M6", 24.44, 104.193], ["M6", 24.44, 109.593], ["M6", 24.44, 114.993], ["M6", 24.44, 120.393], ["M6", 24.44, 125.793], ["M6", 24.44, 131.193], ["M6", 24.44, 136.593], ["M6", 24.44, 141.993], ["M6", 24.44, 147.393], ["M6", 24.44, 152.793], ["M6", 24.44, 158.193], ["M6", 24.44, 163.593], ["M6", 24.44, 168.993], ["M6", 24.44, 174.393], ["M6", 24.44, 179.793], ["M6", 24.44, 185.193], ["M6", 24.44, 190.593], ["M6", 24.44, 195.993], ["M6", 24.44, 201.393], ["M6", 24.44, 206.793], ["M6", 24.44, 212.193], ["M6", 24.44, 217.593], ["M6", 24.44, 222.993], ["M6", 35.24, 1.593], ["M6", 35.24, 6.993], ["M6", 35.24, 12.393], ["M6", 35.24, 17.793], ["M6", 35.24, 23.193], ["M6", 35.24, 28.593], ["M6", 35.24, 33.993], ["M6", 35.24, 39.393], ["M6", 35.24, 44.793], ["M6", 35.24, 50.193], ["M6", 35.24, 55.593], ["M6", 35.24, 60.993], ["M6", 35.24, 66.393], ["M6", 35.24, 71.793], ["M6", 35.24, 77.193], ["M6", 35.24, 82.593], ["M6", 35.24, 87.993], ["M6", 35.24, 93.393], ["M6", 35.24, 98.793], ["M6", 35.24, 104.193], ["M6", 35.24, 109.593], ["M6", 35.24, 114.993], ["M6", 35.24, 120.393], ["M6", 35.24, 125.793], ["M6", 35.24, 131.193], ["M6", 35.24, 136.593], ["M6", 35.24, 141.993], ["M6", 35.24, 147.393], ["M6", 35.24, 152.793], ["M6", 35.24, 158.193], ["M6", 35.24, 163.593], ["M6", 35.24, 168.993], ["M6", 35.24, 174.393], ["M6", 35.24, 179.793], ["M6", 35.24, 185.193], ["M6", 35.24, 190.593], ["M6", 35.24, 195.993], ["M6", 35.24, 201.393], ["M6", 35.24, 206.793], ["M6", 35.24, 212.193], ["M6", 35.24, 217.593], ["M6", 35.24, 222.993], ["M6", 46.04, 1.593], ["M6", 46.04, 6.993], ["M6", 46.04, 12.393], ["M6", 46.04, 17.793], ["M6", 46.04, 23.193], ["M6", 46.04, 28.593], ["M6", 46.04, 33.993], ["M6", 46.04, 39.393], ["M6", 46.04, 44.793], ["M6", 46.04, 50.193], ["M6", 46.04, 55.593], ["M6", 46.04, 60.993], ["M6", 46.04, 66.393], ["M6", 46.04, 71.793], ["M6", 46.04, 77.193], ["M6", 46.04, 82.593], ["M6", 46.04, 87.993], ["M6", 46.04, 93.393], ["M6", 46.04, 98.793], ["M6", 46.04, 104.193], ["M6", 46.04, 109.593], ["M6", 46.04, 114.993], ["M6", 46.04, 120.393], ["M6", 46.04, 125.793], ["M6", 46.04, 131.193], ["M6", 46.04, 136.593], ["M6", 46.04, 141.993], ["M6", 46.04, 147.393], ["M6", 46.04, 152.793], ["M6", 46.04, 158.193], ["M6", 46.04, 163.593], ["M6", 46.04, 168.993], ["M6", 46.04, 174.393], ["M6", 46.04, 179.793], ["M6", 46.04, 185.193], ["M6", 46.04, 190.593], ["M6", 46.04, 195.993], ["M6", 46.04, 201.393], ["M6", 46.04, 206.793], ["M6", 46.04, 212.193], ["M6", 46.04, 217.593], ["M6", 46.04, 222.993], ["M6", 56.84, 1.593], ["M6", 56.84, 6.993], ["M6", 56.84, 12.393], ["M6", 56.84, 17.793], ["M6", 56.84, 23.193], ["M6", 56.84, 28.593], ["M6", 56.84, 33.993], ["M6", 56.84, 39.393], ["M6", 56.84, 44.793], ["M6", 56.84, 50.193], ["M6", 56.84, 55.593], ["M6", 56.84, 60.993], ["M6", 56.84, 66.393], ["M6", 56.84, 71.793], ["M6", 56.84, 77.193], ["M6", 56.84, 82.593], ["M6", 56.84, 87.993], ["M6", 56.84, 93.393], ["M6", 56.84, 98.793], ["M6", 56.84, 104.193], ["M6", 56.84, 109.593], ["M6", 56.84, 114.993], ["M6", 56.84, 120.393], ["M6", 56.84, 125.793], ["M6", 56.84, 131.193], ["M6", 56.84, 136.593], ["M6", 56.84, 141.993], ["M6", 56.84, 147.393], ["M6", 56.84, 152.793], ["M6", 56.84, 158.193], ["M6", 56.84, 163.593], ["M6", 56.84, 168.993], ["M6", 56.84, 174.393], ["M6", 56.84, 179.793], ["M6", 56.84, 185.193], ["M6", 56.84, 190.593], ["M6", 56.84, 195.993], ["M6", 56.84, 201.393], ["M6", 56.84, 206.793], ["M6", 56.84, 212.193], ["M6", 56.84, 217.593], ["M6", 56.84, 222.993], ["M6", 67.64, 1.593], ["M6", 67.64, 6.993], ["M6", 67.64, 12.393], ["M6", 67.64, 17.793], ["M6", 67.64, 23.193], ["M6", 67.64, 28.593], ["M6", 67.64, 33.993], ["M6", 67.64, 39.393], ["M6", 67.64, 44.793], ["M6", 67.64, 50.193], ["M6", 67.64, 55.593], ["M6", 67.64, 60.993], ["M6", 67.64, 66.393], ["M6", 67.64, 71.793], ["M6", 67.64, 77.193], ["M6", 67.64, 82.593], ["M6", 67.64, 87.993], ["M6", 67.64, 93.393], ["M6", 67.64, 98.793], ["M6", 67.64, 104.193], ["M6", 67.64, 109.593], ["M6", 67.64, 114.993], ["M6", 67.64, 120.393], ["M6", 67.64, 125.793], ["M6", 67.64, 131.193], ["M6", 67.64, 136.593], ["M6", 67.64, 141.993], ["M6", 67.64, 147.393], ["M6", 67.64, 152.793], ["M6", 67.64, 158.193], ["M6", 67.64, 163.593], ["M6", 67.64, 168.993], ["M6", 67.64, 174.393], ["M6", 67.64, 179.793], ["M6", 67.64, 185.193], ["M6", 67.64, 190.593], ["M6", 67.64, 195.993], ["M6", 67.64, 201.393], ["M6", 67.64, 206.793], ["M6", 67.64, 212.193], ["M6", 67.64, 217.593], ["M6", 67.64, 222.993], ["M6", 78.44, 1.593], ["M6", 78.44, 6.993], ["M6", 78.44, 12.393], ["M6", 78.44, 17.793], ["M6", 78.44, 23.193], ["M6", 78.44, 28.593], ["M6", 78.44, 33.993], ["M6", 78.44, 39.393], ["M6", 78.44, 44.793], ["M6", 78.44, 50.193], ["M6", 78.44, 55.593], ["M6", 78.44, 60.993], ["M6", 78.44, 66.393], ["M6", 78.44, 71.793], ["M6", 78.44, 77.193], ["M6", 78.44, 82.593], ["M6", 78.44, 87.993], ["M6", 78.44, 93.393], ["M6", 78.44, 98.793], ["M6", 78.44, 104.193], ["M6", 78.44, 109.593], ["M6", 78.44, 114.993], ["M6", 78.44, 120.393], ["M6", 78.44, 125.793], ["M6", 78.44, 131.193], ["M6", 78.44, 136.593], ["M6", 78.44, 141.993], ["M6", 78.44, 147.393], ["M6", 78.44, 152.793], ["M6", 78.44, 158.193], ["M6", 78.44, 163.593], ["M6", 78.44, 168.993], ["M6", 78.44, 174.393], ["M6", 78.44, 179.793], ["M6", 78.44, 185.193], ["M6", 78.44, 190.593], ["M6", 78.44, 195.993], ["M6", 78.44, 201.393], ["M6", 78.44, 206.793], ["M6", 78.44, 212.193], ["M6", 78.44, 217.593], ["M6", 78.44, 222.993], ["M6", 89.24, 1.593], ["M6", 89.24, 6.993], ["M6", 89.24, 12.393], ["M6", 89.24, 17.793], ["M6", 89.24, 23.193], ["M6", 89.24, 28.593], ["M6", 89.24, 33.993], ["M6", 89.24, 39.393], ["M6", 89.24, 44.793], ["M6", 89.24, 50.193], ["M6", 89.24, 55.593], ["M6", 89.24, 60.993], ["M6", 89.24, 66.393], ["M6", 89.24, 71.793], ["M6", 89.24, 77.193], ["M6", 89.24, 82.593], ["M6", 89.24, 87.993], ["M6", 89.24, 93.393], ["M6", 89.24, 98.793], ["M6", 89.24, 104.193], ["M6", 89.24, 109.593], ["M6", 89.24, 114.993], ["M6", 89.24, 120.393], ["M6", 89.24, 125.793], ["M6", 89.24, 131.193], ["M6", 89.24, 136.593], ["M6", 89.24, 141.993], ["M6", 89.24, 147.393], ["M6", 89.24, 152.793], ["M6", 89.24, 158.193], ["M6", 89.24, 163.593], ["M6", 89.24, 168.993], ["M6", 89.24, 174.393], ["M6", 89.24, 179.793], ["M6", 89.24, 185.193], ["M6", 89.24, 190.593], ["M6", 89.24, 195.993], ["M6", 89.24, 201.393], ["M6", 89.24, 206.793], ["M6", 89.24, 212.193], ["M6", 89.24, 217.593], ["M6", 89.24, 222.993], ["M6", 100.04, 1.593], ["M6", 100.04, 6.993], ["M6", 100.04, 12.393], ["M6", 100.04, 17.793], ["M6", 100.04, 23.193], ["M6", 100.04, 28.593], ["M6", 100.04, 33.993], ["M6", 100.04, 39.393], ["M6", 100.04, 44.793], ["M6", 100.04, 50.193], ["M6", 100.04, 55.593], ["M6", 100.04, 60.993], ["M6", 100.04, 66.393], ["M6", 100.04, 71.793], ["M6", 100.04, 77.193], ["M6", 100.04, 82.593], ["M6", 100.04, 87.993], ["M6", 100.04, 93.393], ["M6", 100.04, 98.793], ["M6", 100.04, 104.193], ["M6", 100.04, 109.593], ["M6", 100.04, 114.993], ["M6", 100.04, 120.393], ["M6", 100.04, 125.793], ["M6", 100.04, 131.193], ["M6", 100.04, 136.593], ["M6", 100.04, 141.993], ["M6", 100.04, 147.393], ["M6", 100.04, 152.793], ["M6", 100.04, 158.193], ["M6", 100.04, 163.593], ["M6", 100.04, 168.993], ["M6", 100.04, 174.393], ["M6", 100.04, 179.793], ["M6", 100.04, 185.193], ["M6", 100.04, 190.593], ["M6", 100.04, 195.993], ["M6", 100.04, 201.393], ["M6", 100.04, 206.793], ["M6", 100.04, 212.193], ["M6", 100.04, 217.593], ["M6", 100.04, 222.993], ["M6", 110.84, 1.593], ["M6", 110.84, 6.993], ["M6", 110.84, 12.393], ["M6", 110.84, 17.793], ["M6", 110.84, 23.193], ["M6", 110.84, 28.593], ["M6", 110.84, 33.993], ["M6", 110.84, 39.393], ["M6", 110.84, 44.793], ["M6", 110.84, 50.193], ["M6", 110.84, 55.593], ["M6", 110.84, 60.993], ["M6", 110.84, 66.393], ["M6", 110.84, 71.793], ["M6", 110.84, 77.193], ["M6", 110.84, 82.593], ["M6", 110.84, 87.993], ["M6", 110.84, 93.393], ["M6", 110.84, 98.793], ["M6", 110.84, 104.193], ["M6", 110.84, 109.593], ["M6", 110.84, 114.993], ["M6", 110.84, 120.393], ["M6", 110.84, 125.793], ["M6", 110.84, 131.193], ["M6", 110.84, 136.593], ["M6", 110.84, 141.993], ["M6", 110.84, 147.393], ["M6", 110.84, 152.793], ["M6", 110.84, 158.193], ["M6", 110.84, 163.593], ["M6", 110.84, 168.993], ["M6", 110.84, 174.393], ["M6", 110.84, 179.793], ["M6", 110.84, 185.193], ["M6", 110.84, 190.593], ["M6", 110.84, 195.993], ["M6", 110.84, 201.393], ["M6", 110.84, 206.793], ["M6", 110.84, 212.193], ["M6", 110.84, 217.593], ["M6", 110.84, 222.993], ["M6", 121.64, 1.593], ["M6", 121.64, 6.993], ["M6", 121.64, 12.393], ["M6", 121.64, 17.793], ["M6", 121.64, 23.193], ["M6", 121.64, 28.593], ["M6", 121.64, 33.993], ["M6", 121.64, 39.393], ["M6", 121.64, 44.793], ["M6", 121.64, 50.193], ["M6", 121.64, 55.593], ["M6", 121.64, 60.993], ["M6", 121.64, 66.393], ["M6", 121.64, 71.793], ["M6", 121.64, 77.193], ["M6", 121.64, 82.593], ["M6", 121.64, 87.993], ["M6", 121.64, 93.393], ["M6", 121.64, 98.793], ["M6", 121.64, 104.193], ["M6", 121.64, 109.593], ["M6", 121.64, 114.993], ["M6", 121.64, 120.393], ["M6", 121.64, 125.793], ["M6", 121.64, 131.193], ["M6", 121.64, 136.593], ["M6", 121.64, 141.993], ["M6", 121.64, 147.393], ["M6", 121.64, 152.793], ["M6", 121.64, 158.193], ["M6", 121.64, 163.593], ["M6", 121.64, 168.993], ["M6", 121.64, 174.393], ["M6", 121.64, 179.793], ["M6", 121.64, 185.193], ["M6", 121.64, 190.593], ["M6", 121.64, 195.993], ["M6", 121.64, 201.393], ["M6", 121.64, 206.793], ["M6", 121.64, 212.193], ["M6", 121.64, 217.593], ["M6", 121.64, 222.993], ["M6", 132.44, 1.593], ["M6", 132.44, 6.993], ["M6", 132.44, 12.393], ["M6", 132.44, 17.793], ["M6", 132.44, 23.193], ["M6", 132.44, 28.593], ["M6", 132.44, 33.993], ["M6", 132.44, 39.393], ["M6", 132.44, 44.793], ["M6", 132.44, 50.193], ["M6", 132.44, 55.593], ["M6", 132.44, 60.993], ["M6", 132.44, 66.393], ["M6", 132.44, 71.793], ["M6", 132.44, 77.193], ["M6", 132.44, 82.593], ["M6", 132.44, 87.993], ["M6", 132.44, 93.393], ["M6", 132.44, 98.793], ["M6", 132.44, 104.193], ["M6", 132.44, 109.593], ["M6", 132.44, 114.993], ["M6", 132.44, 120.393], ["M6", 132.44, 125.793], ["M6", 132.44, 131.193], ["M6", 132.44, 136.593], ["M6", 132.44, 141.993], ["M6", 132.44, 147.393], ["M6", 132.44, 152.793], ["M6", 132.44, 158.193], ["M6", 132.44, 163.593], ["M6", 132.44, 168.993], ["M6", 132.44, 174.393], ["M6", 132.44, 179.793], ["M6", 132.44, 185.193], ["M6", 132.44, 190.593], ["M6", 132.44, 195.993], ["M6", 132.44, 201.393], ["M6", 132.44, 206.793], ["M6", 132.44, 212.193], ["M6", 132.44, 217.593], ["M6", 132.44, 222.993], ["M6", 143.24, 1.593], ["M6", 143.24, 6.993], ["M6", 143.24, 12.393], ["M6", 143.24, 17.793], ["M6", 143.24, 23.193], ["M6", 143.24, 28.593], ["M6", 143.24, 33.993], ["M6", 143.24, 39.393], ["M6", 143.24, 44.793], ["M6", 143.24, 50.193], ["M6", 143.24, 55.593], ["M6", 143.24, 60.993], ["M6", 143.24, 66.393], ["M6", 143.24, 71.793], ["M6", 143.24, 77.193], ["M6", 143.24, 82.593], ["M6", 143.24, 87.993], ["M6", 143.24, 93.393], ["M6", 143.24, 98.793], ["M6", 143.24, 104.193], ["M6", 143.24, 109.593], ["M6", 143.24, 114.993], ["M6", 143.24, 120.393], ["M6", 143.24, 125.793], ["M6", 143.24, 131.193], ["M6", 143.24, 136.593], ["M6", 143.24, 141.993], ["M6", 143.24, 147.393], ["M6", 143.24, 152.793], ["M6", 143.24, 158.193], ["M6", 143.24, 163.593], ["M6", 143.24, 168.993], ["M6", 143.24, 174.393], ["M6", 143.24, 179.793], ["M6", 143.24, 185.193], ["M6", 143.24, 190.593], ["M6", 143.24, 195.993], ["M6", 143.24, 201.393], ["M6", 143.24, 206.793], ["M6", 143.24, 212.193], ["M6", 143.24, 217.593], ["M6", 143.24, 222.993], ["M6", 154.04, 1.593], ["M6", 154.04, 6.993], ["M6", 154.04, 12.393], ["M6", 154.04, 17.793], ["M6", 154.04, 23.193], ["M6", 154.04, 28.593], ["M6", 154.04, 33.993], ["M6", 154.04, 39.393], ["M6", 154.04, 44.793], ["M6", 154.04, 50.193], ["M6", 154.04, 55.593], ["M6", 154.04, 60.993], ["M6", 154.04, 66.393], ["M6", 154.04, 71.793], ["M6", 154.04, 77.193], ["M6", 154.04, 82.593], ["M6", 154.04, 87.993], ["M6", 154.04, 93.393], ["M6", 154.04, 98.793], ["M6", 154.04, 104.193], ["M6", 154.04, 109.593], ["M6", 154.04, 114.993], ["M6", 154.04, 120.393], ["M6", 154.04, 125.793], ["M6", 154.04, 131.193], ["M6", 154.04, 136.593], ["M6", 154.04, 141.993], ["M6", 154.04, 147.393], ["M6", 154.04, 152.793], ["M6", 154.04, 158.193], ["M6", 154.04, 163.593], ["M6", 154.04, 168.993], ["M6", 154.04, 174.393], ["M6", 154.04, 179.793], ["M6", 154.04, 185.193], ["M6", 154.04, 190.593], ["M6", 154.04, 195.993], ["M6", 154.04, 201.393], ["M6", 154.04, 206.793], ["M6", 154.04, 212.193], ["M6", 154.04, 217.593], ["M6", 154.04, 222.993]]

# ENGINE_CTRL reaches every engine whole; the base and margin read bits 1:0,
# blockrep bits 2:0
[[allow]]
what = "unread_input"
names = ["ctrl_word[*]"]
reason = "ENGINE_CTRL's reserved bits (31:2, or 31:3 in blockrep) reach the engine's pins whole, so that a later revision can give a reserved bit a function without touching the top"
