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

# ------------------------------------------------------------------ global route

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
repair_timing -setup -setup_margin $setup_margin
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
