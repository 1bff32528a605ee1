# ==============================================================================
# cts.tcl
# Clock trees, macro clock arrivals, repair after the tree
# ==============================================================================

set in_db    $::env(FLOW_IN)
set sdc_file $::env(FLOW_SDC)
set out_dir  $::env(FLOW_OUT)
source [file dirname [info script]]/settings.tcl
set_thread_count $threads

# ------------------------------------------------------------------ design

read_corner SS
read_db $in_db
read_sdc -mode func_full $sdc_file
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set report [open $out_dir/cts.rpt w]

# ------------------------------------------------------------------ link root

# The rate mux and the link test mux go next to the link pins, so that
# neither leg needs a buffer ahead of its gate. Where the placer left them,
# 60 um east of the pins, the full leg took two buffers and 158 ps from
# the pin to the link root.
set link_pin_box [[[$block findBTerm clk_link_full] getBPins] getBBox]
set core_box     [$block getCoreArea]
set link_root_x  [expr {([$link_pin_box xMin] + [$link_pin_box xMax]) / 2}]
set link_root_y  [expr {[$core_box yMin] + 2000}]
foreach inst [$block getInsts] {
    if {[string match u_rate_mux.* [$inst getName]] || [string match u_link_test_mux.* [$inst getName]]} {
        $inst setLocation $link_root_x $link_root_y
    }
}
detailed_placement

# ------------------------------------------------------------------ trees

# One tree from each clock source: the link tree starts at both link pins
# and joins behind the rate mux, so that the two legs share every buffer
# below the mux. The macros are sinks like the registers and get a leaf
# buffer each.
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew

# ------------------------------------------------------------------ full-rate path to the link root

# The output of each cell from the full-rate pin to the link root falls
# more slowly than it rises, which shortens the low phase at the root.
# These masters gave nearly the least lag at both SS and FF, for about 8 ps
# more insertion delay at SS. An AO22x1 test mux lags less in static timing,
# but in the routed-delay run its delay follows clk_scan at the other input
# enough to cut the high phase at FF to 368.93 ps. The repairs would size
# these cells again, so they are kept out of reach.
set full_gate [$block findInst u_rate_mux.u_full_gate.u_cell]
set link_pin_buffer [[[$full_gate findITerm CLK] getNet] getFirstOutput]
if {$link_pin_buffer eq "NULL"} {
    error "cts: no buffer between clk_link_full and the full-rate clock gate"
}
set root_path_masters [list \
    [[$link_pin_buffer getInst] getName] BUFx12f_ASAP7_75t_SL \
    u_rate_mux.u_full_gate.u_cell        ICGx1_ASAP7_75t_R \
    u_rate_mux.u_output_gate             OR2x2_ASAP7_75t_SL \
    u_link_test_mux.u_mux                AO22x2_ASAP7_75t_SL]
foreach {name master} $root_path_masters {
    replace_cell [get_cells $name] $master
    set_dont_touch [get_cells $name]
    puts $report [format "link root path %-32s %s" $name $master]
}

set ::clock_tree_built 1
read_sdc -mode func_full $sdc_file
estimate_parasitics -placement

# ------------------------------------------------------------------ macro clocks

# The macros stay sinks of the tree, balanced with the registers. Fed
# from the net above their leaf buffer's parent, the macro clocks came
# from 29 ps early to 17 ps late against the link registers' mean on the
# global routes, and from 44 ps early to 13 ps late against the fabric
# registers'. The fabric port budgets count from that mean, so setup at
# the fabric inputs into the queue RAMs fell to -91 ps. The 50 ps of hold
# at the macro inputs is padded by the hold repair instead.

# mean and latest late arrival at a clock's registers
proc register_arrivals {clock} {
    set sum    0.0
    set count  0
    set latest 0.0
    foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clock] -cells]] {
        if {[get_property $pin is_register_clock]} {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne ""} {
                set sum    [expr {$sum + $arrival}]
                set latest [expr {max($latest, $arrival)}]
                incr count
            }
        }
    }
    return [list [expr {$sum / $count}] $latest]
}

# clock pins of the macros, as database pins
proc macro_clock_iterms {} {
    global macro_clock_pins
    set iterms {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[lsearch $macro_clock_pins [[$iterm getMTerm] getName]] >= 0} {
                    lappend iterms $iterm
                }
            }
        }
    }
    return $iterms
}

foreach clock {clk_link clk_fabric} {
    lassign [register_arrivals $clock] mean latest
    puts $report [format "registers of %-10s mean %6.1f latest %6.1f" $clock $mean $latest]
}
foreach iterm [macro_clock_iterms] {
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    puts $report [format "macro clock %-42s %6.1f" $pin_name [get_property [get_pins $pin_name] arrival_max_rise]]
}

# ------------------------------------------------------------------ repair after the tree

# Port budgets follow the tree's mean arrival, so every mode's constraints
# are read again now, each at both corners.
read_corner FF
define_mode_scenes func_full
estimate_parasitics -placement

repair_design
repair_setup $setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose

write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def

estimate_parasitics -placement
foreach mode $modes {
    puts $report [format "%-10s setup_wns_ps %8.1f setup_tns_ps %10.1f hold_wns_ps %8.1f" $mode \
        [sta::worst_slack -max -scene ${mode}_slow] [sta::total_negative_slack -max -scene ${mode}_slow] \
        [sta::worst_slack -min -scene ${mode}_fast]]
}
close $report
report_checks -path_delay max -group_path_count 5 -scenes func_full_slow > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -scenes func_full_fast > $out_dir/hold_paths.rpt
