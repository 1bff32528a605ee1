# ==============================================================================
# report_drop_budget.tcl
# Static drop of both rails with the macros at a chosen power
# ==============================================================================
#
# The requirements take 4 mW for each 256x256 macro and 1.5 mW for each
# 128x64 macro in the static drop budget. The sign-off adds those figures
# (the limits' macro_mw) to the power that the macros' Liberty views give,
# whose clock-pin energy alone is about 7 mW for a 128x64 macro at this
# workload. This report computes the drop of the routed database (CHECK_DB,
# extracted wires CHECK_SPEF) at the slow corner in func_full, with the cells'
# activity from the netlist run of the bench's workload (CHECK_VCD, scope
# CHECK_SCOPE, window CHECK_FROM_PS to CHECK_TO_PS) and the bump feed points
# of the sign-off configuration (CHECK_VSRC_VDD, CHECK_VSRC_VSS), once for
# each way of counting the macros (CHECK_MACRO_POWER):
#
#   liberty_plus_limit  each macro at its Liberty power plus the requirements'
#                       figure, as the sign-off counts it
#   requirement         each macro at the requirements' figure alone
#   gated_plus_limit    each macro at its Liberty power times the share of
#                       its clock edges that meet its enable high (from
#                       CHECK_MACRO_SCALE, a line an instance and share),
#                       plus the requirements' figure: what the sign-off
#                       would count if each macro clock were gated by its
#                       enable, which the RTL does not do
#
# It prints the power, the worst drop of each rail in mV and as a share of
# the supply (CHECK_SUPPLY_V, the slow corner's), and writes each rail's pin
# voltages to CHECK_OUT/NET.csv and the current in each piece of its grid to
# CHECK_OUT/NET.current.csv.

source [file dirname [info script]]/../flow/settings.tcl

set out_dir     $::env(CHECK_OUT)
set macro_power $::env(CHECK_MACRO_POWER)
set supply_v    $::env(CHECK_SUPPLY_V)
set requirement_mw {fakeram7_256x256 4.0 fakeregfile_128x64 1.5}
if {[lsearch {liberty_plus_limit requirement gated_plus_limit} $macro_power] < 0} {
    error "report_drop_budget: CHECK_MACRO_POWER is $macro_power"
}

read_corner SS
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $sdc_dir/${design_top}_func_full.sdc
set_wire_values
read_spef $::env(CHECK_SPEF)
sta::redirect_string_begin
read_vcd -scope $::env(CHECK_SCOPE) -begin_time $::env(CHECK_FROM_PS) -end_time $::env(CHECK_TO_PS) $::env(CHECK_VCD)
set text [sta::redirect_string_end]
puts -nonewline $text

# the share of the cells' signal pins and the ports that the run gives an
# activity
if {![regexp {Annotated (\d+) pin activities} $text -> annotated]} {
    error "report_drop_budget: no count of annotated pins"
}
set signal_pins [llength [[ord::get_db_block] getBTerms]]
foreach iterm [[ord::get_db_block] getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
    }
}
set annotated_pct [expr {100.0 * $annotated / max($signal_pins, 1)}]
puts [format "activity: %d of %d signal pins and ports from the workload run (%.1f%%)" $annotated $signal_pins $annotated_pct]
if {$annotated_pct < 90.0} {
    error "report_drop_budget: only [format %.1f $annotated_pct]% of the signal pins have an activity from the run"
}

# ------------------------------------------------------------------ macros

set macros {}
foreach master $macro_masters {
    foreach cell [get_cells -filter "ref_name == $master"] {
        lappend macros [list [get_full_name $cell] $master]
    }
}
if {[llength $macros] != 24} {
    error "report_drop_budget: [llength $macros] macros, not 24"
}

# each macro's Liberty power in watts: internal, switching, leakage, total
set liberty_w [dict create]
foreach item $macros {
    set name [lindex $item 0]
    dict set liberty_w $name [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] 3]
}

# the enabled share of each macro's clock edges
set scale [dict create]
if {$macro_power eq "gated_plus_limit"} {
    set handle [open $::env(CHECK_MACRO_SCALE)]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] == 2 && [string is double -strict [lindex $line 1]]} {
            dict set scale [lindex $line 0] [lindex $line 1]
        } elseif {[string trim $line] ne ""} {
            error "report_drop_budget: unparsed line in $::env(CHECK_MACRO_SCALE): $line"
        }
    }
    close $handle
}

set macro_total_w 0.0
foreach item $macros {
    lassign $item name master
    set added [expr {[dict get $requirement_mw $master] * 1e-3}]
    switch -- $macro_power {
        liberty_plus_limit {
            set power [expr {[dict get $liberty_w $name] + $added}]
        }
        requirement {
            set power $added
        }
        gated_plus_limit {
            if {![dict exists $scale $name]} {
                error "report_drop_budget: no enabled share for $name"
            }
            set power [expr {[dict get $liberty_w $name] * [dict get $scale $name] + $added}]
        }
    }
    set_pdnsim_inst_power -inst $name -power $power
    set macro_total_w [expr {$macro_total_w + $power}]
}

set liberty_macro_w 0.0
dict for {name total} $liberty_w {
    set liberty_macro_w [expr {$liberty_macro_w + $total}]
}
set design_w [lindex [sta::design_power [sta::cmd_scene]] 3]
puts [format "power: cells and macros by Liberty %.1f mW, of which macros %.1f mW; macros as counted %.1f mW; total as counted %.1f mW" \
    [expr {$design_w * 1e3}] [expr {$liberty_macro_w * 1e3}] [expr {$macro_total_w * 1e3}] \
    [expr {($design_w - $liberty_macro_w + $macro_total_w) * 1e3}]]

# ------------------------------------------------------------------ drop

# Every feed point must lie on an M9 wire of its own net, since the
# analysis would otherwise move it to the nearest node of the grid.
proc check_sources {net_name source_file} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set boxes {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    if {[llength $boxes] == 0} {
        error "report_drop_budget: $net_name has no M9 wire"
    }
    set handle [open $source_file]
    set count 0
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        set fields [split [string map {" " ""} $line] ","]
        if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 0]] || ![string is double -strict [lindex $fields 1]]} {
            error "report_drop_budget: unparsed feed point in $source_file: $line"
        }
        set x [expr {round([lindex $fields 0] * $dbu)}]
        set y [expr {round([lindex $fields 1] * $dbu)}]
        set found 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set found 1
                break
            }
        }
        if {!$found} {
            error "report_drop_budget: feed point ($line) lies on no M9 wire of $net_name"
        }
        incr count
    }
    close $handle
    if {$count == 0} {
        error "report_drop_budget: no feed point in $source_file"
    }
    puts "sources: $count feed points of $net_name, each on an M9 wire of the net"
}

foreach {net source} [list VDD $::env(CHECK_VSRC_VDD) VSS $::env(CHECK_VSRC_VSS)] {
    check_sources $net $source
    sta::redirect_string_begin
    analyze_power_grid -net $net -vsrc $source -voltage_file $out_dir/$net.csv \
        -enable_em -em_outfile $out_dir/$net.current.csv
    set text [sta::redirect_string_end]
    puts $text
    if {![regexp -line {Worstcase IR drop\s*:\s*([-+0-9.eE]+)\s*(m?V)} $text -> drop unit]} {
        error "report_drop_budget: no worst drop for $net"
    }
    set drop_mv [expr {$unit eq "mV" ? $drop : $drop * 1e3}]
    puts [format "drop %s %s %.2f mV %.2f %%" $macro_power $net $drop_mv [expr {$drop_mv / ($supply_v * 10.0)}]]
}
puts "done"
