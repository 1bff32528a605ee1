# ==============================================================================
# views.tcl
# Abstract, netlist, parasitics and pin order for integration
# ==============================================================================

set in_db    $::env(FLOW_IN)
set in_spef  $::env(FLOW_SPEF)
set out_dir  $::env(FLOW_OUT)
source [file dirname [info script]]/settings.tcl
set_thread_count $threads

read_corner SS
read_db $in_db

# ------------------------------------------------------------------ abstract, netlist and parasitics

write_abstract_lef $out_dir/$design_top.lef
write_verilog -remove_cells [concat $fill_cells $tap_cell] $out_dir/$design_top.v

# A copy keeps the extraction's date, which would leave it older than this
# run for make.
file copy -force $in_spef $out_dir/$design_top.spef
file mtime $out_dir/$design_top.spef [clock seconds]

# ------------------------------------------------------------------ pin order

# Ports of each edge in order along it: west to east on the north and south
# edges, south to north on the east and west edges. The supply pins are the
# M9 straps over the whole block and belong to no edge.
set block [ord::get_db_block]
set die   [$block getDieArea]
set edges [dict create north {} south {} east {} west {}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
        if {[$box yMax] >= [$die yMax]} {
            dict lappend edges north [list $x [$bterm getName] [$layer getName]]
        } elseif {[$box yMin] <= [$die yMin]} {
            dict lappend edges south [list $x [$bterm getName] [$layer getName]]
        } elseif {[$box xMax] >= [$die xMax]} {
            dict lappend edges east [list $y [$bterm getName] [$layer getName]]
        } elseif {[$box xMin] <= [$die xMin]} {
            dict lappend edges west [list $y [$bterm getName] [$layer getName]]
        } else {
            error "views: port [$bterm getName] lies on no edge of the die"
        }
    }
}
set dbu [$block getDbUnitsPerMicron]
set pin_file [open $out_dir/${design_top}_pins.txt w]
puts $pin_file "# edge index position_um layer port"
foreach edge {north south east west} {
    set index 0
    foreach pin [lsort -integer -index 0 [dict get $edges $edge]] {
        lassign $pin position name layer
        puts $pin_file [format "%-5s %4d %9.3f %-3s %s" $edge $index [expr {$position / double($dbu)}] $layer $name]
        incr index
    }
}
close $pin_file
