# ==============================================================================
# congestion.tcl
# Global route of the placed design, overflow by layer
# ==============================================================================

set in_db    $::env(FLOW_IN)
set out_dir  $::env(FLOW_OUT)
source [file dirname [info script]]/settings.tcl
set_thread_count $threads

read_db $in_db
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion -congestion_report_file $out_dir/congestion_cells.rpt -verbose

# guides for the congestion map
write_guides $out_dir/route.guide
