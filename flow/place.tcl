# ==============================================================================
# place.tcl
# Global placement, scan stitching, timing-driven and detailed placement
# ==============================================================================

set in_db    $::env(FLOW_IN)
set sdc_file $::env(FLOW_SDC)
set out_dir  $::env(FLOW_OUT)
source [file dirname [info script]]/settings.tcl
set_thread_count $threads

# ------------------------------------------------------------------ design

foreach lib [corner_liberty SS] {
    read_liberty $lib
}
read_db $in_db
read_sdc $sdc_file
source $platform_dir/setRC.tcl
foreach {layer values} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set placement_density 0.62

# ------------------------------------------------------------------ first placement

# A quick placement gives the flops their places for the chain order.
global_placement -density $placement_density -skip_io
source [file dirname [info script]]/scan_stitch.tcl

# ------------------------------------------------------------------ port buffers

# Every switching port gets a buffer of its own. The scan controls, and
# the scan outputs that scan_mode holds at 0, are under case analysis in
# the functional constraints, which the port buffering passes over, so
# they are buffered by name.
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name ${port}_port_buffer -net_name ${port}_port_net
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports "scan_out\[$chain\]"]] \
        -buffer_name scan_out_${chain}_port_buffer -net_name scan_out_${chain}_port_net
}

# ------------------------------------------------------------------ timing-driven placement

global_placement -timing_driven -density $placement_density -skip_initial_place
estimate_parasitics -placement
repair_design
detailed_placement

# Setup only: hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------ port buffers kept

# Later setup repair takes out a buffer whose removal gains time, and on
# one port it took the port's own (fab_mem_data[69] in the release
# layout), so each port buffer is kept from here on; later stages may
# still resize it (repair_setup).
set kept_buffers [port_buffer_cells]
set_dont_touch $kept_buffers
puts "port buffers kept [llength $kept_buffers]"

write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def

# ------------------------------------------------------------------ reports

set report [open $out_dir/place.rpt w]
estimate_parasitics -placement
puts $report [format "func_full slow setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# cells by kind and threshold flavour, taps and macros apart
set flavours [dict create R 0 L 0 SL 0]
set kinds    [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 taps 0 macros 0]
set cell_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        dict incr kinds macros
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr kinds taps
        continue
    }
    dict incr kinds cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour
    dict incr flavours $flavour
    if {[string match SDF* $name]} { dict incr kinds scan_flops }
    if {[string match DFF* $name]} { dict incr kinds flops }
    if {[string match ICG* $name]} { dict incr kinds clock_gates }
    if {[regexp {^(BUF|INV)} $name]} { dict incr kinds buffers }
}
dict for {kind count} $kinds {
    puts $report [format "%-12s %7d" $kind $count]
}
dict for {flavour count} $flavours {
    puts $report [format "vt %-9s %7d  %5.1f %%" $flavour $count [expr {100.0 * $count / [dict get $kinds cells]}]]
}
puts $report [format "cell area um2 %.1f" $cell_area]
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/setup_paths.rpt
report_design_area > $out_dir/area.rpt
