# ==============================================================================
# write_netlist.tcl
# Verilog netlist of a layout database for the checks
# ==============================================================================

read_db $::env(CHECK_DB)

# taps, fillers and decaps carry no function
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}

write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
puts "netlist $::env(CHECK_NETLIST) from $::env(CHECK_DB), without [llength $physical] physical cell types"
