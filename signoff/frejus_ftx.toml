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
