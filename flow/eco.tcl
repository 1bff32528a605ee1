# ==============================================================================
# eco.tcl
# Last setup and hold repair on the routed design
# ==============================================================================

set in_db    $::env(FLOW_IN)
set in_spef  $::env(FLOW_SPEF)
set out_dir  $::env(FLOW_OUT)
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_changes.tcl
set_thread_count $threads

# ------------------------------------------------------------------ design

read_corner SS
read_corner FF
read_db $in_db
set ::clock_tree_built 1
read_sdc -mode func_full $sdc_dir/${design_top}_func_full.sdc
read_spef -name routed $in_spef
define_mode_scenes func_full routed
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block  [ord::get_db_block]
set report [open $out_dir/eco.rpt w]

proc slack_line {label} {
    global modes
    set line [format "%-7s" $label]
    foreach mode $modes {
        append line [format "  %s setup %7.1f hold %7.1f" $mode \
            [sta::worst_slack -max -scene ${mode}_slow] [sta::worst_slack -min -scene ${mode}_fast]]
    }
    return $line
}
puts $report [slack_line before]

# ------------------------------------------------------------------ repair

set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# The scan controls are held by case analysis in every mode, so their nets
# carry no slew and repair_design passes over them, while the sign-off's
# slew check reads them (24 pins over 320 ps in run S02, on the select of
# the link test mux). They are freed in each mode for this repair alone.
set scan_controls [get_ports {scan_mode scan_en}]
foreach mode $modes {
    set_mode $mode
    unset_case_analysis $scan_controls
}
repair_design
foreach mode $modes {
    set_mode $mode
    set_case_analysis [expr {$mode eq "scan" ? 1 : 0}] $scan_controls
}

# The sign-off read setup 4 ps below this session on the routes of R14, so
# the last setup repair keeps twice the flow's margin.
set eco_setup_margin [expr {2 * $setup_margin}]

# ------------------------------------------------------------------ spare hold buffers

# Hold buffers put in on the global routes can outlast their need once the
# wires are routed, and the repairs never take one out. On a RAM input of
# R18 that missed setup by 4.5 ps, the six hold buffers of the late branch
# had 49.7 ps of hold slack at the fast corner in scan mode. On each path
# under the setup margin, hold buffers come out in path order while every
# path through them keeps the hold margin at the fast corner in all modes.
proc hold_through {pin} {
    global modes
    set slack 1e9
    set delay 0.0
    foreach mode $modes {
        set path [lindex [find_timing_paths -path_delay min -through $pin -scenes [list ${mode}_fast] \
            -group_path_count 1 -sort_by_slack] 0]
        if {$path eq "" || [get_property $path slack] >= $slack} {
            continue
        }
        set slack [get_property $path slack]
        set input_time {}
        foreach point [get_property $path points] {
            set name [get_full_name [get_property $point pin]]
            if {$name eq [get_full_name $pin]} {
                set delay [expr {[get_property $point arrival] - $input_time}]
            }
            set input_time [get_property $point arrival]
        }
    }
    return [list $slack $delay]
}

# Takes the hold buffers of one path out in path order while every path
# through them keeps the given hold slack at the fast corner in all modes.
proc remove_spare_holds {path keep} {
    global spare_buffers spare_neighbours
    set candidates {}
    foreach point [get_property $path points] {
        set pin  [get_property $point pin]
        set cell [get_cells -of_objects $pin]
        if {[get_property $pin direction] eq "output" && [string match hold* [get_full_name $cell]]
            && [string match BUF* [get_property $cell ref_name]]
            && [lsearch -exact $spare_buffers [get_full_name $cell]] < 0} {
            lappend candidates [list [get_full_name $cell] {*}[hold_through $pin]]
        }
    }
    set spent 0.0
    set taken {}
    foreach candidate $candidates {
        lassign $candidate name slack delay
        if {$slack - $spent - $delay >= $keep} {
            set spent [expr {$spent + $delay}]
            lappend taken $name
        }
    }
    if {[llength $taken] == 0} {
        return
    }
    foreach name $taken {
        foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach neighbour [$net getITerms] {
                dict set spare_neighbours [[$neighbour getInst] getName] 1
            }
        }
    }
    remove_buffers $taken
    lappend spare_buffers {*}$taken
}

set spare_buffers {}
set spare_neighbours [dict create]
foreach mode {func_full func_half} {
    # Path objects die with the buffers they pass, so each endpoint's path
    # is found again after the buffers of the one before it came out.
    set late_ends {}
    foreach path [find_timing_paths -path_delay max -scenes [list ${mode}_slow] -slack_max $eco_setup_margin \
            -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
        lappend late_ends [get_full_name [get_property $path endpoint]]
    }
    foreach end $late_ends {
        set target [get_pins -quiet $end]
        if {$target eq ""} {
            set target [get_ports $end]
        }
        set path [lindex [find_timing_paths -path_delay max -to $target -scenes [list ${mode}_slow] \
            -group_path_count 1] 0]
        if {$path ne "" && [get_property $path slack] < $eco_setup_margin} {
            remove_spare_holds $path $hold_margin
        }
    }
}
puts $report "spare hold buffers removed [llength $spare_buffers]"
repair_setup $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin

# ------------------------------------------------------------------ scan chain heads

# In the functional modes a chain head's path is mostly the hold buffers
# that scan mode needed on earlier wires. On R32 the sign-off launched one
# head 5.3 ps later than this session, whose constraints pick the budgets'
# reference register on bare wires, and its extraction read the port wire
# 2 fF heavier, 12.8 ps along the path. Heads under a wider setup margin
# give up hold buffers down to three hold margins in scan mode. This comes
# after the hold repair, which put back as many buffers as came out before
# it.
set chain_head_margin [expr {$eco_setup_margin + 20.0}]
set chain_head_hold   [expr {3 * $hold_margin}]
set head_buffers [llength $spare_buffers]
foreach mode {func_full func_half} {
    foreach port [get_ports scan_in*] {
        set path [lindex [find_timing_paths -path_delay max -from $port -scenes [list ${mode}_slow] \
            -group_path_count 1] 0]
        if {$path ne "" && [get_property $path slack] < $chain_head_margin} {
            remove_spare_holds $path $chain_head_hold
        }
    }
}
puts $report "chain head hold buffers removed [expr {[llength $spare_buffers] - $head_buffers}]"

# ------------------------------------------------------------------ macro input hold

# The hold repair can leave a macro input short of the margin where the
# channel beside the RAM pins is full. In R29 it left +0.9 ps in scan mode at
# the fast corner on u_queue_mem_ram_1_1 wdata_in[33], which had +44.5 ps of
# setup, and the sign-off's own extraction read -4.1 ps there. Each macro
# input under the hold margin whose setup slack covers a buffer and the
# margin gets one SLVT buffer of its own in front of the pin, 13 to 14 ps at
# FF and 16 to 18 ps at SS on the routes of R30.
set pin_hold_cell  BUFx2_ASAP7_75t_SL
set pin_hold_setup [expr {$eco_setup_margin + 20.0}]
set pin_holds 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [lsearch $macro_clock_pins $pin_name] >= 0} {
            continue
        }
        set pin   [get_pins [$inst getName]/$pin_name]
        set hold  [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold eq "" || $setup eq "" || $hold >= $hold_margin || $setup < $pin_hold_setup} {
            continue
        }
        insert_buffer -buffer_cell $pin_hold_cell -load_pins $pin -buffer_name pin_hold -net_name pin_hold
        incr pin_holds
    }
}
puts $report "macro inputs given a hold buffer $pin_holds"

# Cells that the repair left as they were are locked while the rows are
# legalized, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires of every net that touches a new, resized or moved cell are taken
# off and routed again.
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now && ![dict exists $spare_neighbours $name]} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
puts $report "changed cells $changed_cells, rerouted nets [dict size $changed_nets]"

# ------------------------------------------------------------------ route

route_changes $changed_nets eco
read_spef -name routed $out_dir/$design_top.spef
puts $report [slack_line after]
close $report
