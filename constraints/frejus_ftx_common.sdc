# ============================================================================
# frejus_ftx_common.sdc
# Clocks, ports and crossings shared by every mode
# ============================================================================

# The mode file sets sdc_mode, link_master and the port budgets before
# sourcing this file. Times are in ps, loads in fF.

# ---------------------------------------------------------------- clocks at the pins

create_clock -name clk_link_full -period 740.7  [get_ports clk_link_full]
create_clock -name clk_link_half -period 1481.4 [get_ports clk_link_half]
create_clock -name clk_fabric    -period 800.0  [get_ports clk_fabric]
create_clock -name clk_ring      -period 10000  [get_ports clk_ring]
create_clock -name clk_scan      -period 10000  [get_ports clk_scan]

# The PLL's divided output reaches its pin 70 ps after the full-rate one.
set_clock_latency -source 70 [get_clocks clk_link_half]

# ---------------------------------------------------------------- clock at the link root

# The link root clock is named at the output of the link test mux. The
# combinational option keeps its latency to the clock's own path, not through
# the rate mux's enable registers. The fabric and ring clocks pass their test
# muxes under their own names, so that they keep their own uncertainty in
# both rate modes.
create_generated_clock -name clk_link -combinational \
    -source [get_ports $link_master] -master_clock $link_master \
    [get_pins u_link_test_mux.u_mux/Y]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- uncertainty

set_clock_uncertainty -hold  8.0   [all_clocks]
set_clock_uncertainty -setup 22.2  [get_clocks clk_link_full]
set_clock_uncertainty -setup 44.4  [get_clocks clk_link_half]
set_clock_uncertainty -setup 24.0  [get_clocks clk_fabric]
set_clock_uncertainty -setup 300.0 [get_clocks {clk_ring clk_scan}]
set_clock_uncertainty -setup $link_uncertainty [get_clocks clk_link]

# ---------------------------------------------------------------- case analysis

# Scan mode selects clk_scan at every root and forces both rate-mux legs
# off, and shifts the chains; the functional modes hold both at 0.
set_case_analysis $scan_value [get_ports scan_mode]
set_case_analysis $scan_value [get_ports scan_en]

# The leg that this mode does not run is held off at its clock gate, so that
# the link tree carries one clock. The other leg's gate stays timed.
if {$sdc_mode eq "func_full"} {
    set_case_analysis 0 [get_pins u_rate_mux.u_half_gate.u_cell/ENA]
} elseif {$sdc_mode eq "func_half"} {
    set_case_analysis 0 [get_pins u_rate_mux.u_full_gate.u_cell/ENA]
}

# The case analysis above also selects the input of the fabric and ring test
# muxes, but the clock network ignores constants and would carry both clocks
# to every register of those roots. The unselected input's arc is cut too.
if {$sdc_mode eq "scan"} {
    # functional clocks stop at the fabric and ring test muxes
    set_disable_timing -from A1 -to Y [get_cells {u_fabric_test_mux.u_mux u_ring_test_mux.u_mux}]
} else {
    # clk_scan stops at the fabric and ring test muxes
    set_disable_timing -from B1 -to Y [get_cells {u_fabric_test_mux.u_mux u_ring_test_mux.u_mux}]
}

# ---------------------------------------------------------------- variation

# 5% on every cell and net
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view alone, so their own delays take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x256}]

# ---------------------------------------------------------------- drivers and loads

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4.0 [all_outputs]

# ---------------------------------------------------------------- port budgets

source /opt/signoff/sdc.tcl

# transaction layer, north, fabric root
if {$sdc_mode eq "scan"} {
    set fabric_clock clk_scan
    set ring_clock   clk_scan
} else {
    set fabric_clock clk_fabric
    set ring_clock   clk_ring
}

set fab_inputs  [get_ports {fab_*_valid fab_*_count* fab_*_data*}]
set fab_outputs [get_ports {fab_*_ready}]
set outside [at_mean_arrival $fabric_clock]
set_input_delay  {*}$outside -max $fab_budget $fab_inputs
set_input_delay  {*}$outside -min 0.0         $fab_inputs
set_output_delay {*}$outside -max $fab_budget $fab_outputs
set_output_delay {*}$outside -min 0.0         $fab_outputs

# PHY port, south, link root
set phy_inputs  [get_ports phy_ready]
set phy_outputs [get_ports {phy_valid phy_data* phy_last phy_rate_active}]
set outside [at_mean_arrival clk_link]
set_input_delay  {*}$outside -max $phy_budget $phy_inputs
set_input_delay  {*}$outside -min 0.0         $phy_inputs
set_output_delay {*}$outside -max $phy_budget $phy_outputs
set_output_delay {*}$outside -min 0.0         $phy_outputs

# credit and acknowledge return, east, link root
set return_inputs [get_ports {crd_* ack_*}]
set_input_delay  {*}$outside -max $return_budget $return_inputs
set_input_delay  {*}$outside -min 0.0            $return_inputs

# configuration ring, west in and east out, ring root
set ring_inputs  [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set outside [at_mean_arrival $ring_clock]
set_input_delay  {*}$outside -max $ring_budget $ring_inputs
set_input_delay  {*}$outside -min 0.0          $ring_inputs
set_output_delay {*}$outside -max $ring_budget $ring_outputs
set_output_delay {*}$outside -min 0.0          $ring_outputs

# scan chains, west, shift only; the chains start and end on the link root
if {$sdc_mode eq "scan"} {
    set outside [at_mean_arrival clk_link]
    set_input_delay  {*}$outside -max $scan_budget [get_ports scan_in*]
    set_input_delay  {*}$outside -min 0.0          [get_ports scan_in*]
    set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
    set_output_delay {*}$outside -min 0.0          [get_ports scan_out*]
} else {
    # The scan pins are static in the functional modes and scan_out is held
    # at 0 by scan_mode. A short delay keeps the chain heads and tails timed.
    set outside [at_mean_arrival clk_link]
    set_input_delay  {*}$outside -max 50.0 [get_ports scan_in*]
    set_input_delay  {*}$outside -min 0.0  [get_ports scan_in*]
    set_output_delay {*}$outside -max 50.0 [get_ports scan_out*]
    set_output_delay {*}$outside -min 0.0  [get_ports scan_out*]
}

# ---------------------------------------------------------------- asynchronous inputs

# The link reset asserts through the reset synchronizers' clear and is
# released by them, and phy_rate_half and phy_rate_ack enter through
# synchronizers. A full-rate period bounds their skew instead of a clock.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports {link_rst_n phy_rate_half phy_rate_ack}]
set_false_path -hold -from [get_ports {link_rst_n phy_rate_half phy_rate_ack}]

# The fabric reset clears its synchronizer and the fabric port at once;
# bounded to a fabric period.
set_max_delay 800.0 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# The ring reset clears its synchronizer and the ring output at once;
# bounded to half a ring period, which leaves room for the output budget.
set_max_delay 5000.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ---------------------------------------------------------------- crossings between asynchronous clocks

# Every signal between these clocks enters a two-flop synchronizer or is a
# word held stable under a synchronized handshake. The bound keeps the bits
# of a Gray pointer or a held word within one period of the faster clock,
# and the synchronizer's two stages take the place of the hold check.
set fabric_link_bound [expr {min($link_period, 800.0)}]

if {$sdc_mode ne "scan"} {
    # lane write pointers and the flush request, fabric to link
    set_max_delay $fabric_link_bound -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_link]
    set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_link]

    # lane read pointers, the flush acknowledge and the link reset state, link to fabric
    set_max_delay $fabric_link_bound -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_fabric]
    set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_fabric]

    # link settings and the status request, ring to link
    set_max_delay $link_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_link]
    set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_link]

    # status snapshot and acknowledge, link to ring
    set_max_delay $link_period -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_ring]
    set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_ring]

    # fabric settings, ring to fabric
    set_max_delay 800.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_fabric]
    set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_fabric]

    # fabric settings acknowledge, fabric to ring
    set_max_delay 800.0 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_ring]
    set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_ring]
}

# ---------------------------------------------------------------- rate mux legs

# full leg's enable into the half leg's synchronizer
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk_link_full] -to [get_clocks clk_link_half]
set_false_path -hold -from [get_clocks clk_link_full] -to [get_clocks clk_link_half]

# half leg's enable into the full leg's synchronizer
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk_link_half] -to [get_clocks clk_link_full]
set_false_path -hold -from [get_clocks clk_link_half] -to [get_clocks clk_link_full]

# The rate request from the link root enters each leg's synchronizer, and
# crosses clocks where the root runs on the other leg or on clk_scan.
if {$sdc_mode ne "func_full"} {
    # rate request into the full leg's synchronizer
    set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_link_full]
    set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_link_full]
}
if {$sdc_mode ne "func_half"} {
    # rate request into the half leg's synchronizer
    set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_link_half]
    set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_link_half]
}

# The running rate is copied from the half leg on its falling edge and taken
# on the link root. Where the root runs on another clock, the copy changes
# only while the muxed clock is stopped between the legs.
if {$sdc_mode ne "func_half"} {
    # running rate copy onto the link root
    set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk_link_half] -to [get_clocks clk_link]
    set_false_path -hold -from [get_clocks clk_link_half] -to [get_clocks clk_link]
}
