# ============================================================================
# frejus_ftx.toml
# Sign-off configuration of the flat block
# ============================================================================

include = ["signoff/frejus_ftx.limits.toml", "signoff/crossings.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/frejus_ftx.v"
def   = "build/flow/final/frejus_ftx.def"
gds   = "build/flow/final/frejus_ftx.gds"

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
# (18.9 mV of 0.63 V) and where leakage at 100 C is highest; the macros'
# powers are the specification's limits.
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
# 6.77 um, centred on the strip. A bump's 16 um pad lands on the two or
# three M9 straps of its net beneath it (VSS at 2.43 um and VDD at 5.13 um,
# each every 5.4 um), and each landing is one source point, a line for each
# bump. Feeding every strap would hide the spread from the bumps.
sources.VDD = [
    ["M9",   5.13, 10.49], ["M9",  10.53, 10.49],
    ["M9",  80.73, 10.49], ["M9",  86.13, 10.49], ["M9",  91.53, 10.49],
    ["M9", 161.73, 10.49], ["M9", 167.13, 10.49], ["M9", 172.53, 10.49],
    ["M9", 242.73, 10.49], ["M9", 248.13, 10.49], ["M9", 253.53, 10.49],
    ["M9", 323.73, 10.49], ["M9", 329.13, 10.49],
    ["M9", 399.33, 10.49], ["M9", 404.73, 10.49], ["M9", 410.13, 10.49],
    ["M9",  42.93, 50.49], ["M9",  48.33, 50.49], ["M9",  53.73, 50.49],
    ["M9", 123.93, 50.49], ["M9", 129.33, 50.49],
    ["M9", 199.53, 50.49], ["M9", 204.93, 50.49], ["M9", 210.33, 50.49],
    ["M9", 280.53, 50.49], ["M9", 285.93, 50.49], ["M9", 291.33, 50.49],
    ["M9", 361.53, 50.49], ["M9", 366.93, 50.49], ["M9", 372.33, 50.49],
    ["M9", 442.53, 50.49], ["M9", 447.93, 50.49],
    ["M9",   5.13, 90.49], ["M9",  10.53, 90.49],
    ["M9",  80.73, 90.49], ["M9",  86.13, 90.49], ["M9",  91.53, 90.49],
    ["M9", 161.73, 90.49], ["M9", 167.13, 90.49], ["M9", 172.53, 90.49],
    ["M9", 242.73, 90.49], ["M9", 248.13, 90.49], ["M9", 253.53, 90.49],
    ["M9", 323.73, 90.49], ["M9", 329.13, 90.49],
    ["M9", 399.33, 90.49], ["M9", 404.73, 90.49], ["M9", 410.13, 90.49],
]
sources.VSS = [
    ["M9",  40.23, 10.49], ["M9",  45.63, 10.49], ["M9",  51.03, 10.49],
    ["M9", 121.23, 10.49], ["M9", 126.63, 10.49], ["M9", 132.03, 10.49],
    ["M9", 202.23, 10.49], ["M9", 207.63, 10.49], ["M9", 213.03, 10.49],
    ["M9", 283.23, 10.49], ["M9", 288.63, 10.49], ["M9", 294.03, 10.49],
    ["M9", 364.23, 10.49], ["M9", 369.63, 10.49],
    ["M9", 439.83, 10.49], ["M9", 445.23, 10.49], ["M9", 450.63, 10.49],
    ["M9",   2.43, 50.49], ["M9",   7.83, 50.49], ["M9",  13.23, 50.49],
    ["M9",  83.43, 50.49], ["M9",  88.83, 50.49], ["M9",  94.23, 50.49],
    ["M9", 164.43, 50.49], ["M9", 169.83, 50.49],
    ["M9", 240.03, 50.49], ["M9", 245.43, 50.49], ["M9", 250.83, 50.49],
    ["M9", 321.03, 50.49], ["M9", 326.43, 50.49], ["M9", 331.83, 50.49],
    ["M9", 402.03, 50.49], ["M9", 407.43, 50.49], ["M9", 412.83, 50.49],
    ["M9",  40.23, 90.49], ["M9",  45.63, 90.49], ["M9",  51.03, 90.49],
    ["M9", 121.23, 90.49], ["M9", 126.63, 90.49], ["M9", 132.03, 90.49],
    ["M9", 202.23, 90.49], ["M9", 207.63, 90.49], ["M9", 213.03, 90.49],
    ["M9", 283.23, 90.49], ["M9", 288.63, 90.49], ["M9", 294.03, 90.49],
    ["M9", 364.23, 90.49], ["M9", 369.63, 90.49],
    ["M9", 439.83, 90.49], ["M9", 445.23, 90.49], ["M9", 450.63, 90.49],
]
