# ============================================================================
# frejus_ftx.toml
# Sign-off configuration of the flat block
# ============================================================================

include = ["signoff/frejus_ftx.limits.toml", "signoff/crossings.toml"]
design  = "design.json"

# The timing audits of S04 ran past the 60 minute time-out on a machine
# shared with other runs (alone in S03 they took about 38 minutes), so every
# time-out is doubled.
patience = 2

# a trial layout in another build folder: -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/frejus_ftx.v"
def   = "$flow/final/frejus_ftx.def"
gds   = "$flow/final/frejus_ftx.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func_full"
sdc  = ["constraints/frejus_ftx_func_full.sdc"]

[[mode]]
name = "func_half"
sdc  = ["constraints/frejus_ftx_func_half.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/frejus_ftx_scan.sdc"]

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# The scan pins are static in the functional modes: scan_en holds every
# chain in capture and scan_mode holds scan_out at 0. The SDC gives them a
# short delay there, so that the chain heads and tails stay timed.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func_full", "func_half"]
input_ns  = [0.0, 0.05]
output_ns = [0.0, 0.05]

# ---------------------------------------------------------------- power and drop

# The sustained workload at full rate in the main mode. Power and drop are
# taken at the slow corner, where the specification states its 3% drop
# (18.9 mV of 0.63 V) and where leakage at 100 C is highest. The sign-off
# adds the specification's macro powers to the clock-pin energy of the
# macros' Liberty views, so a 128x64 macro counts 8.7 mW and a 256x256
# macro 7.8 mW at this workload (run D01).
[power]
mode     = "func_full"
corner   = "SS"
workload = "test=workload"

# Every queue is backlogged from 440 ns to 2662 ns of that run, where its
# drain begins; power-up and drain are left out of the window.
from_ns  = 500
to_ns    = 2600

# The block lies under the chip's micro-bump array of 40 um pitch, VDD and
# VSS alternating along rows and columns, so that each rail's bumps stand
# 57 um apart. Rows are at 10.49, 50.49 and 90.49 um and columns from
# 6.77 um, centred on the strip. A bump's 16 um pad lands on the M9 straps
# of its net wholly beneath it, and each landing is one source point on the
# bump's centre line. Feeding every strap would hide the spread from the
# bumps. The lines below are written by the generator named under them.
# written by scripts/bump_sources.py --bump-pitch 40 --pad 16 --first-strap 2.43 --strap-pitch 0.54 --strap-width 0.48
# bumps: 3 rows from 10.49 um and 12 columns from 6.77 um
sources.VDD = [
    ["M9", 2.97, 10.49], ["M9", 4.05, 10.49], ["M9", 5.13, 10.49], ["M9", 6.21, 10.49], ["M9", 7.29, 10.49], ["M9", 8.37, 10.49], ["M9", 9.45, 10.49], ["M9", 10.53, 10.49], ["M9", 11.61, 10.49], ["M9", 12.69, 10.49], ["M9", 13.77, 10.49],  # bump at 6.77
    ["M9", 79.65, 10.49], ["M9", 80.73, 10.49], ["M9", 81.81, 10.49], ["M9", 82.89, 10.49], ["M9", 83.97, 10.49], ["M9", 85.05, 10.49], ["M9", 86.13, 10.49], ["M9", 87.21, 10.49], ["M9", 88.29, 10.49], ["M9", 89.37, 10.49], ["M9", 90.45, 10.49], ["M9", 91.53, 10.49], ["M9", 92.61, 10.49], ["M9", 93.69, 10.49],  # bump at 86.77
    ["M9", 159.57, 10.49], ["M9", 160.65, 10.49], ["M9", 161.73, 10.49], ["M9", 162.81, 10.49], ["M9", 163.89, 10.49], ["M9", 164.97, 10.49], ["M9", 166.05, 10.49], ["M9", 167.13, 10.49], ["M9", 168.21, 10.49], ["M9", 169.29, 10.49], ["M9", 170.37, 10.49], ["M9", 171.45, 10.49], ["M9", 172.53, 10.49], ["M9", 173.61, 10.49],  # bump at 166.77
    ["M9", 239.49, 10.49], ["M9", 240.57, 10.49], ["M9", 241.65, 10.49], ["M9", 242.73, 10.49], ["M9", 243.81, 10.49], ["M9", 244.89, 10.49], ["M9", 245.97, 10.49], ["M9", 247.05, 10.49], ["M9", 248.13, 10.49], ["M9", 249.21, 10.49], ["M9", 250.29, 10.49], ["M9", 251.37, 10.49], ["M9", 252.45, 10.49], ["M9", 253.53, 10.49],  # bump at 246.77
    ["M9", 319.41, 10.49], ["M9", 320.49, 10.49], ["M9", 321.57, 10.49], ["M9", 322.65, 10.49], ["M9", 323.73, 10.49], ["M9", 324.81, 10.49], ["M9", 325.89, 10.49], ["M9", 326.97, 10.49], ["M9", 328.05, 10.49], ["M9", 329.13, 10.49], ["M9", 330.21, 10.49], ["M9", 331.29, 10.49], ["M9", 332.37, 10.49], ["M9", 333.45, 10.49], ["M9", 334.53, 10.49],  # bump at 326.77
    ["M9", 399.33, 10.49], ["M9", 400.41, 10.49], ["M9", 401.49, 10.49], ["M9", 402.57, 10.49], ["M9", 403.65, 10.49], ["M9", 404.73, 10.49], ["M9", 405.81, 10.49], ["M9", 406.89, 10.49], ["M9", 407.97, 10.49], ["M9", 409.05, 10.49], ["M9", 410.13, 10.49], ["M9", 411.21, 10.49], ["M9", 412.29, 10.49], ["M9", 413.37, 10.49], ["M9", 414.45, 10.49],  # bump at 406.77
    ["M9", 39.69, 50.49], ["M9", 40.77, 50.49], ["M9", 41.85, 50.49], ["M9", 42.93, 50.49], ["M9", 44.01, 50.49], ["M9", 45.09, 50.49], ["M9", 46.17, 50.49], ["M9", 47.25, 50.49], ["M9", 48.33, 50.49], ["M9", 49.41, 50.49], ["M9", 50.49, 50.49], ["M9", 51.57, 50.49], ["M9", 52.65, 50.49], ["M9", 53.73, 50.49],  # bump at 46.77
    ["M9", 119.61, 50.49], ["M9", 120.69, 50.49], ["M9", 121.77, 50.49], ["M9", 122.85, 50.49], ["M9", 123.93, 50.49], ["M9", 125.01, 50.49], ["M9", 126.09, 50.49], ["M9", 127.17, 50.49], ["M9", 128.25, 50.49], ["M9", 129.33, 50.49], ["M9", 130.41, 50.49], ["M9", 131.49, 50.49], ["M9", 132.57, 50.49], ["M9", 133.65, 50.49],  # bump at 126.77
    ["M9", 199.53, 50.49], ["M9", 200.61, 50.49], ["M9", 201.69, 50.49], ["M9", 202.77, 50.49], ["M9", 203.85, 50.49], ["M9", 204.93, 50.49], ["M9", 206.01, 50.49], ["M9", 207.09, 50.49], ["M9", 208.17, 50.49], ["M9", 209.25, 50.49], ["M9", 210.33, 50.49], ["M9", 211.41, 50.49], ["M9", 212.49, 50.49], ["M9", 213.57, 50.49],  # bump at 206.77
    ["M9", 279.45, 50.49], ["M9", 280.53, 50.49], ["M9", 281.61, 50.49], ["M9", 282.69, 50.49], ["M9", 283.77, 50.49], ["M9", 284.85, 50.49], ["M9", 285.93, 50.49], ["M9", 287.01, 50.49], ["M9", 288.09, 50.49], ["M9", 289.17, 50.49], ["M9", 290.25, 50.49], ["M9", 291.33, 50.49], ["M9", 292.41, 50.49], ["M9", 293.49, 50.49],  # bump at 286.77
    ["M9", 359.37, 50.49], ["M9", 360.45, 50.49], ["M9", 361.53, 50.49], ["M9", 362.61, 50.49], ["M9", 363.69, 50.49], ["M9", 364.77, 50.49], ["M9", 365.85, 50.49], ["M9", 366.93, 50.49], ["M9", 368.01, 50.49], ["M9", 369.09, 50.49], ["M9", 370.17, 50.49], ["M9", 371.25, 50.49], ["M9", 372.33, 50.49], ["M9", 373.41, 50.49], ["M9", 374.49, 50.49],  # bump at 366.77
    ["M9", 439.29, 50.49], ["M9", 440.37, 50.49], ["M9", 441.45, 50.49], ["M9", 442.53, 50.49], ["M9", 443.61, 50.49], ["M9", 444.69, 50.49], ["M9", 445.77, 50.49], ["M9", 446.85, 50.49], ["M9", 447.93, 50.49], ["M9", 449.01, 50.49], ["M9", 450.09, 50.49], ["M9", 451.17, 50.49], ["M9", 452.25, 50.49],  # bump at 446.77
    ["M9", 2.97, 90.49], ["M9", 4.05, 90.49], ["M9", 5.13, 90.49], ["M9", 6.21, 90.49], ["M9", 7.29, 90.49], ["M9", 8.37, 90.49], ["M9", 9.45, 90.49], ["M9", 10.53, 90.49], ["M9", 11.61, 90.49], ["M9", 12.69, 90.49], ["M9", 13.77, 90.49],  # bump at 6.77
    ["M9", 79.65, 90.49], ["M9", 80.73, 90.49], ["M9", 81.81, 90.49], ["M9", 82.89, 90.49], ["M9", 83.97, 90.49], ["M9", 85.05, 90.49], ["M9", 86.13, 90.49], ["M9", 87.21, 90.49], ["M9", 88.29, 90.49], ["M9", 89.37, 90.49], ["M9", 90.45, 90.49], ["M9", 91.53, 90.49], ["M9", 92.61, 90.49], ["M9", 93.69, 90.49],  # bump at 86.77
    ["M9", 159.57, 90.49], ["M9", 160.65, 90.49], ["M9", 161.73, 90.49], ["M9", 162.81, 90.49], ["M9", 163.89, 90.49], ["M9", 164.97, 90.49], ["M9", 166.05, 90.49], ["M9", 167.13, 90.49], ["M9", 168.21, 90.49], ["M9", 169.29, 90.49], ["M9", 170.37, 90.49], ["M9", 171.45, 90.49], ["M9", 172.53, 90.49], ["M9", 173.61, 90.49],  # bump at 166.77
    ["M9", 239.49, 90.49], ["M9", 240.57, 90.49], ["M9", 241.65, 90.49], ["M9", 242.73, 90.49], ["M9", 243.81, 90.49], ["M9", 244.89, 90.49], ["M9", 245.97, 90.49], ["M9", 247.05, 90.49], ["M9", 248.13, 90.49], ["M9", 249.21, 90.49], ["M9", 250.29, 90.49], ["M9", 251.37, 90.49], ["M9", 252.45, 90.49], ["M9", 253.53, 90.49],  # bump at 246.77
    ["M9", 319.41, 90.49], ["M9", 320.49, 90.49], ["M9", 321.57, 90.49], ["M9", 322.65, 90.49], ["M9", 323.73, 90.49], ["M9", 324.81, 90.49], ["M9", 325.89, 90.49], ["M9", 326.97, 90.49], ["M9", 328.05, 90.49], ["M9", 329.13, 90.49], ["M9", 330.21, 90.49], ["M9", 331.29, 90.49], ["M9", 332.37, 90.49], ["M9", 333.45, 90.49], ["M9", 334.53, 90.49],  # bump at 326.77
    ["M9", 399.33, 90.49], ["M9", 400.41, 90.49], ["M9", 401.49, 90.49], ["M9", 402.57, 90.49], ["M9", 403.65, 90.49], ["M9", 404.73, 90.49], ["M9", 405.81, 90.49], ["M9", 406.89, 90.49], ["M9", 407.97, 90.49], ["M9", 409.05, 90.49], ["M9", 410.13, 90.49], ["M9", 411.21, 90.49], ["M9", 412.29, 90.49], ["M9", 413.37, 90.49], ["M9", 414.45, 90.49],  # bump at 406.77
]
sources.VSS = [
    ["M9", 39.15, 10.49], ["M9", 40.23, 10.49], ["M9", 41.31, 10.49], ["M9", 42.39, 10.49], ["M9", 43.47, 10.49], ["M9", 44.55, 10.49], ["M9", 45.63, 10.49], ["M9", 46.71, 10.49], ["M9", 47.79, 10.49], ["M9", 48.87, 10.49], ["M9", 49.95, 10.49], ["M9", 51.03, 10.49], ["M9", 52.11, 10.49], ["M9", 53.19, 10.49], ["M9", 54.27, 10.49],  # bump at 46.77
    ["M9", 119.07, 10.49], ["M9", 120.15, 10.49], ["M9", 121.23, 10.49], ["M9", 122.31, 10.49], ["M9", 123.39, 10.49], ["M9", 124.47, 10.49], ["M9", 125.55, 10.49], ["M9", 126.63, 10.49], ["M9", 127.71, 10.49], ["M9", 128.79, 10.49], ["M9", 129.87, 10.49], ["M9", 130.95, 10.49], ["M9", 132.03, 10.49], ["M9", 133.11, 10.49], ["M9", 134.19, 10.49],  # bump at 126.77
    ["M9", 200.07, 10.49], ["M9", 201.15, 10.49], ["M9", 202.23, 10.49], ["M9", 203.31, 10.49], ["M9", 204.39, 10.49], ["M9", 205.47, 10.49], ["M9", 206.55, 10.49], ["M9", 207.63, 10.49], ["M9", 208.71, 10.49], ["M9", 209.79, 10.49], ["M9", 210.87, 10.49], ["M9", 211.95, 10.49], ["M9", 213.03, 10.49], ["M9", 214.11, 10.49],  # bump at 206.77
    ["M9", 279.99, 10.49], ["M9", 281.07, 10.49], ["M9", 282.15, 10.49], ["M9", 283.23, 10.49], ["M9", 284.31, 10.49], ["M9", 285.39, 10.49], ["M9", 286.47, 10.49], ["M9", 287.55, 10.49], ["M9", 288.63, 10.49], ["M9", 289.71, 10.49], ["M9", 290.79, 10.49], ["M9", 291.87, 10.49], ["M9", 292.95, 10.49], ["M9", 294.03, 10.49],  # bump at 286.77
    ["M9", 359.91, 10.49], ["M9", 360.99, 10.49], ["M9", 362.07, 10.49], ["M9", 363.15, 10.49], ["M9", 364.23, 10.49], ["M9", 365.31, 10.49], ["M9", 366.39, 10.49], ["M9", 367.47, 10.49], ["M9", 368.55, 10.49], ["M9", 369.63, 10.49], ["M9", 370.71, 10.49], ["M9", 371.79, 10.49], ["M9", 372.87, 10.49], ["M9", 373.95, 10.49],  # bump at 366.77
    ["M9", 439.83, 10.49], ["M9", 440.91, 10.49], ["M9", 441.99, 10.49], ["M9", 443.07, 10.49], ["M9", 444.15, 10.49], ["M9", 445.23, 10.49], ["M9", 446.31, 10.49], ["M9", 447.39, 10.49], ["M9", 448.47, 10.49], ["M9", 449.55, 10.49], ["M9", 450.63, 10.49], ["M9", 451.71, 10.49],  # bump at 446.77
    ["M9", 2.43, 50.49], ["M9", 3.51, 50.49], ["M9", 4.59, 50.49], ["M9", 5.67, 50.49], ["M9", 6.75, 50.49], ["M9", 7.83, 50.49], ["M9", 8.91, 50.49], ["M9", 9.99, 50.49], ["M9", 11.07, 50.49], ["M9", 12.15, 50.49], ["M9", 13.23, 50.49], ["M9", 14.31, 50.49],  # bump at 6.77
    ["M9", 79.11, 50.49], ["M9", 80.19, 50.49], ["M9", 81.27, 50.49], ["M9", 82.35, 50.49], ["M9", 83.43, 50.49], ["M9", 84.51, 50.49], ["M9", 85.59, 50.49], ["M9", 86.67, 50.49], ["M9", 87.75, 50.49], ["M9", 88.83, 50.49], ["M9", 89.91, 50.49], ["M9", 90.99, 50.49], ["M9", 92.07, 50.49], ["M9", 93.15, 50.49], ["M9", 94.23, 50.49],  # bump at 86.77
    ["M9", 159.03, 50.49], ["M9", 160.11, 50.49], ["M9", 161.19, 50.49], ["M9", 162.27, 50.49], ["M9", 163.35, 50.49], ["M9", 164.43, 50.49], ["M9", 165.51, 50.49], ["M9", 166.59, 50.49], ["M9", 167.67, 50.49], ["M9", 168.75, 50.49], ["M9", 169.83, 50.49], ["M9", 170.91, 50.49], ["M9", 171.99, 50.49], ["M9", 173.07, 50.49], ["M9", 174.15, 50.49],  # bump at 166.77
    ["M9", 240.03, 50.49], ["M9", 241.11, 50.49], ["M9", 242.19, 50.49], ["M9", 243.27, 50.49], ["M9", 244.35, 50.49], ["M9", 245.43, 50.49], ["M9", 246.51, 50.49], ["M9", 247.59, 50.49], ["M9", 248.67, 50.49], ["M9", 249.75, 50.49], ["M9", 250.83, 50.49], ["M9", 251.91, 50.49], ["M9", 252.99, 50.49], ["M9", 254.07, 50.49],  # bump at 246.77
    ["M9", 319.95, 50.49], ["M9", 321.03, 50.49], ["M9", 322.11, 50.49], ["M9", 323.19, 50.49], ["M9", 324.27, 50.49], ["M9", 325.35, 50.49], ["M9", 326.43, 50.49], ["M9", 327.51, 50.49], ["M9", 328.59, 50.49], ["M9", 329.67, 50.49], ["M9", 330.75, 50.49], ["M9", 331.83, 50.49], ["M9", 332.91, 50.49], ["M9", 333.99, 50.49],  # bump at 326.77
    ["M9", 399.87, 50.49], ["M9", 400.95, 50.49], ["M9", 402.03, 50.49], ["M9", 403.11, 50.49], ["M9", 404.19, 50.49], ["M9", 405.27, 50.49], ["M9", 406.35, 50.49], ["M9", 407.43, 50.49], ["M9", 408.51, 50.49], ["M9", 409.59, 50.49], ["M9", 410.67, 50.49], ["M9", 411.75, 50.49], ["M9", 412.83, 50.49], ["M9", 413.91, 50.49],  # bump at 406.77
    ["M9", 39.15, 90.49], ["M9", 40.23, 90.49], ["M9", 41.31, 90.49], ["M9", 42.39, 90.49], ["M9", 43.47, 90.49], ["M9", 44.55, 90.49], ["M9", 45.63, 90.49], ["M9", 46.71, 90.49], ["M9", 47.79, 90.49], ["M9", 48.87, 90.49], ["M9", 49.95, 90.49], ["M9", 51.03, 90.49], ["M9", 52.11, 90.49], ["M9", 53.19, 90.49], ["M9", 54.27, 90.49],  # bump at 46.77
    ["M9", 119.07, 90.49], ["M9", 120.15, 90.49], ["M9", 121.23, 90.49], ["M9", 122.31, 90.49], ["M9", 123.39, 90.49], ["M9", 124.47, 90.49], ["M9", 125.55, 90.49], ["M9", 126.63, 90.49], ["M9", 127.71, 90.49], ["M9", 128.79, 90.49], ["M9", 129.87, 90.49], ["M9", 130.95, 90.49], ["M9", 132.03, 90.49], ["M9", 133.11, 90.49], ["M9", 134.19, 90.49],  # bump at 126.77
    ["M9", 200.07, 90.49], ["M9", 201.15, 90.49], ["M9", 202.23, 90.49], ["M9", 203.31, 90.49], ["M9", 204.39, 90.49], ["M9", 205.47, 90.49], ["M9", 206.55, 90.49], ["M9", 207.63, 90.49], ["M9", 208.71, 90.49], ["M9", 209.79, 90.49], ["M9", 210.87, 90.49], ["M9", 211.95, 90.49], ["M9", 213.03, 90.49], ["M9", 214.11, 90.49],  # bump at 206.77
    ["M9", 279.99, 90.49], ["M9", 281.07, 90.49], ["M9", 282.15, 90.49], ["M9", 283.23, 90.49], ["M9", 284.31, 90.49], ["M9", 285.39, 90.49], ["M9", 286.47, 90.49], ["M9", 287.55, 90.49], ["M9", 288.63, 90.49], ["M9", 289.71, 90.49], ["M9", 290.79, 90.49], ["M9", 291.87, 90.49], ["M9", 292.95, 90.49], ["M9", 294.03, 90.49],  # bump at 286.77
    ["M9", 359.91, 90.49], ["M9", 360.99, 90.49], ["M9", 362.07, 90.49], ["M9", 363.15, 90.49], ["M9", 364.23, 90.49], ["M9", 365.31, 90.49], ["M9", 366.39, 90.49], ["M9", 367.47, 90.49], ["M9", 368.55, 90.49], ["M9", 369.63, 90.49], ["M9", 370.71, 90.49], ["M9", 371.79, 90.49], ["M9", 372.87, 90.49], ["M9", 373.95, 90.49],  # bump at 366.77
    ["M9", 439.83, 90.49], ["M9", 440.91, 90.49], ["M9", 441.99, 90.49], ["M9", 443.07, 90.49], ["M9", 444.15, 90.49], ["M9", 445.23, 90.49], ["M9", 446.31, 90.49], ["M9", 447.39, 90.49], ["M9", 448.47, 90.49], ["M9", 449.55, 90.49], ["M9", 450.63, 90.49], ["M9", 451.71, 90.49],  # bump at 446.77
]
