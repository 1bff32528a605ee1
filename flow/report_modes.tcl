# ==============================================================================
# report_modes.tcl
# Setup and hold of one mode on the placed design
# ==============================================================================

set in_db    $::env(FLOW_IN)
set sdc_file $::env(FLOW_SDC)
set mode     $::env(FLOW_MODE)
set out_dir  $::env(FLOW_OUT)
source [file dirname [info script]]/settings.tcl
set_thread_count $threads

foreach lib [corner_liberty SS] {
    read_liberty $lib
}
read_db $in_db
read_sdc $sdc_file
source $platform_dir/setRC.tcl
foreach {layer values} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
}
estimate_parasitics -placement

# Clocks are ideal before the tree, so hold here only flags gross misses.
set report [open $out_dir/timing.rpt w]
puts $report [format "%-10s slow  setup_wns_ps %8.1f  setup_tns_ps %10.1f  hold_wns_ps %8.1f" \
    $mode [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
close $report
report_checks -path_delay max -group_path_count 3 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 3 > $out_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
