# ==============================================================================
# report_stage.tcl
# Slack, clock trees and size of a stage's database
# ==============================================================================

set in_db       $::env(FLOW_IN)
set mode        $::env(FLOW_MODE)
set corner_role $::env(FLOW_CORNER)
set parasitics  $::env(FLOW_PARASITICS)
set out_dir     $::env(FLOW_OUT)
source [file dirname [info script]]/settings.tcl
set_thread_count $threads

# One mode and corner a session, as sign-off times them: the slow corner
# for setup and the trees, the fast one for hold.
set corner [dict get $corner_of_role $corner_role]
read_corner $corner
read_db $in_db
set ::clock_tree_built [expr {$parasitics ne "ideal"}]
read_sdc $sdc_dir/${design_top}_$mode.sdc
set_wire_values

switch $parasitics {
    ideal -
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted      { read_spef $::env(FLOW_SPEF) }
}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $out_dir/summary_${mode}_$corner_role.txt w]

# ------------------------------------------------------------------ slack

if {$corner_role eq "slow"} {
    puts $report [format "%-10s slow setup_wns_ps %8.1f setup_tns_ps %10.1f" $mode \
        [sta::worst_slack -max] [sta::total_negative_slack -max]]
    report_checks -path_delay max -group_path_count 3 > $out_dir/${mode}_setup.rpt
} else {
    puts $report [format "%-10s fast hold_wns_ps %8.1f hold_tns_ps %10.1f" $mode \
        [sta::worst_slack -min] [sta::total_negative_slack -min]]
    report_checks -path_delay min -group_path_count 3 > $out_dir/${mode}_hold.rpt

    # hold at the macros' data, address and enable pins
    set macro_inputs {}
    foreach master $macro_masters {
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"] -filter "direction == input"] {
            if {![regexp {/(wclk|rclk|clk)$} [get_full_name $pin]]} {
                lappend macro_inputs $pin
            }
        }
    }
    set macro_path [lindex [find_timing_paths -path_delay min -to $macro_inputs -group_path_count 1 -sort_by_slack] 0]
    puts $report [format "%-10s fast macro_input_hold_wns_ps %8.1f at %s" $mode \
        [get_property $macro_path slack] [get_full_name [get_property $macro_path endpoint]]]
}

# ------------------------------------------------------------------ clock trees

# Sinks of each domain, found by tracing the clock nets below its test mux
# through buffers, inverters and clock gates.
proc domain_sinks {root_inst} {
    global macro_clock_pins
    set sinks {}
    set nets [list [[[ord::get_db_block] findInst $root_inst] findITerm Y]]
    set nets [list [[lindex $nets 0] getNet]]
    while {[llength $nets] > 0} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[lsearch $macro_clock_pins $pin] >= 0} {
                    lappend sinks [list macro [$inst getName]/$pin]
                }
            } elseif {[string match ICG* [$master getName]]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[$master isSequential] && $pin eq "CLK"} {
                lappend sinks [list register [$inst getName]/$pin]
            }
        }
    }
    return $sinks
}

set domain_roots {link u_link_test_mux.u_mux fabric u_fabric_test_mux.u_mux ring u_ring_test_mux.u_mux}
set domain_port  {
    func_full {link clk_link_full fabric clk_fabric ring clk_ring}
    func_half {link clk_link_half fabric clk_fabric ring clk_ring}
    scan      {link clk_scan fabric clk_scan ring clk_scan}
}

# Insertion counts from each mode's own clock pin, so the source latency
# of the half-rate pin is taken off. Skew is the spread of the late
# arrivals over every sink, macros included.
if {$corner_role eq "slow"} {
    foreach {domain root} $domain_roots {
        set port   [dict get $domain_port $mode $domain]
        set source [get_property -object_type port $port arrival_max_rise]
        if {$source eq ""} {
            set source 0.0
        }
        set low   [dict create register 1e9 macro 1e9]
        set high  [dict create register -1e9 macro -1e9]
        set count [dict create register 0 macro 0]
        foreach sink [domain_sinks $root] {
            lassign $sink kind pin_name
            set arrival [get_property [get_pins $pin_name] arrival_max_rise]
            if {$arrival eq ""} {
                continue
            }
            set arrival [expr {$arrival - $source}]
            dict set low  $kind [expr {min([dict get $low $kind], $arrival)}]
            dict set high $kind [expr {max([dict get $high $kind], $arrival)}]
            dict incr count $kind
        }
        set all_low  [expr {min([dict get $low register], [dict get $low macro])}]
        set all_high [expr {max([dict get $high register], [dict get $high macro])}]
        set line [format "%-10s clock %-6s registers %5d %6.1f..%6.1f" $mode $domain \
            [dict get $count register] [dict get $low register] [dict get $high register]]
        if {[dict get $count macro] > 0} {
            append line [format "  macros %2d %6.1f..%6.1f" [dict get $count macro] [dict get $low macro] [dict get $high macro]]
        }
        append line [format "  insertion_ps %6.1f skew_ps %5.1f" $all_high [expr {$all_high - $all_low}]]
        puts $report $line
    }
}

# ------------------------------------------------------------------ size

# Cell count, area and threshold flavours once a stage
if {$mode eq "func_full" && $corner_role eq "slow"} {
    set cells      0
    set cell_area  0.0
    set fill_area  0.0
    set tap_area   0.0
    set macro_area 0.0
    set flavours [dict create R 0 L 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        set name [$master getName]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[string match TAPCELL* $name]} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {[regexp {^(FILLER|DECAP)} $name]} {
            set fill_area [expr {$fill_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
                dict incr flavours $flavour
            }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    puts $report [format "cells %d cell_area_um2 %.1f utilization_pct %.1f fill_area_um2 %.1f" $cells $cell_area \
        [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] $fill_area]
    puts $report [format "vt R %.1f %% L %.1f %% SL %.1f %%" \
        [expr {100.0 * [dict get $flavours R] / $cells}] [expr {100.0 * [dict get $flavours L] / $cells}] \
        [expr {100.0 * [dict get $flavours SL] / $cells}]]
}
close $report
