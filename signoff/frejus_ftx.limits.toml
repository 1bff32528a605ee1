# Frejus-FTX, flat block: the specification's limits
#
# Modes: func_full (64 GT/s), func_half (32 GT/s), scan (shift only).
# Times in ns. Periods are 1.35 GHz, 675 MHz, 1.25 GHz and 100 MHz,
# rounded down to 0.1 ps; setup uncertainty is 3% of each period.

kind = "block"
kit = "asap7"

# ceiling: twice the planned 80,000 cells as placed
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 4.0, fakeregfile_128x64 = 1.5 }

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name = ["clk_link_full"]
modes = ["func_full", "func_half", "scan"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.0222]

[[timing.clock]]
name = ["clk_link_half"]
modes = ["func_full", "func_half", "scan"]
period_ns = 1.4814
uncertainty_ns = [0.008, 0.0444]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["func_full", "func_half", "scan"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func_full", "func_half", "scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["clk_scan"]
modes = ["func_full", "func_half", "scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# generated clocks behind the rate mux and the test muxes
[[timing.clock]]
name = ["*"]
modes = ["func_full"]
uncertainty_ns = [0.008, 0.0222]

[[timing.clock]]
name = ["*"]
modes = ["func_half"]
uncertainty_ns = [0.008, 0.0444]

[[timing.clock]]
name = ["*"]
modes = ["scan"]
uncertainty_ns = [0.008, 0.3]

# ---------------------------------------------------------------- ports

# PHY port, south
[[timing.port]]
name = ["phy_*"]
modes = ["func_full"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["phy_*"]
modes = ["func_half"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# credit and acknowledge return, east
[[timing.port]]
name = ["crd_*", "ack_*"]
modes = ["func_full"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["crd_*", "ack_*"]
modes = ["func_half"]
input_ns = [0.0, 0.8]

# transaction layer, north
[[timing.port]]
name = ["fab_*"]
modes = ["func_full", "func_half"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# configuration ring, west in and east out
[[timing.port]]
name = ["ring_*"]
modes = ["func_full", "func_half"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan shift: every timed port gets half the scan period
[[timing.port]]
name = ["*"]
modes = ["scan"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ---------------------------------------------------------------- goals

# sustained workload: PHY-ready cycles that carry a full half, in percent
[[goal]]
figure = "bench_ready_fill_pct"
min = 100.0

# idle queue: fabric acceptance to PHY acceptance, worst case in link cycles
[[goal]]
figure = "bench_idle_latency_cycles"
max = 12

# outline fixed at RTL freeze: 453.546 x 100.980 um die (core 451.386 x
# 98.820 um), from 63% utilization at about 4.5:1, widened to the macro rows
[[goal]]
figure = "die_area_um2"
min = 45790.0
max = 45810.0
