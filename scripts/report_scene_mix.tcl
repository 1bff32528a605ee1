# ==============================================================================
# report_scene_mix.tcl
# Slack of a routed database by clock, with every mode at both corners
# loaded in one session, or one mode at one corner alone
# ==============================================================================
#
# The flow's clock-tree, global-route and ECO sessions load all three modes
# at both corners together, while the sign-off and the stage reports time
# one mode at one corner a session. With several corners in one session a
# generated clock's latency may mix them, so the repairs may see hold or
# setup that a session of one corner does not. This report loads the
# routed database (CHECK_DB) and its extracted wires (CHECK_SPEF) either as
# the ECO stage does (CHECK_SESSION = mixed) or as the stage report does
# (CHECK_SESSION = alone, with CHECK_MODE and CHECK_ROLE, slow or fast), and
# prints, for each mode at the slow corner, the worst setup slack of each
# capturing clock, and at the fast corner the worst hold slack of each, with
# the endpoint. make report-scene-mix sets the two side by side. Nothing is
# written to the database.

source [file dirname [info script]]/../flow/settings.tcl

set session $::env(CHECK_SESSION)
switch -- $session {
    mixed {
        read_corner SS
        read_corner FF
        read_db $::env(CHECK_DB)
        set ::clock_tree_built 1
        read_sdc -mode func_full $sdc_dir/${design_top}_func_full.sdc
        read_spef -name routed $::env(CHECK_SPEF)
        define_mode_scenes func_full routed
        set_wire_values
        set scenes {}
        foreach mode $modes {
            lappend scenes [list $mode slow ${mode}_slow] [list $mode fast ${mode}_fast]
        }
    }
    alone {
        set mode $::env(CHECK_MODE)
        set role $::env(CHECK_ROLE)
        read_corner [dict get $corner_of_role $role]
        read_db $::env(CHECK_DB)
        set ::clock_tree_built 1
        read_sdc $sdc_dir/${design_top}_$mode.sdc
        set_wire_values
        read_spef $::env(CHECK_SPEF)
        set scenes [list [list $mode $role {}]]
    }
    default {
        error "report_scene_mix: CHECK_SESSION is $session, not mixed or alone"
    }
}

# the worst path to each capturing clock in one scene
proc worst_by_clock {scene kind} {
    set options [list -path_delay $kind -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {$scene ne ""} {
        lappend options -scenes [list $scene]
    }
    set worst [dict create]
    foreach path [find_timing_paths {*}$options] {
        set clock [get_property $path endpoint_clock]
        set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
        set slack [get_property $path slack]
        if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
            dict set worst $clock [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

set lines 0
foreach item $scenes {
    lassign $item mode role scene
    set kind [expr {$role eq "slow" ? "max" : "min"}]
    set check [expr {$role eq "slow" ? "setup" : "hold"}]
    dict for {clock figure} [worst_by_clock $scene $kind] {
        lassign $figure slack endpoint
        puts [format "slack %-9s %-5s %-14s %8.1f %s" $mode $check $clock $slack $endpoint]
        incr lines
    }
}
if {$lines == 0} {
    error "report_scene_mix: no path found"
}
puts "done"
