# ==============================================================================
# final.tcl
# Fill cells, supply connections, final database and DEF
# ==============================================================================

set in_db    $::env(FLOW_IN)
set in_spef  $::env(FLOW_SPEF)
set out_dir  $::env(FLOW_OUT)
source [file dirname [info script]]/settings.tcl
set_thread_count $threads

read_db $in_db

# Plain fillers only: the decap cells carry M1 shapes that routed pins
# beside them may break spacing to.
filler_placement $fill_cells
check_placement -verbose

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# ------------------------------------------------------------------ rows

# Every row must be covered from end to end by cells, taps and fillers.
set block     [ord::get_db_block]
set row_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box dx]]
}
set open_rows 0
set row_count 0
foreach row [$block getRows] {
    set box  [$row getBBox]
    set used 0
    if {[dict exists $row_cells [$box yMin]]} {
        foreach cell [dict get $row_cells [$box yMin]] {
            lassign $cell x width
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                incr used $width
            }
        }
    }
    incr row_count
    if {$used != [$box dx]} {
        incr open_rows
    }
}
set report [open $out_dir/final.rpt w]
puts $report "rows $row_count, not filled $open_rows"
close $report
if {$open_rows > 0} {
    error "final: $open_rows of $row_count rows are not filled"
}

# The soft blockages over the queue RAM row served placement alone, and
# DEF has no form for one that is both soft and partial.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v

# Fillers join no signal net, so the parasitics of the routed design stand.
file copy -force $in_spef $out_dir/$design_top.spef
