# ==============================================================================
# report_ram_gates.tcl
# Clock gates of the RAM clock pins, place and slack
# ==============================================================================

set in_db    $::env(CHECK_DB)
set spef     $::env(CHECK_SPEF)
set corner   $::env(CHECK_CORNER)
set out_file $::env(CHECK_OUT)
source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $threads

read_corner $corner
read_db $in_db
set ::clock_tree_built 1
read_sdc $sdc_dir/${design_top}_func_full.sdc
set_wire_values
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report [open $out_file w]

proc format_slack {value} {
    if {$value eq "" || abs($value) > 1e6} {
        return "     n/a"
    }
    return [format %8.1f $value]
}

# ------------------------------------------------------------------ gates

# Each macro clock pin is traced back through buffers to its gate. A pin
# that meets no gate, or another sink on the way, is reported as such.
set missing 0
set shared_count 0
puts $report [format "%-36s %-4s %-20s %4s %6s %7s %8s %8s %8s" pin clock gate_cell bufs shared dist_um pin_ps setup_ps hold_ps]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[lsearch $macro_clock_pins $pin] < 0} {
            continue
        }
        set buffers 0
        set shared  0
        set net     [$iterm getNet]
        set driver  [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        while {$driver ne "NULL"} {
            if {[llength [$net getITerms]] > 2} {
                set shared 1
            }
            set cell   [$driver getInst]
            set master [[$cell getMaster] getName]
            if {[string match ICG* $master]} {
                break
            }
            if {![string match BUF* $master]} {
                set driver NULL
                break
            }
            incr buffers
            set net    [[$cell findITerm A] getNet]
            set driver [$net getFirstOutput]
        }
        set name [$inst getName]/$pin
        if {$driver eq "NULL"} {
            puts $report [format "%-36s no gate" $name]
            incr missing
            continue
        }
        incr shared_count $shared
        set gate     [$driver getInst]
        set gate_box [$gate getBBox]
        set pin_box  [$iterm getBBox]
        set distance [expr {(abs(([$gate_box xMin] + [$gate_box xMax]) / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2) + \
                             abs(([$gate_box yMin] + [$gate_box yMax]) / 2 - ([$pin_box yMin] + [$pin_box yMax]) / 2)) / double($dbu)}]
        set enable   [get_pins [$gate getName]/ENA]
        set arrival  [get_property [get_pins $name] arrival_max_rise]
        puts $report [format "%-36s %-4s %-20s %4d %6d %7.1f %8.1f %s %s" $name $pin [[$gate getMaster] getName] $buffers $shared $distance \
            $arrival [format_slack [get_property $enable slack_max]] [format_slack [get_property $enable slack_min]]]
    }
}
puts $report "pins without a gate $missing"
puts $report "pins whose gate also drives other sinks $shared_count"
puts $report "done"
close $report
