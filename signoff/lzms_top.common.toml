# lzms_top: settings shared by the base and its revisions, which each
# configuration includes with the locked limits, and the speed grades too;
# the modes stand apart (signoff/lzms_top.modes.toml), since a grade's modes
# set its core period

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

# The engines' scan_in pins are tied low in the RTL and joined to the chains
# by stitching. With scan_en at 0 the engine's outputs do not depend on them
# (the engine's own equiv holds only scan_en), so they are held at the RTL's 0.
[[inserted]]
hold = { scan_en = 0, "u_engine*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement, through the engines' scan_in pins too"

# The top is fed where an M8 grid would cross its M7 straps: M8 straps at a
# pitch of 21.6 um for each net, VDD from y = 5.4 um and VSS half a pitch
# above. Written by 'make power-sources' (scripts/power_sources.py).
[power]
sources.VDD = [["M7", 3.72, 5.4], ["M7", 3.72, 27.0], ["M7", 3.72, 48.6], ["M7", 3.72, 70.2], ["M7", 3.72, 91.8], ["M7", 3.72, 113.4], ["M7", 3.72, 135.0], ["M7", 3.72, 156.6], ["M7", 3.72, 178.2], ["M7", 3.72, 199.8], ["M7", 3.72, 221.4], ["M7", 3.72, 243.0], ["M7", 3.72, 264.6], ["M7", 3.72, 286.2], ["M7", 3.72, 307.8], ["M7", 3.72, 329.4], ["M7", 14.52, 5.4], ["M7", 14.52, 27.0], ["M7", 14.52, 48.6], ["M7", 14.52, 70.2], ["M7", 14.52, 91.8], ["M7", 14.52, 113.4], ["M7", 14.52, 135.0], ["M7", 14.52, 156.6], ["M7", 14.52, 178.2], ["M7", 14.52, 199.8], ["M7", 14.52, 221.4], ["M7", 14.52, 243.0], ["M7", 14.52, 264.6], ["M7", 14.52, 286.2], ["M7", 14.52, 307.8], ["M7", 14.52, 329.4], ["M7", 25.32, 5.4], ["M7", 25.32, 27.0], ["M7", 25.32, 48.6], ["M7", 25.32, 70.2], ["M7", 25.32, 91.8], ["M7", 25.32, 113.4], ["M7", 25.32, 135.0], ["M7", 25.32, 156.6], ["M7", 25.32, 178.2], ["M7", 25.32, 199.8], ["M7", 25.32, 221.4], ["M7", 25.32, 243.0], ["M7", 25.32, 264.6], ["M7", 25.32, 286.2], ["M7", 25.32, 307.8], ["M7", 25.32, 329.4], ["M7", 36.12, 5.4], ["M7", 36.12, 27.0], ["M7", 36.12, 48.6], ["M7", 36.12, 70.2], ["M7", 36.12, 91.8], ["M7", 36.12, 113.4], ["M7", 36.12, 135.0], ["M7", 36.12, 156.6], ["M7", 36.12, 178.2], ["M7", 36.12, 199.8], ["M7", 36.12, 221.4], ["M7", 36.12, 243.0], ["M7", 36.12, 264.6], ["M7", 36.12, 286.2], ["M7", 36.12, 307.8], ["M7", 36.12, 329.4], ["M7", 46.92, 5.4], ["M7", 46.92, 27.0], ["M7", 46.92, 48.6], ["M7", 46.92, 70.2], ["M7", 46.92, 91.8], ["M7", 46.92, 113.4], ["M7", 46.92, 135.0], ["M7", 46.92, 156.6], ["M7", 46.92, 178.2], ["M7", 46.92, 199.8], ["M7", 46.92, 221.4], ["M7", 46.92, 243.0], ["M7", 46.92, 264.6], ["M7", 46.92, 286.2], ["M7", 46.92, 307.8], ["M7", 46.92, 329.4], ["M7", 57.72, 5.4], ["M7", 57.72, 27.0], ["M7", 57.72, 48.6], ["M7", 57.72, 70.2], ["M7", 57.72, 91.8], ["M7", 57.72, 113.4], ["M7", 57.72, 135.0], ["M7", 57.72, 156.6], ["M7", 57.72, 178.2], ["M7", 57.72, 199.8], ["M7", 57.72, 221.4], ["M7", 57.72, 243.0], ["M7", 57.72, 264.6], ["M7", 57.72, 286.2], ["M7", 57.72, 307.8], ["M7", 57.72, 329.4], ["M7", 68.52, 5.4], ["M7", 68.52, 27.0], ["M7", 68.52, 48.6], ["M7", 68.52, 70.2], ["M7", 68.52, 91.8], ["M7", 68.52, 113.4], ["M7", 68.52, 135.0], ["M7", 68.52, 156.6], ["M7", 68.52, 178.2], ["M7", 68.52, 199.8], ["M7", 68.52, 221.4], ["M7", 68.52, 243.0], ["M7", 68.52, 264.6], ["M7", 68.52, 286.2], ["M7", 68.52, 307.8], ["M7", 68.52, 329.4], ["M7", 79.32, 5.4], ["M7", 79.32, 27.0], ["M7", 79.32, 48.6], ["M7", 79.32, 70.2], ["M7", 79.32, 91.8], ["M7", 79.32, 113.4], ["M7", 79.32, 135.0], ["M7", 79.32, 156.6], ["M7", 79.32, 178.2], ["M7", 79.32, 199.8], ["M7", 79.32, 221.4], ["M7", 79.32, 243.0], ["M7", 79.32, 264.6], ["M7", 79.32, 286.2], ["M7", 79.32, 307.8], ["M7", 79.32, 329.4], ["M7", 90.12, 5.4], ["M7", 90.12, 27.0], ["M7", 90.12, 48.6], ["M7", 90.12, 70.2], ["M7", 90.12, 91.8], ["M7", 90.12, 113.4], ["M7", 90.12, 135.0], ["M7", 90.12, 156.6], ["M7", 90.12, 178.2], ["M7", 90.12, 199.8], ["M7", 90.12, 221.4], ["M7", 90.12, 243.0], ["M7", 90.12, 264.6], ["M7", 90.12, 286.2], ["M7", 90.12, 307.8], ["M7", 90.12, 329.4], ["M7", 100.92, 5.4], ["M7", 100.92, 27.0], ["M7", 100.92, 48.6], ["M7", 100.92, 70.2], ["M7", 100.92, 91.8], ["M7", 100.92, 113.4], ["M7", 100.92, 135.0], ["M7", 100.92, 156.6], ["M7", 100.92, 178.2], ["M7", 100.92, 199.8], ["M7", 100.92, 221.4], ["M7", 100.92, 243.0], ["M7", 100.92, 264.6], ["M7", 100.92, 286.2], ["M7", 100.92, 307.8], ["M7", 100.92, 329.4], ["M7", 111.72, 5.4], ["M7", 111.72, 27.0], ["M7", 111.72, 48.6], ["M7", 111.72, 70.2], ["M7", 111.72, 91.8], ["M7", 111.72, 113.4], ["M7", 111.72, 135.0], ["M7", 111.72, 156.6], ["M7", 111.72, 178.2], ["M7", 111.72, 199.8], ["M7", 111.72, 221.4], ["M7", 111.72, 243.0], ["M7", 111.72, 264.6], ["M7", 111.72, 286.2], ["M7", 111.72, 307.8], ["M7", 111.72, 329.4], ["M7", 122.52, 5.4], ["M7", 122.52, 27.0], ["M7", 122.52, 48.6], ["M7", 122.52, 70.2], ["M7", 122.52, 91.8], ["M7", 122.52, 113.4], ["M7", 122.52, 135.0], ["M7", 122.52, 156.6], ["M7", 122.52, 178.2], ["M7", 122.52, 199.8], ["M7", 122.52, 221.4], ["M7", 122.52, 243.0], ["M7", 122.52, 264.6], ["M7", 122.52, 286.2], ["M7", 122.52, 307.8], ["M7", 122.52, 329.4], ["M7", 133.32, 5.4], ["M7", 133.32, 27.0], ["M7", 133.32, 48.6], ["M7", 133.32, 70.2], ["M7", 133.32, 91.8], ["M7", 133.32, 113.4], ["M7", 133.32, 135.0], ["M7", 133.32, 156.6], ["M7", 133.32, 178.2], ["M7", 133.32, 199.8], ["M7", 133.32, 221.4], ["M7", 133.32, 243.0], ["M7", 133.32, 264.6], ["M7", 133.32, 286.2], ["M7", 133.32, 307.8], ["M7", 133.32, 329.4], ["M7", 144.12, 5.4], ["M7", 144.12, 27.0], ["M7", 144.12, 48.6], ["M7", 144.12, 70.2], ["M7", 144.12, 91.8], ["M7", 144.12, 113.4], ["M7", 144.12, 135.0], ["M7", 144.12, 156.6], ["M7", 144.12, 178.2], ["M7", 144.12, 199.8], ["M7", 144.12, 221.4], ["M7", 144.12, 243.0], ["M7", 144.12, 264.6], ["M7", 144.12, 286.2], ["M7", 144.12, 307.8], ["M7", 144.12, 329.4], ["M7", 154.92, 5.4], ["M7", 154.92, 27.0], ["M7", 154.92, 48.6], ["M7", 154.92, 70.2], ["M7", 154.92, 91.8], ["M7", 154.92, 113.4], ["M7", 154.92, 135.0], ["M7", 154.92, 156.6], ["M7", 154.92, 178.2], ["M7", 154.92, 199.8], ["M7", 154.92, 221.4], ["M7", 154.92, 243.0], ["M7", 154.92, 264.6], ["M7", 154.92, 286.2], ["M7", 154.92, 307.8], ["M7", 154.92, 329.4], ["M7", 165.72, 5.4], ["M7", 165.72, 27.0], ["M7", 165.72, 48.6], ["M7", 165.72, 70.2], ["M7", 165.72, 91.8], ["M7", 165.72, 113.4], ["M7", 165.72, 135.0], ["M7", 165.72, 156.6], ["M7", 165.72, 178.2], ["M7", 165.72, 199.8], ["M7", 165.72, 221.4], ["M7", 165.72, 243.0], ["M7", 165.72, 264.6], ["M7", 165.72, 286.2], ["M7", 165.72, 307.8], ["M7", 165.72, 329.4], ["M7", 176.52, 5.4], ["M7", 176.52, 27.0], ["M7", 176.52, 48.6], ["M7", 176.52, 70.2], ["M7", 176.52, 91.8], ["M7", 176.52, 113.4], ["M7", 176.52, 135.0], ["M7", 176.52, 156.6], ["M7", 176.52, 178.2], ["M7", 176.52, 199.8], ["M7", 176.52, 221.4], ["M7", 176.52, 243.0], ["M7", 176.52, 264.6], ["M7", 176.52, 286.2], ["M7", 176.52, 307.8], ["M7", 176.52, 329.4], ["M7", 187.32, 5.4], ["M7", 187.32, 27.0], ["M7", 187.32, 48.6], ["M7", 187.32, 70.2], ["M7", 187.32, 91.8], ["M7", 187.32, 113.4], ["M7", 187.32, 135.0], ["M7", 187.32, 156.6], ["M7", 187.32, 178.2], ["M7", 187.32, 199.8], ["M7", 187.32, 221.4], ["M7", 187.32, 243.0], ["M7", 187.32, 264.6], ["M7", 187.32, 286.2], ["M7", 187.32, 307.8], ["M7", 187.32, 329.4], ["M7", 198.12, 5.4], ["M7", 198.12, 27.0], ["M7", 198.12, 48.6], ["M7", 198.12, 70.2], ["M7", 198.12, 91.8], ["M7", 198.12, 113.4], ["M7", 198.12, 135.0], ["M7", 198.12, 156.6], ["M7", 198.12, 178.2], ["M7", 198.12, 199.8], ["M7", 198.12, 221.4], ["M7", 198.12, 243.0], ["M7", 198.12, 264.6], ["M7", 198.12, 286.2], ["M7", 198.12, 307.8], ["M7", 198.12, 329.4], ["M7", 208.92, 5.4], ["M7", 208.92, 27.0], ["M7", 208.92, 48.6], ["M7", 208.92, 70.2], ["M7", 208.92, 91.8], ["M7", 208.92, 113.4], ["M7", 208.92, 135.0], ["M7", 208.92, 156.6], ["M7", 208.92, 178.2], ["M7", 208.92, 199.8], ["M7", 208.92, 221.4], ["M7", 208.92, 243.0], ["M7", 208.92, 264.6], ["M7", 208.92, 286.2], ["M7", 208.92, 307.8], ["M7", 208.92, 329.4], ["M7", 219.72, 5.4], ["M7", 219.72, 27.0], ["M7", 219.72, 48.6], ["M7", 219.72, 70.2], ["M7", 219.72, 91.8], ["M7", 219.72, 113.4], ["M7", 219.72, 135.0], ["M7", 219.72, 156.6], ["M7", 219.72, 178.2], ["M7", 219.72, 199.8], ["M7", 219.72, 221.4], ["M7", 219.72, 243.0], ["M7", 219.72, 264.6], ["M7", 219.72, 286.2], ["M7", 219.72, 307.8], ["M7", 219.72, 329.4], ["M7", 230.52, 5.4], ["M7", 230.52, 27.0], ["M7", 230.52, 48.6], ["M7", 230.52, 70.2], ["M7", 230.52, 91.8], ["M7", 230.52, 113.4], ["M7", 230.52, 135.0], ["M7", 230.52, 156.6], ["M7", 230.52, 178.2], ["M7", 230.52, 199.8], ["M7", 230.52, 221.4], ["M7", 230.52, 243.0], ["M7", 230.52, 264.6], ["M7", 230.52, 286.2], ["M7", 230.52, 307.8], ["M7", 230.52, 329.4], ["M7", 241.32, 5.4], ["M7", 241.32, 27.0], ["M7", 241.32, 48.6], ["M7", 241.32, 70.2], ["M7", 241.32, 91.8], ["M7", 241.32, 113.4], ["M7", 241.32, 135.0], ["M7", 241.32, 156.6], ["M7", 241.32, 178.2], ["M7", 241.32, 199.8], ["M7", 241.32, 221.4], ["M7", 241.32, 243.0], ["M7", 241.32, 264.6], ["M7", 241.32, 286.2], ["M7", 241.32, 307.8], ["M7", 241.32, 329.4], ["M7", 252.12, 5.4], ["M7", 252.12, 27.0], ["M7", 252.12, 48.6], ["M7", 252.12, 70.2], ["M7", 252.12, 91.8], ["M7", 252.12, 113.4], ["M7", 252.12, 135.0], ["M7", 252.12, 156.6], ["M7", 252.12, 178.2], ["M7", 252.12, 199.8], ["M7", 252.12, 221.4], ["M7", 252.12, 243.0], ["M7", 252.12, 264.6], ["M7", 252.12, 286.2], ["M7", 252.12, 307.8], ["M7", 252.12, 329.4], ["M7", 262.92, 5.4], ["M7", 262.92, 27.0], ["M7", 262.92, 48.6], ["M7", 262.92, 70.2], ["M7", 262.92, 91.8], ["M7", 262.92, 113.4], ["M7", 262.92, 135.0], ["M7", 262.92, 156.6], ["M7", 262.92, 178.2], ["M7", 262.92, 199.8], ["M7", 262.92, 221.4], ["M7", 262.92, 243.0], ["M7", 262.92, 264.6], ["M7", 262.92, 286.2], ["M7", 262.92, 307.8], ["M7", 262.92, 329.4], ["M7", 273.72, 5.4], ["M7", 273.72, 27.0], ["M7", 273.72, 48.6], ["M7", 273.72, 70.2], ["M7", 273.72, 91.8], ["M7", 273.72, 113.4], ["M7", 273.72, 135.0], ["M7", 273.72, 156.6], ["M7", 273.72, 178.2], ["M7", 273.72, 199.8], ["M7", 273.72, 221.4], ["M7", 273.72, 243.0], ["M7", 273.72, 264.6], ["M7", 273.72, 286.2], ["M7", 273.72, 307.8], ["M7", 273.72, 329.4], ["M7", 284.52, 5.4], ["M7", 284.52, 27.0], ["M7", 284.52, 48.6], ["M7", 284.52, 70.2], ["M7", 284.52, 91.8], ["M7", 284.52, 113.4], ["M7", 284.52, 135.0], ["M7", 284.52, 156.6], ["M7", 284.52, 178.2], ["M7", 284.52, 199.8], ["M7", 284.52, 221.4], ["M7", 284.52, 243.0], ["M7", 284.52, 264.6], ["M7", 284.52, 286.2], ["M7", 284.52, 307.8], ["M7", 284.52, 329.4], ["M7", 295.32, 5.4], ["M7", 295.32, 27.0], ["M7", 295.32, 48.6], ["M7", 295.32, 70.2], ["M7", 295.32, 91.8], ["M7", 295.32, 113.4], ["M7", 295.32, 135.0], ["M7", 295.32, 156.6], ["M7", 295.32, 178.2], ["M7", 295.32, 199.8], ["M7", 295.32, 221.4], ["M7", 295.32, 243.0], ["M7", 295.32, 264.6], ["M7", 295.32, 286.2], ["M7", 295.32, 307.8], ["M7", 295.32, 329.4], ["M7", 306.12, 5.4], ["M7", 306.12, 27.0], ["M7", 306.12, 48.6], ["M7", 306.12, 70.2], ["M7", 306.12, 91.8], ["M7", 306.12, 113.4], ["M7", 306.12, 135.0], ["M7", 306.12, 156.6], ["M7", 306.12, 178.2], ["M7", 306.12, 199.8], ["M7", 306.12, 221.4], ["M7", 306.12, 243.0], ["M7", 306.12, 264.6], ["M7", 306.12, 286.2], ["M7", 306.12, 307.8], ["M7", 306.12, 329.4], ["M7", 316.92, 5.4], ["M7", 316.92, 27.0], ["M7", 316.92, 48.6], ["M7", 316.92, 70.2], ["M7", 316.92, 91.8], ["M7", 316.92, 113.4], ["M7", 316.92, 135.0], ["M7", 316.92, 156.6], ["M7", 316.92, 178.2], ["M7", 316.92, 199.8], ["M7", 316.92, 221.4], ["M7", 316.92, 243.0], ["M7", 316.92, 264.6], ["M7", 316.92, 286.2], ["M7", 316.92, 307.8], ["M7", 316.92, 329.4], ["M7", 327.72, 5.4], ["M7", 327.72, 27.0], ["M7", 327.72, 48.6], ["M7", 327.72, 70.2], ["M7", 327.72, 91.8], ["M7", 327.72, 113.4], ["M7", 327.72, 135.0], ["M7", 327.72, 156.6], ["M7", 327.72, 178.2], ["M7", 327.72, 199.8], ["M7", 327.72, 221.4], ["M7", 327.72, 243.0], ["M7", 327.72, 264.6], ["M7", 327.72, 286.2], ["M7", 327.72, 307.8], ["M7", 327.72, 329.4], ["M7", 338.52, 5.4], ["M7", 338.52, 27.0], ["M7", 338.52, 48.6], ["M7", 338.52, 70.2], ["M7", 338.52, 91.8], ["M7", 338.52, 113.4], ["M7", 338.52, 135.0], ["M7", 338.52, 156.6], ["M7", 338.52, 178.2], ["M7", 338.52, 199.8], ["M7", 338.52, 221.4], ["M7", 338.52, 243.0], ["M7", 338.52, 264.6], ["M7", 338.52, 286.2], ["M7", 338.52, 307.8], ["M7", 338.52, 329.4], ["M7", 349.32, 5.4], ["M7", 349.32, 27.0], ["M7", 349.32, 48.6], ["M7", 349.32, 70.2], ["M7", 349.32, 91.8], ["M7", 349.32, 113.4], ["M7", 349.32, 135.0], ["M7", 349.32, 156.6], ["M7", 349.32, 178.2], ["M7", 349.32, 199.8], ["M7", 349.32, 221.4], ["M7", 349.32, 243.0], ["M7", 349.32, 264.6], ["M7", 349.32, 286.2], ["M7", 349.32, 307.8], ["M7", 349.32, 329.4], ["M7", 360.12, 5.4], ["M7", 360.12, 27.0], ["M7", 360.12, 48.6], ["M7", 360.12, 70.2], ["M7", 360.12, 91.8], ["M7", 360.12, 113.4], ["M7", 360.12, 135.0], ["M7", 360.12, 156.6], ["M7", 360.12, 178.2], ["M7", 360.12, 199.8], ["M7", 360.12, 221.4], ["M7", 360.12, 243.0], ["M7", 360.12, 264.6], ["M7", 360.12, 286.2], ["M7", 360.12, 307.8], ["M7", 360.12, 329.4], ["M7", 370.92, 5.4], ["M7", 370.92, 27.0], ["M7", 370.92, 48.6], ["M7", 370.92, 70.2], ["M7", 370.92, 91.8], ["M7", 370.92, 113.4], ["M7", 370.92, 135.0], ["M7", 370.92, 156.6], ["M7", 370.92, 178.2], ["M7", 370.92, 199.8], ["M7", 370.92, 221.4], ["M7", 370.92, 243.0], ["M7", 370.92, 264.6], ["M7", 370.92, 286.2], ["M7", 370.92, 307.8], ["M7", 370.92, 329.4], ["M7", 381.72, 5.4], ["M7", 381.72, 27.0], ["M7", 381.72, 48.6], ["M7", 381.72, 70.2], ["M7", 381.72, 91.8], ["M7", 381.72, 113.4], ["M7", 381.72, 135.0], ["M7", 381.72, 156.6], ["M7", 381.72, 178.2], ["M7", 381.72, 199.8], ["M7", 381.72, 221.4], ["M7", 381.72, 243.0], ["M7", 381.72, 264.6], ["M7", 381.72, 286.2], ["M7", 381.72, 307.8], ["M7", 381.72, 329.4], ["M7", 392.52, 5.4], ["M7", 392.52, 27.0], ["M7", 392.52, 48.6], ["M7", 392.52, 70.2], ["M7", 392.52, 91.8], ["M7", 392.52, 113.4], ["M7", 392.52, 135.0], ["M7", 392.52, 156.6], ["M7", 392.52, 178.2], ["M7", 392.52, 199.8], ["M7", 392.52, 221.4], ["M7", 392.52, 243.0], ["M7", 392.52, 264.6], ["M7", 392.52, 286.2], ["M7", 392.52, 307.8], ["M7", 392.52, 329.4], ["M7", 403.32, 5.4], ["M7", 403.32, 27.0], ["M7", 403.32, 48.6], ["M7", 403.32, 70.2], ["M7", 403.32, 91.8], ["M7", 403.32, 113.4], ["M7", 403.32, 135.0], ["M7", 403.32, 156.6], ["M7", 403.32, 178.2], ["M7", 403.32, 199.8], ["M7", 403.32, 221.4], ["M7", 403.32, 243.0], ["M7", 403.32, 264.6], ["M7", 403.32, 286.2], ["M7", 403.32, 307.8], ["M7", 403.32, 329.4], ["M7", 414.12, 5.4], ["M7", 414.12, 27.0], ["M7", 414.12, 48.6], ["M7", 414.12, 70.2], ["M7", 414.12, 91.8], ["M7", 414.12, 113.4], ["M7", 414.12, 135.0], ["M7", 414.12, 156.6], ["M7", 414.12, 178.2], ["M7", 414.12, 199.8], ["M7", 414.12, 221.4], ["M7", 414.12, 243.0], ["M7", 414.12, 264.6], ["M7", 414.12, 286.2], ["M7", 414.12, 307.8], ["M7", 414.12, 329.4], ["M7", 424.92, 5.4], ["M7", 424.92, 27.0], ["M7", 424.92, 48.6], ["M7", 424.92, 70.2], ["M7", 424.92, 91.8], ["M7", 424.92, 113.4], ["M7", 424.92, 135.0], ["M7", 424.92, 156.6], ["M7", 424.92, 178.2], ["M7", 424.92, 199.8], ["M7", 424.92, 221.4], ["M7", 424.92, 243.0], ["M7", 424.92, 264.6], ["M7", 424.92, 286.2], ["M7", 424.92, 307.8], ["M7", 424.92, 329.4], ["M7", 435.72, 5.4], ["M7", 435.72, 27.0], ["M7", 435.72, 48.6], ["M7", 435.72, 70.2], ["M7", 435.72, 91.8], ["M7", 435.72, 113.4], ["M7", 435.72, 135.0], ["M7", 435.72, 156.6], ["M7", 435.72, 178.2], ["M7", 435.72, 199.8], ["M7", 435.72, 221.4], ["M7", 435.72, 243.0], ["M7", 435.72, 264.6], ["M7", 435.72, 286.2], ["M7", 435.72, 307.8], ["M7", 435.72, 329.4], ["M7", 446.52, 5.4], ["M7", 446.52, 27.0], ["M7", 446.52, 48.6], ["M7", 446.52, 70.2], ["M7", 446.52, 91.8], ["M7", 446.52, 113.4], ["M7", 446.52, 135.0], ["M7", 446.52, 156.6], ["M7", 446.52, 178.2], ["M7", 446.52, 199.8], ["M7", 446.52, 221.4], ["M7", 446.52, 243.0], ["M7", 446.52, 264.6], ["M7", 446.52, 286.2], ["M7", 446.52, 307.8], ["M7", 446.52, 329.4], ["M7", 457.32, 5.4], ["M7", 457.32, 27.0], ["M7", 457.32, 48.6], ["M7", 457.32, 70.2], ["M7", 457.32, 91.8], ["M7", 457.32, 113.4], ["M7", 457.32, 135.0], ["M7", 457.32, 156.6], ["M7", 457.32, 178.2], ["M7", 457.32, 199.8], ["M7", 457.32, 221.4], ["M7", 457.32, 243.0], ["M7", 457.32, 264.6], ["M7", 457.32, 286.2], ["M7", 457.32, 307.8], ["M7", 457.32, 329.4], ["M7", 468.12, 5.4], ["M7", 468.12, 27.0], ["M7", 468.12, 48.6], ["M7", 468.12, 70.2], ["M7", 468.12, 91.8], ["M7", 468.12, 113.4], ["M7", 468.12, 135.0], ["M7", 468.12, 156.6], ["M7", 468.12, 178.2], ["M7", 468.12, 199.8], ["M7", 468.12, 221.4], ["M7", 468.12, 243.0], ["M7", 468.12, 264.6], ["M7", 468.12, 286.2], ["M7", 468.12, 307.8], ["M7", 468.12, 329.4], ["M7", 478.92, 5.4], ["M7", 478.92, 27.0], ["M7", 478.92, 48.6], ["M7", 478.92, 70.2], ["M7", 478.92, 91.8], ["M7", 478.92, 113.4], ["M7", 478.92, 135.0], ["M7", 478.92, 156.6], ["M7", 478.92, 178.2], ["M7", 478.92, 199.8], ["M7", 478.92, 221.4], ["M7", 478.92, 243.0], ["M7", 478.92, 264.6], ["M7", 478.92, 286.2], ["M7", 478.92, 307.8], ["M7", 478.92, 329.4], ["M7", 489.72, 5.4], ["M7", 489.72, 27.0], ["M7", 489.72, 48.6], ["M7", 489.72, 70.2], ["M7", 489.72, 91.8], ["M7", 489.72, 113.4], ["M7", 489.72, 135.0], ["M7", 489.72, 156.6], ["M7", 489.72, 178.2], ["M7", 489.72, 199.8], ["M7", 489.72, 221.4], ["M7", 489.72, 243.0], ["M7", 489.72, 264.6], ["M7", 489.72, 286.2], ["M7", 489.72, 307.8], ["M7", 489.72, 329.4], ["M7", 500.52, 5.4], ["M7", 500.52, 27.0], ["M7", 500.52, 48.6], ["M7", 500.52, 70.2], ["M7", 500.52, 91.8], ["M7", 500.52, 113.4], ["M7", 500.52, 135.0], ["M7", 500.52, 156.6], ["M7", 500.52, 178.2], ["M7", 500.52, 199.8], ["M7", 500.52, 221.4], ["M7", 500.52, 243.0], ["M7", 500.52, 264.6], ["M7", 500.52, 286.2], ["M7", 500.52, 307.8], ["M7", 500.52, 329.4], ["M7", 511.32, 5.4], ["M7", 511.32, 27.0], ["M7", 511.32, 48.6], ["M7", 511.32, 70.2], ["M7", 511.32, 91.8], ["M7", 511.32, 113.4], ["M7", 511.32, 135.0], ["M7", 511.32, 156.6], ["M7", 511.32, 178.2], ["M7", 511.32, 199.8], ["M7", 511.32, 221.4], ["M7", 511.32, 243.0], ["M7", 511.32, 264.6], ["M7", 511.32, 286.2], ["M7", 511.32, 307.8], ["M7", 511.32, 329.4], ["M7", 522.12, 5.4], ["M7", 522.12, 27.0], ["M7", 522.12, 48.6], ["M7", 522.12, 70.2], ["M7", 522.12, 91.8], ["M7", 522.12, 113.4], ["M7", 522.12, 135.0], ["M7", 522.12, 156.6], ["M7", 522.12, 178.2], ["M7", 522.12, 199.8], ["M7", 522.12, 221.4], ["M7", 522.12, 243.0], ["M7", 522.12, 264.6], ["M7", 522.12, 286.2], ["M7", 522.12, 307.8], ["M7", 522.12, 329.4], ["M7", 532.92, 5.4], ["M7", 532.92, 27.0], ["M7", 532.92, 48.6], ["M7", 532.92, 70.2], ["M7", 532.92, 91.8], ["M7", 532.92, 113.4], ["M7", 532.92, 135.0], ["M7", 532.92, 156.6], ["M7", 532.92, 178.2], ["M7", 532.92, 199.8], ["M7", 532.92, 221.4], ["M7", 532.92, 243.0], ["M7", 532.92, 264.6], ["M7", 532.92, 286.2], ["M7", 532.92, 307.8], ["M7", 532.92, 329.4], ["M7", 543.72, 5.4], ["M7", 543.72, 27.0], ["M7", 543.72, 48.6], ["M7", 543.72, 70.2], ["M7", 543.72, 91.8], ["M7", 543.72, 113.4], ["M7", 543.72, 135.0], ["M7", 543.72, 156.6], ["M7", 543.72, 178.2], ["M7", 543.72, 199.8], ["M7", 543.72, 221.4], ["M7", 543.72, 243.0], ["M7", 543.72, 264.6], ["M7", 543.72, 286.2], ["M7", 543.72, 307.8], ["M7", 543.72, 329.4], ["M7", 554.52, 5.4], ["M7", 554.52, 27.0], ["M7", 554.52, 48.6], ["M7", 554.52, 70.2], ["M7", 554.52, 91.8], ["M7", 554.52, 113.4], ["M7", 554.52, 135.0], ["M7", 554.52, 156.6], ["M7", 554.52, 178.2], ["M7", 554.52, 199.8], ["M7", 554.52, 221.4], ["M7", 554.52, 243.0], ["M7", 554.52, 264.6], ["M7", 554.52, 286.2], ["M7", 554.52, 307.8], ["M7", 554.52, 329.4], ["M7", 565.32, 5.4], ["M7", 565.32, 27.0], ["M7", 565.32, 48.6], ["M7", 565.32, 70.2], ["M7", 565.32, 91.8], ["M7", 565.32, 113.4], ["M7", 565.32, 135.0], ["M7", 565.32, 156.6], ["M7", 565.32, 178.2], ["M7", 565.32, 199.8], ["M7", 565.32, 221.4], ["M7", 565.32, 243.0], ["M7", 565.32, 264.6], ["M7", 565.32, 286.2], ["M7", 565.32, 307.8], ["M7", 565.32, 329.4], ["M7", 576.12, 5.4], ["M7", 576.12, 27.0], ["M7", 576.12, 48.6], ["M7", 576.12, 70.2], ["M7", 576.12, 91.8], ["M7", 576.12, 113.4], ["M7", 576.12, 135.0], ["M7", 576.12, 156.6], ["M7", 576.12, 178.2], ["M7", 576.12, 199.8], ["M7", 576.12, 221.4], ["M7", 576.12, 243.0], ["M7", 576.12, 264.6], ["M7", 576.12, 286.2], ["M7", 576.12, 307.8], ["M7", 576.12, 329.4], ["M7", 586.92, 5.4], ["M7", 586.92, 27.0], ["M7", 586.92, 48.6], ["M7", 586.92, 70.2], ["M7", 586.92, 91.8], ["M7", 586.92, 113.4], ["M7", 586.92, 135.0], ["M7", 586.92, 156.6], ["M7", 586.92, 178.2], ["M7", 586.92, 199.8], ["M7", 586.92, 221.4], ["M7", 586.92, 243.0], ["M7", 586.92, 264.6], ["M7", 586.92, 286.2], ["M7", 586.92, 307.8], ["M7", 586.92, 329.4], ["M7", 597.72, 5.4], ["M7", 597.72, 27.0], ["M7", 597.72, 48.6], ["M7", 597.72, 70.2], ["M7", 597.72, 91.8], ["M7", 597.72, 113.4], ["M7", 597.72, 135.0], ["M7", 597.72, 156.6], ["M7", 597.72, 178.2], ["M7", 597.72, 199.8], ["M7", 597.72, 221.4], ["M7", 597.72, 243.0], ["M7", 597.72, 264.6], ["M7", 597.72, 286.2], ["M7", 597.72, 307.8], ["M7", 597.72, 329.4], ["M7", 608.52, 5.4], ["M7", 608.52, 27.0], ["M7", 608.52, 48.6], ["M7", 608.52, 70.2], ["M7", 608.52, 91.8], ["M7", 608.52, 113.4], ["M7", 608.52, 135.0], ["M7", 608.52, 156.6], ["M7", 608.52, 178.2], ["M7", 608.52, 199.8], ["M7", 608.52, 221.4], ["M7", 608.52, 243.0], ["M7", 608.52, 264.6], ["M7", 608.52, 286.2], ["M7", 608.52, 307.8], ["M7", 608.52, 329.4], ["M7", 619.32, 5.4], ["M7", 619.32, 27.0], ["M7", 619.32, 48.6], ["M7", 619.32, 70.2], ["M7", 619.32, 91.8], ["M7", 619.32, 113.4], ["M7", 619.32, 135.0], ["M7", 619.32, 156.6], ["M7", 619.32, 178.2], ["M7", 619.32, 199.8], ["M7", 619.32, 221.4], ["M7", 619.32, 243.0], ["M7", 619.32, 264.6], ["M7", 619.32, 286.2], ["M7", 619.32, 307.8], ["M7", 619.32, 329.4], ["M7", 630.12, 5.4], ["M7", 630.12, 27.0], ["M7", 630.12, 48.6], ["M7", 630.12, 70.2], ["M7", 630.12, 91.8], ["M7", 630.12, 113.4], ["M7", 630.12, 135.0], ["M7", 630.12, 156.6], ["M7", 630.12, 178.2], ["M7", 630.12, 199.8], ["M7", 630.12, 221.4], ["M7", 630.12, 243.0], ["M7", 630.12, 264.6], ["M7", 630.12, 286.2], ["M7", 630.12, 307.8], ["M7", 630.12, 329.4], ["M7", 640.92, 5.4], ["M7", 640.92, 27.0], ["M7", 640.92, 48.6], ["M7", 640.92, 70.2], ["M7", 640.92, 91.8], ["M7", 640.92, 113.4], ["M7", 640.92, 135.0], ["M7", 640.92, 156.6], ["M7", 640.92, 178.2], ["M7", 640.92, 199.8], ["M7", 640.92, 221.4], ["M7", 640.92, 243.0], ["M7", 640.92, 264.6], ["M7", 640.92, 286.2], ["M7", 640.92, 307.8], ["M7", 640.92, 329.4], ["M7", 651.72, 5.4], ["M7", 651.72, 27.0], ["M7", 651.72, 48.6], ["M7", 651.72, 70.2], ["M7", 651.72, 91.8], ["M7", 651.72, 113.4], ["M7", 651.72, 135.0], ["M7", 651.72, 156.6], ["M7", 651.72, 178.2], ["M7", 651.72, 199.8], ["M7", 651.72, 221.4], ["M7", 651.72, 243.0], ["M7", 651.72, 264.6], ["M7", 651.72, 286.2], ["M7", 651.72, 307.8], ["M7", 651.72, 329.4], ["M7", 662.52, 5.4], ["M7", 662.52, 27.0], ["M7", 662.52, 48.6], ["M7", 662.52, 70.2], ["M7", 662.52, 91.8], ["M7", 662.52, 113.4], ["M7", 662.52, 135.0], ["M7", 662.52, 156.6], ["M7", 662.52, 178.2], ["M7", 662.52, 199.8], ["M7", 662.52, 221.4], ["M7", 662.52, 243.0], ["M7", 662.52, 264.6], ["M7", 662.52, 286.2], ["M7", 662.52, 307.8], ["M7", 662.52, 329.4], ["M7", 673.32, 5.4], ["M7", 673.32, 27.0], ["M7", 673.32, 48.6], ["M7", 673.32, 70.2], ["M7", 673.32, 91.8], ["M7", 673.32, 113.4], ["M7", 673.32, 135.0], ["M7", 673.32, 156.6], ["M7", 673.32, 178.2], ["M7", 673.32, 199.8], ["M7", 673.32, 221.4], ["M7", 673.32, 243.0], ["M7", 673.32, 264.6], ["M7", 673.32, 286.2], ["M7", 673.32, 307.8], ["M7", 673.32, 329.4], ["M7", 684.12, 5.4], ["M7", 684.12, 27.0], ["M7", 684.12, 48.6], ["M7", 684.12, 70.2], ["M7", 684.12, 91.8], ["M7", 684.12, 113.4], ["M7", 684.12, 135.0], ["M7", 684.12, 156.6], ["M7", 684.12, 178.2], ["M7", 684.12, 199.8], ["M7", 684.12, 221.4], ["M7", 684.12, 243.0], ["M7", 684.12, 264.6], ["M7", 684.12, 286.2], ["M7", 684.12, 307.8], ["M7", 684.12, 329.4]]
sources.VSS = [["M7", 3.08, 16.2], ["M7", 3.08, 37.8], ["M7", 3.08, 59.4], ["M7", 3.08, 81.0], ["M7", 3.08, 102.6], ["M7", 3.08, 124.2], ["M7", 3.08, 145.8], ["M7", 3.08, 167.4], ["M7", 3.08, 189.0], ["M7", 3.08, 210.6], ["M7", 3.08, 232.2], ["M7", 3.08, 253.8], ["M7", 3.08, 275.4], ["M7", 3.08, 297.0], ["M7", 3.08, 318.6], ["M7", 3.08, 340.2], ["M7", 13.88, 16.2], ["M7", 13.88, 37.8], ["M7", 13.88, 59.4], ["M7", 13.88, 81.0], ["M7", 13.88, 102.6], ["M7", 13.88, 124.2], ["M7", 13.88, 145.8], ["M7", 13.88, 167.4], ["M7", 13.88, 189.0], ["M7", 13.88, 210.6], ["M7", 13.88, 232.2], ["M7", 13.88, 253.8], ["M7", 13.88, 275.4], ["M7", 13.88, 297.0], ["M7", 13.88, 318.6], ["M7", 13.88, 340.2], ["M7", 24.68, 16.2], ["M7", 24.68, 37.8], ["M7", 24.68, 59.4], ["M7", 24.68, 81.0], ["M7", 24.68, 102.6], ["M7", 24.68, 124.2], ["M7", 24.68, 145.8], ["M7", 24.68, 167.4], ["M7", 24.68, 189.0], ["M7", 24.68, 210.6], ["M7", 24.68, 232.2], ["M7", 24.68, 253.8], ["M7", 24.68, 275.4], ["M7", 24.68, 297.0], ["M7", 24.68, 318.6], ["M7", 24.68, 340.2], ["M7", 35.48, 16.2], ["M7", 35.48, 37.8], ["M7", 35.48, 59.4], ["M7", 35.48, 81.0], ["M7", 35.48, 102.6], ["M7", 35.48, 124.2], ["M7", 35.48, 145.8], ["M7", 35.48, 167.4], ["M7", 35.48, 189.0], ["M7", 35.48, 210.6], ["M7", 35.48, 232.2], ["M7", 35.48, 253.8], ["M7", 35.48, 275.4], ["M7", 35.48, 297.0], ["M7", 35.48, 318.6], ["M7", 35.48, 340.2], ["M7", 46.28, 16.2], ["M7", 46.28, 37.8], ["M7", 46.28, 59.4], ["M7", 46.28, 81.0], ["M7", 46.28, 102.6], ["M7", 46.28, 124.2], ["M7", 46.28, 145.8], ["M7", 46.28, 167.4], ["M7", 46.28, 189.0], ["M7", 46.28, 210.6], ["M7", 46.28, 232.2], ["M7", 46.28, 253.8], ["M7", 46.28, 275.4], ["M7", 46.28, 297.0], ["M7", 46.28, 318.6], ["M7", 46.28, 340.2], ["M7", 57.08, 16.2], ["M7", 57.08, 37.8], ["M7", 57.08, 59.4], ["M7", 57.08, 81.0], ["M7", 57.08, 102.6], ["M7", 57.08, 124.2], ["M7", 57.08, 145.8], ["M7", 57.08, 167.4], ["M7", 57.08, 189.0], ["M7", 57.08, 210.6], ["M7", 57.08, 232.2], ["M7", 57.08, 253.8], ["M7", 57.08, 275.4], ["M7", 57.08, 297.0], ["M7", 57.08, 318.6], ["M7", 57.08, 340.2], ["M7", 67.88, 16.2], ["M7", 67.88, 37.8], ["M7", 67.88, 59.4], ["M7", 67.88, 81.0], ["M7", 67.88, 102.6], ["M7", 67.88, 124.2], ["M7", 67.88, 145.8], ["M7", 67.88, 167.4], ["M7", 67.88, 189.0], ["M7", 67.88, 210.6], ["M7", 67.88, 232.2], ["M7", 67.88, 253.8], ["M7", 67.88, 275.4], ["M7", 67.88, 297.0], ["M7", 67.88, 318.6], ["M7", 67.88, 340.2], ["M7", 78.68, 16.2], ["M7", 78.68, 37.8], ["M7", 78.68, 59.4], ["M7", 78.68, 81.0], ["M7", 78.68, 102.6], ["M7", 78.68, 124.2], ["M7", 78.68, 145.8], ["M7", 78.68, 167.4], ["M7", 78.68, 189.0], ["M7", 78.68, 210.6], ["M7", 78.68, 232.2], ["M7", 78.68, 253.8], ["M7", 78.68, 275.4], ["M7", 78.68, 297.0], ["M7", 78.68, 318.6], ["M7", 78.68, 340.2], ["M7", 89.48, 16.2], ["M7", 89.48, 37.8], ["M7", 89.48, 59.4], ["M7", 89.48, 81.0], ["M7", 89.48, 102.6], ["M7", 89.48, 124.2], ["M7", 89.48, 145.8], ["M7", 89.48, 167.4], ["M7", 89.48, 189.0], ["M7", 89.48, 210.6], ["M7", 89.48, 232.2], ["M7", 89.48, 253.8], ["M7", 89.48, 275.4], ["M7", 89.48, 297.0], ["M7", 89.48, 318.6], ["M7", 89.48, 340.2], ["M7", 100.28, 16.2], ["M7", 100.28, 37.8], ["M7", 100.28, 59.4], ["M7", 100.28, 81.0], ["M7", 100.28, 102.6], ["M7", 100.28, 124.2], ["M7", 100.28, 145.8], ["M7", 100.28, 167.4], ["M7", 100.28, 189.0], ["M7", 100.28, 210.6], ["M7", 100.28, 232.2], ["M7", 100.28, 253.8], ["M7", 100.28, 275.4], ["M7", 100.28, 297.0], ["M7", 100.28, 318.6], ["M7", 100.28, 340.2], ["M7", 111.08, 16.2], ["M7", 111.08, 37.8], ["M7", 111.08, 59.4], ["M7", 111.08, 81.0], ["M7", 111.08, 102.6], ["M7", 111.08, 124.2], ["M7", 111.08, 145.8], ["M7", 111.08, 167.4], ["M7", 111.08, 189.0], ["M7", 111.08, 210.6], ["M7", 111.08, 232.2], ["M7", 111.08, 253.8], ["M7", 111.08, 275.4], ["M7", 111.08, 297.0], ["M7", 111.08, 318.6], ["M7", 111.08, 340.2], ["M7", 121.88, 16.2], ["M7", 121.88, 37.8], ["M7", 121.88, 59.4], ["M7", 121.88, 81.0], ["M7", 121.88, 102.6], ["M7", 121.88, 124.2], ["M7", 121.88, 145.8], ["M7", 121.88, 167.4], ["M7", 121.88, 189.0], ["M7", 121.88, 210.6], ["M7", 121.88, 232.2], ["M7", 121.88, 253.8], ["M7", 121.88, 275.4], ["M7", 121.88, 297.0], ["M7", 121.88, 318.6], ["M7", 121.88, 340.2], ["M7", 132.68, 16.2], ["M7", 132.68, 37.8], ["M7", 132.68, 59.4], ["M7", 132.68, 81.0], ["M7", 132.68, 102.6], ["M7", 132.68, 124.2], ["M7", 132.68, 145.8], ["M7", 132.68, 167.4], ["M7", 132.68, 189.0], ["M7", 132.68, 210.6], ["M7", 132.68, 232.2], ["M7", 132.68, 253.8], ["M7", 132.68, 275.4], ["M7", 132.68, 297.0], ["M7", 132.68, 318.6], ["M7", 132.68, 340.2], ["M7", 143.48, 16.2], ["M7", 143.48, 37.8], ["M7", 143.48, 59.4], ["M7", 143.48, 81.0], ["M7", 143.48, 102.6], ["M7", 143.48, 124.2], ["M7", 143.48, 145.8], ["M7", 143.48, 167.4], ["M7", 143.48, 189.0], ["M7", 143.48, 210.6], ["M7", 143.48, 232.2], ["M7", 143.48, 253.8], ["M7", 143.48, 275.4], ["M7", 143.48, 297.0], ["M7", 143.48, 318.6], ["M7", 143.48, 340.2], ["M7", 154.28, 16.2], ["M7", 154.28, 37.8], ["M7", 154.28, 59.4], ["M7", 154.28, 81.0], ["M7", 154.28, 102.6], ["M7", 154.28, 124.2], ["M7", 154.28, 145.8], ["M7", 154.28, 167.4], ["M7", 154.28, 189.0], ["M7", 154.28, 210.6], ["M7", 154.28, 232.2], ["M7", 154.28, 253.8], ["M7", 154.28, 275.4], ["M7", 154.28, 297.0], ["M7", 154.28, 318.6], ["M7", 154.28, 340.2], ["M7", 165.08, 16.2], ["M7", 165.08, 37.8], ["M7", 165.08, 59.4], ["M7", 165.08, 81.0], ["M7", 165.08, 102.6], ["M7", 165.08, 124.2], ["M7", 165.08, 145.8], ["M7", 165.08, 167.4], ["M7", 165.08, 189.0], ["M7", 165.08, 210.6], ["M7", 165.08, 232.2], ["M7", 165.08, 253.8], ["M7", 165.08, 275.4], ["M7", 165.08, 297.0], ["M7", 165.08, 318.6], ["M7", 165.08, 340.2], ["M7", 175.88, 16.2], ["M7", 175.88, 37.8], ["M7", 175.88, 59.4], ["M7", 175.88, 81.0], ["M7", 175.88, 102.6], ["M7", 175.88, 124.2], ["M7", 175.88, 145.8], ["M7", 175.88, 167.4], ["M7", 175.88, 189.0], ["M7", 175.88, 210.6], ["M7", 175.88, 232.2], ["M7", 175.88, 253.8], ["M7", 175.88, 275.4], ["M7", 175.88, 297.0], ["M7", 175.88, 318.6], ["M7", 175.88, 340.2], ["M7", 186.68, 16.2], ["M7", 186.68, 37.8], ["M7", 186.68, 59.4], ["M7", 186.68, 81.0], ["M7", 186.68, 102.6], ["M7", 186.68, 124.2], ["M7", 186.68, 145.8], ["M7", 186.68, 167.4], ["M7", 186.68, 189.0], ["M7", 186.68, 210.6], ["M7", 186.68, 232.2], ["M7", 186.68, 253.8], ["M7", 186.68, 275.4], ["M7", 186.68, 297.0], ["M7", 186.68, 318.6], ["M7", 186.68, 340.2], ["M7", 197.48, 16.2], ["M7", 197.48, 37.8], ["M7", 197.48, 59.4], ["M7", 197.48, 81.0], ["M7", 197.48, 102.6], ["M7", 197.48, 124.2], ["M7", 197.48, 145.8], ["M7", 197.48, 167.4], ["M7", 197.48, 189.0], ["M7", 197.48, 210.6], ["M7", 197.48, 232.2], ["M7", 197.48, 253.8], ["M7", 197.48, 275.4], ["M7", 197.48, 297.0], ["M7", 197.48, 318.6], ["M7", 197.48, 340.2], ["M7", 208.28, 16.2], ["M7", 208.28, 37.8], ["M7", 208.28, 59.4], ["M7", 208.28, 81.0], ["M7", 208.28, 102.6], ["M7", 208.28, 124.2], ["M7", 208.28, 145.8], ["M7", 208.28, 167.4], ["M7", 208.28, 189.0], ["M7", 208.28, 210.6], ["M7", 208.28, 232.2], ["M7", 208.28, 253.8], ["M7", 208.28, 275.4], ["M7", 208.28, 297.0], ["M7", 208.28, 318.6], ["M7", 208.28, 340.2], ["M7", 219.08, 16.2], ["M7", 219.08, 37.8], ["M7", 219.08, 59.4], ["M7", 219.08, 81.0], ["M7", 219.08, 102.6], ["M7", 219.08, 124.2], ["M7", 219.08, 145.8], ["M7", 219.08, 167.4], ["M7", 219.08, 189.0], ["M7", 219.08, 210.6], ["M7", 219.08, 232.2], ["M7", 219.08, 253.8], ["M7", 219.08, 275.4], ["M7", 219.08, 297.0], ["M7", 219.08, 318.6], ["M7", 219.08, 340.2], ["M7", 229.88, 16.2], ["M7", 229.88, 37.8], ["M7", 229.88, 59.4], ["M7", 229.88, 81.0], ["M7", 229.88, 102.6], ["M7", 229.88, 124.2], ["M7", 229.88, 145.8], ["M7", 229.88, 167.4], ["M7", 229.88, 189.0], ["M7", 229.88, 210.6], ["M7", 229.88, 232.2], ["M7", 229.88, 253.8], ["M7", 229.88, 275.4], ["M7", 229.88, 297.0], ["M7", 229.88, 318.6], ["M7", 229.88, 340.2], ["M7", 240.68, 16.2], ["M7", 240.68, 37.8], ["M7", 240.68, 59.4], ["M7", 240.68, 81.0], ["M7", 240.68, 102.6], ["M7", 240.68, 124.2], ["M7", 240.68, 145.8], ["M7", 240.68, 167.4], ["M7", 240.68, 189.0], ["M7", 240.68, 210.6], ["M7", 240.68, 232.2], ["M7", 240.68, 253.8], ["M7", 240.68, 275.4], ["M7", 240.68, 297.0], ["M7", 240.68, 318.6], ["M7", 240.68, 340.2], ["M7", 251.48, 16.2], ["M7", 251.48, 37.8], ["M7", 251.48, 59.4], ["M7", 251.48, 81.0], ["M7", 251.48, 102.6], ["M7", 251.48, 124.2], ["M7", 251.48, 145.8], ["M7", 251.48, 167.4], ["M7", 251.48, 189.0], ["M7", 251.48, 210.6], ["M7", 251.48, 232.2], ["M7", 251.48, 253.8], ["M7", 251.48, 275.4], ["M7", 251.48, 297.0], ["M7", 251.48, 318.6], ["M7", 251.48, 340.2], ["M7", 262.28, 16.2], ["M7", 262.28, 37.8], ["M7", 262.28, 59.4], ["M7", 262.28, 81.0], ["M7", 262.28, 102.6], ["M7", 262.28, 124.2], ["M7", 262.28, 145.8], ["M7", 262.28, 167.4], ["M7", 262.28, 189.0], ["M7", 262.28, 210.6], ["M7", 262.28, 232.2], ["M7", 262.28, 253.8], ["M7", 262.28, 275.4], ["M7", 262.28, 297.0], ["M7", 262.28, 318.6], ["M7", 262.28, 340.2], ["M7", 273.08, 16.2], ["M7", 273.08, 37.8], ["M7", 273.08, 59.4], ["M7", 273.08, 81.0], ["M7", 273.08, 102.6], ["M7", 273.08, 124.2], ["M7", 273.08, 145.8], ["M7", 273.08, 167.4], ["M7", 273.08, 189.0], ["M7", 273.08, 210.6], ["M7", 273.08, 232.2], ["M7", 273.08, 253.8], ["M7", 273.08, 275.4], ["M7", 273.08, 297.0], ["M7", 273.08, 318.6], ["M7", 273.08, 340.2], ["M7", 283.88, 16.2], ["M7", 283.88, 37.8], ["M7", 283.88, 59.4], ["M7", 283.88, 81.0], ["M7", 283.88, 102.6], ["M7", 283.88, 124.2], ["M7", 283.88, 145.8], ["M7", 283.88, 167.4], ["M7", 283.88, 189.0], ["M7", 283.88, 210.6], ["M7", 283.88, 232.2], ["M7", 283.88, 253.8], ["M7", 283.88, 275.4], ["M7", 283.88, 297.0], ["M7", 283.88, 318.6], ["M7", 283.88, 340.2], ["M7", 294.68, 16.2], ["M7", 294.68, 37.8], ["M7", 294.68, 59.4], ["M7", 294.68, 81.0], ["M7", 294.68, 102.6], ["M7", 294.68, 124.2], ["M7", 294.68, 145.8], ["M7", 294.68, 167.4], ["M7", 294.68, 189.0], ["M7", 294.68, 210.6], ["M7", 294.68, 232.2], ["M7", 294.68, 253.8], ["M7", 294.68, 275.4], ["M7", 294.68, 297.0], ["M7", 294.68, 318.6], ["M7", 294.68, 340.2], ["M7", 305.48, 16.2], ["M7", 305.48, 37.8], ["M7", 305.48, 59.4], ["M7", 305.48, 81.0], ["M7", 305.48, 102.6], ["M7", 305.48, 124.2], ["M7", 305.48, 145.8], ["M7", 305.48, 167.4], ["M7", 305.48, 189.0], ["M7", 305.48, 210.6], ["M7", 305.48, 232.2], ["M7", 305.48, 253.8], ["M7", 305.48, 275.4], ["M7", 305.48, 297.0], ["M7", 305.48, 318.6], ["M7", 305.48, 340.2], ["M7", 316.28, 16.2], ["M7", 316.28, 37.8], ["M7", 316.28, 59.4], ["M7", 316.28, 81.0], ["M7", 316.28, 102.6], ["M7", 316.28, 124.2], ["M7", 316.28, 145.8], ["M7", 316.28, 167.4], ["M7", 316.28, 189.0], ["M7", 316.28, 210.6], ["M7", 316.28, 232.2], ["M7", 316.28, 253.8], ["M7", 316.28, 275.4], ["M7", 316.28, 297.0], ["M7", 316.28, 318.6], ["M7", 316.28, 340.2], ["M7", 327.08, 16.2], ["M7", 327.08, 37.8], ["M7", 327.08, 59.4], ["M7", 327.08, 81.0], ["M7", 327.08, 102.6], ["M7", 327.08, 124.2], ["M7", 327.08, 145.8], ["M7", 327.08, 167.4], ["M7", 327.08, 189.0], ["M7", 327.08, 210.6], ["M7", 327.08, 232.2], ["M7", 327.08, 253.8], ["M7", 327.08, 275.4], ["M7", 327.08, 297.0], ["M7", 327.08, 318.6], ["M7", 327.08, 340.2], ["M7", 337.88, 16.2], ["M7", 337.88, 37.8], ["M7", 337.88, 59.4], ["M7", 337.88, 81.0], ["M7", 337.88, 102.6], ["M7", 337.88, 124.2], ["M7", 337.88, 145.8], ["M7", 337.88, 167.4], ["M7", 337.88, 189.0], ["M7", 337.88, 210.6], ["M7", 337.88, 232.2], ["M7", 337.88, 253.8], ["M7", 337.88, 275.4], ["M7", 337.88, 297.0], ["M7", 337.88, 318.6], ["M7", 337.88, 340.2], ["M7", 348.68, 16.2], ["M7", 348.68, 37.8], ["M7", 348.68, 59.4], ["M7", 348.68, 81.0], ["M7", 348.68, 102.6], ["M7", 348.68, 124.2], ["M7", 348.68, 145.8], ["M7", 348.68, 167.4], ["M7", 348.68, 189.0], ["M7", 348.68, 210.6], ["M7", 348.68, 232.2], ["M7", 348.68, 253.8], ["M7", 348.68, 275.4], ["M7", 348.68, 297.0], ["M7", 348.68, 318.6], ["M7", 348.68, 340.2], ["M7", 359.48, 16.2], ["M7", 359.48, 37.8], ["M7", 359.48, 59.4], ["M7", 359.48, 81.0], ["M7", 359.48, 102.6], ["M7", 359.48, 124.2], ["M7", 359.48, 145.8], ["M7", 359.48, 167.4], ["M7", 359.48, 189.0], ["M7", 359.48, 210.6], ["M7", 359.48, 232.2], ["M7", 359.48, 253.8], ["M7", 359.48, 275.4], ["M7", 359.48, 297.0], ["M7", 359.48, 318.6], ["M7", 359.48, 340.2], ["M7", 370.28, 16.2], ["M7", 370.28, 37.8], ["M7", 370.28, 59.4], ["M7", 370.28, 81.0], ["M7", 370.28, 102.6], ["M7", 370.28, 124.2], ["M7", 370.28, 145.8], ["M7", 370.28, 167.4], ["M7", 370.28, 189.0], ["M7", 370.28, 210.6], ["M7", 370.28, 232.2], ["M7", 370.28, 253.8], ["M7", 370.28, 275.4], ["M7", 370.28, 297.0], ["M7", 370.28, 318.6], ["M7", 370.28, 340.2], ["M7", 381.08, 16.2], ["M7", 381.08, 37.8], ["M7", 381.08, 59.4], ["M7", 381.08, 81.0], ["M7", 381.08, 102.6], ["M7", 381.08, 124.2], ["M7", 381.08, 145.8], ["M7", 381.08, 167.4], ["M7", 381.08, 189.0], ["M7", 381.08, 210.6], ["M7", 381.08, 232.2], ["M7", 381.08, 253.8], ["M7", 381.08, 275.4], ["M7", 381.08, 297.0], ["M7", 381.08, 318.6], ["M7", 381.08, 340.2], ["M7", 391.88, 16.2], ["M7", 391.88, 37.8], ["M7", 391.88, 59.4], ["M7", 391.88, 81.0], ["M7", 391.88, 102.6], ["M7", 391.88, 124.2], ["M7", 391.88, 145.8], ["M7", 391.88, 167.4], ["M7", 391.88, 189.0], ["M7", 391.88, 210.6], ["M7", 391.88, 232.2], ["M7", 391.88, 253.8], ["M7", 391.88, 275.4], ["M7", 391.88, 297.0], ["M7", 391.88, 318.6], ["M7", 391.88, 340.2], ["M7", 402.68, 16.2], ["M7", 402.68, 37.8], ["M7", 402.68, 59.4], ["M7", 402.68, 81.0], ["M7", 402.68, 102.6], ["M7", 402.68, 124.2], ["M7", 402.68, 145.8], ["M7", 402.68, 167.4], ["M7", 402.68, 189.0], ["M7", 402.68, 210.6], ["M7", 402.68, 232.2], ["M7", 402.68, 253.8], ["M7", 402.68, 275.4], ["M7", 402.68, 297.0], ["M7", 402.68, 318.6], ["M7", 402.68, 340.2], ["M7", 413.48, 16.2], ["M7", 413.48, 37.8], ["M7", 413.48, 59.4], ["M7", 413.48, 81.0], ["M7", 413.48, 102.6], ["M7", 413.48, 124.2], ["M7", 413.48, 145.8], ["M7", 413.48, 167.4], ["M7", 413.48, 189.0], ["M7", 413.48, 210.6], ["M7", 413.48, 232.2], ["M7", 413.48, 253.8], ["M7", 413.48, 275.4], ["M7", 413.48, 297.0], ["M7", 413.48, 318.6], ["M7", 413.48, 340.2], ["M7", 424.28, 16.2], ["M7", 424.28, 37.8], ["M7", 424.28, 59.4], ["M7", 424.28, 81.0], ["M7", 424.28, 102.6], ["M7", 424.28, 124.2], ["M7", 424.28, 145.8], ["M7", 424.28, 167.4], ["M7", 424.28, 189.0], ["M7", 424.28, 210.6], ["M7", 424.28, 232.2], ["M7", 424.28, 253.8], ["M7", 424.28, 275.4], ["M7", 424.28, 297.0], ["M7", 424.28, 318.6], ["M7", 424.28, 340.2], ["M7", 435.08, 16.2], ["M7", 435.08, 37.8], ["M7", 435.08, 59.4], ["M7", 435.08, 81.0], ["M7", 435.08, 102.6], ["M7", 435.08, 124.2], ["M7", 435.08, 145.8], ["M7", 435.08, 167.4], ["M7", 435.08, 189.0], ["M7", 435.08, 210.6], ["M7", 435.08, 232.2], ["M7", 435.08, 253.8], ["M7", 435.08, 275.4], ["M7", 435.08, 297.0], ["M7", 435.08, 318.6], ["M7", 435.08, 340.2], ["M7", 445.88, 16.2], ["M7", 445.88, 37.8], ["M7", 445.88, 59.4], ["M7", 445.88, 81.0], ["M7", 445.88, 102.6], ["M7", 445.88, 124.2], ["M7", 445.88, 145.8], ["M7", 445.88, 167.4], ["M7", 445.88, 189.0], ["M7", 445.88, 210.6], ["M7", 445.88, 232.2], ["M7", 445.88, 253.8], ["M7", 445.88, 275.4], ["M7", 445.88, 297.0], ["M7", 445.88, 318.6], ["M7", 445.88, 340.2], ["M7", 456.68, 16.2], ["M7", 456.68, 37.8], ["M7", 456.68, 59.4], ["M7", 456.68, 81.0], ["M7", 456.68, 102.6], ["M7", 456.68, 124.2], ["M7", 456.68, 145.8], ["M7", 456.68, 167.4], ["M7", 456.68, 189.0], ["M7", 456.68, 210.6], ["M7", 456.68, 232.2], ["M7", 456.68, 253.8], ["M7", 456.68, 275.4], ["M7", 456.68, 297.0], ["M7", 456.68, 318.6], ["M7", 456.68, 340.2], ["M7", 467.48, 16.2], ["M7", 467.48, 37.8], ["M7", 467.48, 59.4], ["M7", 467.48, 81.0], ["M7", 467.48, 102.6], ["M7", 467.48, 124.2], ["M7", 467.48, 145.8], ["M7", 467.48, 167.4], ["M7", 467.48, 189.0], ["M7", 467.48, 210.6], ["M7", 467.48, 232.2], ["M7", 467.48, 253.8], ["M7", 467.48, 275.4], ["M7", 467.48, 297.0], ["M7", 467.48, 318.6], ["M7", 467.48, 340.2], ["M7", 478.28, 16.2], ["M7", 478.28, 37.8], ["M7", 478.28, 59.4], ["M7", 478.28, 81.0], ["M7", 478.28, 102.6], ["M7", 478.28, 124.2], ["M7", 478.28, 145.8], ["M7", 478.28, 167.4], ["M7", 478.28, 189.0], ["M7", 478.28, 210.6], ["M7", 478.28, 232.2], ["M7", 478.28, 253.8], ["M7", 478.28, 275.4], ["M7", 478.28, 297.0], ["M7", 478.28, 318.6], ["M7", 478.28, 340.2], ["M7", 489.08, 16.2], ["M7", 489.08, 37.8], ["M7", 489.08, 59.4], ["M7", 489.08, 81.0], ["M7", 489.08, 102.6], ["M7", 489.08, 124.2], ["M7", 489.08, 145.8], ["M7", 489.08, 167.4], ["M7", 489.08, 189.0], ["M7", 489.08, 210.6], ["M7", 489.08, 232.2], ["M7", 489.08, 253.8], ["M7", 489.08, 275.4], ["M7", 489.08, 297.0], ["M7", 489.08, 318.6], ["M7", 489.08, 340.2], ["M7", 499.88, 16.2], ["M7", 499.88, 37.8], ["M7", 499.88, 59.4], ["M7", 499.88, 81.0], ["M7", 499.88, 102.6], ["M7", 499.88, 124.2], ["M7", 499.88, 145.8], ["M7", 499.88, 167.4], ["M7", 499.88, 189.0], ["M7", 499.88, 210.6], ["M7", 499.88, 232.2], ["M7", 499.88, 253.8], ["M7", 499.88, 275.4], ["M7", 499.88, 297.0], ["M7", 499.88, 318.6], ["M7", 499.88, 340.2], ["M7", 510.68, 16.2], ["M7", 510.68, 37.8], ["M7", 510.68, 59.4], ["M7", 510.68, 81.0], ["M7", 510.68, 102.6], ["M7", 510.68, 124.2], ["M7", 510.68, 145.8], ["M7", 510.68, 167.4], ["M7", 510.68, 189.0], ["M7", 510.68, 210.6], ["M7", 510.68, 232.2], ["M7", 510.68, 253.8], ["M7", 510.68, 275.4], ["M7", 510.68, 297.0], ["M7", 510.68, 318.6], ["M7", 510.68, 340.2], ["M7", 521.48, 16.2], ["M7", 521.48, 37.8], ["M7", 521.48, 59.4], ["M7", 521.48, 81.0], ["M7", 521.48, 102.6], ["M7", 521.48, 124.2], ["M7", 521.48, 145.8], ["M7", 521.48, 167.4], ["M7", 521.48, 189.0], ["M7", 521.48, 210.6], ["M7", 521.48, 232.2], ["M7", 521.48, 253.8], ["M7", 521.48, 275.4], ["M7", 521.48, 297.0], ["M7", 521.48, 318.6], ["M7", 521.48, 340.2], ["M7", 532.28, 16.2], ["M7", 532.28, 37.8], ["M7", 532.28, 59.4], ["M7", 532.28, 81.0], ["M7", 532.28, 102.6], ["M7", 532.28, 124.2], ["M7", 532.28, 145.8], ["M7", 532.28, 167.4], ["M7", 532.28, 189.0], ["M7", 532.28, 210.6], ["M7", 532.28, 232.2], ["M7", 532.28, 253.8], ["M7", 532.28, 275.4], ["M7", 532.28, 297.0], ["M7", 532.28, 318.6], ["M7", 532.28, 340.2], ["M7", 543.08, 16.2], ["M7", 543.08, 37.8], ["M7", 543.08, 59.4], ["M7", 543.08, 81.0], ["M7", 543.08, 102.6], ["M7", 543.08, 124.2], ["M7", 543.08, 145.8], ["M7", 543.08, 167.4], ["M7", 543.08, 189.0], ["M7", 543.08, 210.6], ["M7", 543.08, 232.2], ["M7", 543.08, 253.8], ["M7", 543.08, 275.4], ["M7", 543.08, 297.0], ["M7", 543.08, 318.6], ["M7", 543.08, 340.2], ["M7", 553.88, 16.2], ["M7", 553.88, 37.8], ["M7", 553.88, 59.4], ["M7", 553.88, 81.0], ["M7", 553.88, 102.6], ["M7", 553.88, 124.2], ["M7", 553.88, 145.8], ["M7", 553.88, 167.4], ["M7", 553.88, 189.0], ["M7", 553.88, 210.6], ["M7", 553.88, 232.2], ["M7", 553.88, 253.8], ["M7", 553.88, 275.4], ["M7", 553.88, 297.0], ["M7", 553.88, 318.6], ["M7", 553.88, 340.2], ["M7", 564.68, 16.2], ["M7", 564.68, 37.8], ["M7", 564.68, 59.4], ["M7", 564.68, 81.0], ["M7", 564.68, 102.6], ["M7", 564.68, 124.2], ["M7", 564.68, 145.8], ["M7", 564.68, 167.4], ["M7", 564.68, 189.0], ["M7", 564.68, 210.6], ["M7", 564.68, 232.2], ["M7", 564.68, 253.8], ["M7", 564.68, 275.4], ["M7", 564.68, 297.0], ["M7", 564.68, 318.6], ["M7", 564.68, 340.2], ["M7", 575.48, 16.2], ["M7", 575.48, 37.8], ["M7", 575.48, 59.4], ["M7", 575.48, 81.0], ["M7", 575.48, 102.6], ["M7", 575.48, 124.2], ["M7", 575.48, 145.8], ["M7", 575.48, 167.4], ["M7", 575.48, 189.0], ["M7", 575.48, 210.6], ["M7", 575.48, 232.2], ["M7", 575.48, 253.8], ["M7", 575.48, 275.4], ["M7", 575.48, 297.0], ["M7", 575.48, 318.6], ["M7", 575.48, 340.2], ["M7", 586.28, 16.2], ["M7", 586.28, 37.8], ["M7", 586.28, 59.4], ["M7", 586.28, 81.0], ["M7", 586.28, 102.6], ["M7", 586.28, 124.2], ["M7", 586.28, 145.8], ["M7", 586.28, 167.4], ["M7", 586.28, 189.0], ["M7", 586.28, 210.6], ["M7", 586.28, 232.2], ["M7", 586.28, 253.8], ["M7", 586.28, 275.4], ["M7", 586.28, 297.0], ["M7", 586.28, 318.6], ["M7", 586.28, 340.2], ["M7", 597.08, 16.2], ["M7", 597.08, 37.8], ["M7", 597.08, 59.4], ["M7", 597.08, 81.0], ["M7", 597.08, 102.6], ["M7", 597.08, 124.2], ["M7", 597.08, 145.8], ["M7", 597.08, 167.4], ["M7", 597.08, 189.0], ["M7", 597.08, 210.6], ["M7", 597.08, 232.2], ["M7", 597.08, 253.8], ["M7", 597.08, 275.4], ["M7", 597.08, 297.0], ["M7", 597.08, 318.6], ["M7", 597.08, 340.2], ["M7", 607.88, 16.2], ["M7", 607.88, 37.8], ["M7", 607.88, 59.4], ["M7", 607.88, 81.0], ["M7", 607.88, 102.6], ["M7", 607.88, 124.2], ["M7", 607.88, 145.8], ["M7", 607.88, 167.4], ["M7", 607.88, 189.0], ["M7", 607.88, 210.6], ["M7", 607.88, 232.2], ["M7", 607.88, 253.8], ["M7", 607.88, 275.4], ["M7", 607.88, 297.0], ["M7", 607.88, 318.6], ["M7", 607.88, 340.2], ["M7", 618.68, 16.2], ["M7", 618.68, 37.8], ["M7", 618.68, 59.4], ["M7", 618.68, 81.0], ["M7", 618.68, 102.6], ["M7", 618.68, 124.2], ["M7", 618.68, 145.8], ["M7", 618.68, 167.4], ["M7", 618.68, 189.0], ["M7", 618.68, 210.6], ["M7", 618.68, 232.2], ["M7", 618.68, 253.8], ["M7", 618.68, 275.4], ["M7", 618.68, 297.0], ["M7", 618.68, 318.6], ["M7", 618.68, 340.2], ["M7", 629.48, 16.2], ["M7", 629.48, 37.8], ["M7", 629.48, 59.4], ["M7", 629.48, 81.0], ["M7", 629.48, 102.6], ["M7", 629.48, 124.2], ["M7", 629.48, 145.8], ["M7", 629.48, 167.4], ["M7", 629.48, 189.0], ["M7", 629.48, 210.6], ["M7", 629.48, 232.2], ["M7", 629.48, 253.8], ["M7", 629.48, 275.4], ["M7", 629.48, 297.0], ["M7", 629.48, 318.6], ["M7", 629.48, 340.2], ["M7", 640.28, 16.2], ["M7", 640.28, 37.8], ["M7", 640.28, 59.4], ["M7", 640.28, 81.0], ["M7", 640.28, 102.6], ["M7", 640.28, 124.2], ["M7", 640.28, 145.8], ["M7", 640.28, 167.4], ["M7", 640.28, 189.0], ["M7", 640.28, 210.6], ["M7", 640.28, 232.2], ["M7", 640.28, 253.8], ["M7", 640.28, 275.4], ["M7", 640.28, 297.0], ["M7", 640.28, 318.6], ["M7", 640.28, 340.2], ["M7", 651.08, 16.2], ["M7", 651.08, 37.8], ["M7", 651.08, 59.4], ["M7", 651.08, 81.0], ["M7", 651.08, 102.6], ["M7", 651.08, 124.2], ["M7", 651.08, 145.8], ["M7", 651.08, 167.4], ["M7", 651.08, 189.0], ["M7", 651.08, 210.6], ["M7", 651.08, 232.2], ["M7", 651.08, 253.8], ["M7", 651.08, 275.4], ["M7", 651.08, 297.0], ["M7", 651.08, 318.6], ["M7", 651.08, 340.2], ["M7", 661.88, 16.2], ["M7", 661.88, 37.8], ["M7", 661.88, 59.4], ["M7", 661.88, 81.0], ["M7", 661.88, 102.6], ["M7", 661.88, 124.2], ["M7", 661.88, 145.8], ["M7", 661.88, 167.4], ["M7", 661.88, 189.0], ["M7", 661.88, 210.6], ["M7", 661.88, 232.2], ["M7", 661.88, 253.8], ["M7", 661.88, 275.4], ["M7", 661.88, 297.0], ["M7", 661.88, 318.6], ["M7", 661.88, 340.2], ["M7", 672.68, 16.2], ["M7", 672.68, 37.8], ["M7", 672.68, 59.4], ["M7", 672.68, 81.0], ["M7", 672.68, 102.6], ["M7", 672.68, 124.2], ["M7", 672.68, 145.8], ["M7", 672.68, 167.4], ["M7", 672.68, 189.0], ["M7", 672.68, 210.6], ["M7", 672.68, 232.2], ["M7", 672.68, 253.8], ["M7", 672.68, 275.4], ["M7", 672.68, 297.0], ["M7", 672.68, 318.6], ["M7", 672.68, 340.2], ["M7", 683.48, 16.2], ["M7", 683.48, 37.8], ["M7", 683.48, 59.4], ["M7", 683.48, 81.0], ["M7", 683.48, 102.6], ["M7", 683.48, 124.2], ["M7", 683.48, 145.8], ["M7", 683.48, 167.4], ["M7", 683.48, 189.0], ["M7", 683.48, 210.6], ["M7", 683.48, 232.2], ["M7", 683.48, 253.8], ["M7", 683.48, 275.4], ["M7", 683.48, 297.0], ["M7", 683.48, 318.6], ["M7", 683.48, 340.2]]

# seq_tkeep's low byte is 1 in every beat: a beat holds one or two sequences
[[allow]]
what = "constant_output"
names = ["seq_tkeep[0]", "seq_tkeep[1]", "seq_tkeep[2]", "seq_tkeep[3]", "seq_tkeep[4]", "seq_tkeep[5]", "seq_tkeep[6]", "seq_tkeep[7]"]
reason = "a beat holds one or two sequences, so the first sequence's eight byte enables are always set (interface, Sequence stream)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words and the interface ignores the byte address bits (interface, Registers)"

# APB to core: a four-phase handshake, each level through two stages
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_registers.acknowledge", "u_registers.alive"]
reason = "the request, its acknowledge and the core's alive flag are levels that each cross through a two-stage synchronizer (specification, Registers and APB)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1"]
reason = "rst_n is asserted asynchronously and released through the core clock's two-stage reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_hold.q"]
reason = "address, direction and write data are held from before the request rises until its acknowledge is seen, and the core takes them when the synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_response.q"]
reason = "the response is held from before the acknowledge rises until the next access, and the APB side takes it when the synchronized acknowledge ends the access"
