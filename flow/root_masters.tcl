# ==============================================================================
# root_masters.tcl
# Clock path masters to the link root on the routed design
# ==============================================================================

set in_db    $::env(FLOW_IN)
set in_spef  $::env(FLOW_SPEF)
set out_dir  $::env(FLOW_OUT)
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_changes.tcl

# A handful of nets is routed again, on one thread, so that the routes do
# not depend on the flow's thread count.
set_thread_count 1

# The global router ranks critical nets by timing, so the routed timing is
# read although no repair runs here.
read_corner SS
read_corner FF
read_db $in_db
set ::clock_tree_built 1
read_sdc -mode func_full $sdc_dir/${design_top}_func_full.sdc
read_spef -name routed $in_spef
define_mode_scenes func_full routed
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

set block  [ord::get_db_block]
set report [open $out_dir/root_masters.rpt w]

# ------------------------------------------------------------------ masters

# The low and high phases at the link root differ by a fraction of a
# picosecond, and a new clock tree moves them by more than that, so the
# last choice of master is made on the routed design. On R38 the tree
# stage's masters left the high phase at FF at 368.75 ps in the routed-delay
# rate-change run. Of three single changes, an LVT full-rate clock gate gave
# 369.12 ps at FF and a low phase of 365.49 ps at SS for 6 ps less insertion
# delay, an RVT BUFx3 pin buffer 369.14 and 365.81 ps for 17 ps more, and an
# LVT test mux 368.77 ps at FF.
set root_masters {u_rate_mux.u_full_gate.u_cell ICGx1_ASAP7_75t_L}
if {[info exists ::env(FLOW_ROOT_MASTERS)]} {
    set root_masters $::env(FLOW_ROOT_MASTERS)
}

global_route -start_incremental
set changed_nets [dict create]
foreach {name master} $root_masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "root_masters: no instance $name"
    }
    unset_dont_touch [get_cells $name]
    replace_cell [get_cells $name] $master
    set_dont_touch [get_cells $name]
    puts $report [format "link root path %-32s %s" $name $master]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}

# Only the new masters may move while the rows are legalized.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"
        && [lsearch -exact [dict keys $root_masters] [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

puts $report "rerouted nets [dict size $changed_nets]"

# ------------------------------------------------------------------ route

route_changes $changed_nets root_masters
close $report
