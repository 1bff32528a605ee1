# ==============================================================================
# route.tcl
# Detailed route on the global guides, antennas, parasitics
# ==============================================================================

set in_db    $::env(FLOW_IN)
set out_dir  $::env(FLOW_OUT)
source [file dirname [info script]]/settings.tcl
set_thread_count $threads

# ------------------------------------------------------------------ design

read_corner SS
read_db $in_db
set ::clock_tree_built 1
read_sdc $sdc_dir/${design_top}_func_full.sdc
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------ detailed route

# The router ends a call when its marker count stops falling. A further
# call goes on from the wires it left and cleared the last markers over
# the queue RAMs in the first routes, so up to two more are made.
for {set call 1} {$call <= 3} {incr call} {
    file delete -force $out_dir/drc.rpt
    detailed_route \
        -output_drc $out_dir/drc.rpt \
        -verbose    1
    if {[router_markers $out_dir/drc.rpt] == 0} {
        break
    }
}

# The kit's technology LEF has no antenna rules, so this finds nothing;
# it runs so that a kit with rules is not passed over unseen.
set antenna_count [check_antennas -report_file $out_dir/antenna.rpt]

write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def

# Markers left by the router stop the flow here, with the layout written.
set markers [router_markers $out_dir/drc.rpt]
set report [open $out_dir/route.rpt w]
puts $report "router markers $markers"
puts $report "antenna violations $antenna_count"
close $report
if {$markers > 0} {
    error "route: the router left $markers markers, listed in $out_dir/drc.rpt"
}

# ------------------------------------------------------------------ parasitics

# Extraction drops the router's patches, so it follows the checkpoint.
extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/$design_top.spef
