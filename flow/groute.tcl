# ==============================================================================
# groute.tcl
# Global route, repair on its wires, route guides
# ==============================================================================

set in_db    $::env(FLOW_IN)
set out_dir  $::env(FLOW_OUT)
source [file dirname [info script]]/settings.tcl
set_thread_count $threads

# ------------------------------------------------------------------ design

read_corner SS
read_corner FF
read_db $in_db
set ::clock_tree_built 1
read_sdc -mode func_full $sdc_dir/${design_top}_func_full.sdc
define_mode_scenes func_full
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------ rail stacks

# Where a net's trunk and channel stack fell in or beyond a pin band, a lane
# channel's rail piece kept one stack, and its cells stood up to 3.48 um from
# it along the rail (run D08). Each rail piece of the queue RAM row gets
# copies of its stack under the straps of its net nearest the point
# furthest from a stack, until none lies further than 2.16 um; at 1.62 and
# 1.9 um the trials of D08 gave the same drop with more stacks. They come
# after the tree: built in the grid stage, they moved the whole placement
# (R25), whose routes then missed setup by 24 ps and left the ECO 557 router
# markers.
source [file dirname [info script]]/rail_stacks.tcl
cover_rail_pieces 2.16

# ------------------------------------------------------------------ global route

# M6 is the only horizontal layer over the queue RAMs, and the read and
# write data of the outer lanes run over the row on it to the window
# and ingress logic in the middle. Planned to its last track there, it
# left no room for the pin escapes at the RAM edges in the middle of
# each group, where the detailed router left its markers.
set row_box {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_queue_* [$inst getName]]} {
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$row_box eq ""} {
            set row_box $corners
        } else {
            set row_box [list [expr {min([lindex $row_box 0], [lindex $corners 0])}] \
                              [expr {min([lindex $row_box 1], [lindex $corners 1])}] \
                              [expr {max([lindex $row_box 2], [lindex $corners 2])}] \
                              [expr {max([lindex $row_box 3], [lindex $corners 3])}]]
        }
    }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set row_region {}
foreach value $row_box {
    lappend row_region [expr {$value / double($dbu)}]
}
set_global_routing_region_adjustment $row_region -layer M6 -adjustment 0.15

# No overflow is accepted: the route stops with an error and leaves its
# guides and congestion report for the map.
global_route \
    -guide_file             $out_dir/route.guide \
    -congestion_report_file $out_dir/congestion_cells.rpt \
    -verbose

# Edits below move and add cells, whose routes are mended in one
# incremental pass at the end.
estimate_parasitics -global_routing
global_route -start_incremental
set report [open $out_dir/groute.rpt w]

# ------------------------------------------------------------------ repair

repair_design
repair_setup $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -guide_file $out_dir/route.guide
check_placement -verbose

write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def

estimate_parasitics -global_routing
foreach mode $modes {
    puts $report [format "%-10s setup_wns_ps %8.1f setup_tns_ps %10.1f hold_wns_ps %8.1f" $mode \
        [sta::worst_slack -max -scene ${mode}_slow] [sta::total_negative_slack -max -scene ${mode}_slow] \
        [sta::worst_slack -min -scene ${mode}_fast]]
}
close $report
