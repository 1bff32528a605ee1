# ==============================================================================
# power_grid.tcl
# Rails, M8 and M9 mesh, stacks to rails and macros
# ==============================================================================

set in_db    $::env(FLOW_IN)
set out_dir  $::env(FLOW_OUT)
source [file dirname [info script]]/settings.tcl

read_db $in_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------ supplies

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------ rails and M9

# Signals keep M1 to M7, so the rails reach the M9 straps by stacked vias,
# two cuts wide, which leave the M3 to M7 tracks under the straps mostly
# free. Straps of one net stand 4.6 um apart, less than the 5 um rows in
# the macro channels, so every rail piece meets one. The M9 straps are the
# supply pins.

define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M9 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset -extend_to_boundary

# The cut pitch keeps the via arrays apart as the kit's rules ask at V6
# and V8, which the grid builder's default arrays break.
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

pdngen

# ------------------------------------------------------------------ M8

# The grid builder takes M8 beside the rails for a channel it cannot mend,
# so M8 is laid in a second pass over the wires above. Each M8 strap lies
# on a rail of its own net and is narrower than the rail pitch, so the
# stacks of the other net's rails pass beside it.
set rail_y {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
                lappend rail_y $net_name [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                break
            }
        }
    }
}
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set mesh_width  0.24
set row_height  0.27
set vdd_rail    [expr {$core_bottom + fmod([dict get $rail_y VDD] - $core_bottom, $strap_pitch)}]
set vss_rail    [expr {$core_bottom + fmod([dict get $rail_y VSS] - $core_bottom, 2 * $row_height)}]
while {$vss_rail < $vdd_rail + $strap_pitch / 2 - $row_height} {
    set vss_rail [expr {$vss_rail + 2 * $row_height}]
}

pdngen -reset
define_pdn_grid -existing
define_pdn_grid -name mesh_grid -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid mesh_grid -layer M8 -width $mesh_width -pitch $strap_pitch \
    -offset  [expr {$vdd_rail - $core_bottom}] \
    -spacing [expr {$vss_rail - $vdd_rail - $mesh_width}] -extend_to_boundary
add_pdn_connect -grid mesh_grid -layers {M8 M9} -cut_pitch 0.114
pdngen -skip_trim -dont_add_pins

# ------------------------------------------------------------------ macros

# The RAMs' supply pins are M4 bars across each macro, reached from the
# M9 straps above by the same stacks, which give way to the M8 straps.
pdngen -reset
define_pdn_grid -existing
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $macro_masters -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid macro_grid -layers {M4 M9} -max_columns 2 -cut_pitch 0.114
pdngen -dont_add_pins

# A stack on every bar takes three of each twelve M6 tracks under each
# strap, and the M6 wires that cross a RAM to its pin edge then jammed
# there (68 router markers that further calls did not clear). One bar in
# four keeps its stack; the bars are one pin, joined inside the macro.
set stack_keep   4
set stack_reach  [expr {round(($strap_width / 2 + 0.05) * $dbu)}]
set bar_reach    [expr {round(0.03 * $dbu)}]
set stacks_kept    0
set stacks_removed 0
foreach inst [$block getInsts] {
    if {[lsearch $macro_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    set macro_box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set inside {}
        set columns [dict create]
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box xMin] < [$macro_box xMin] || [$box xMax] > [$macro_box xMax] ||
                    [$box yMin] < [$macro_box yMin] || [$box yMax] > [$macro_box yMax]} {
                    continue
                }
                lappend inside $box
                if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "M4"} {
                    dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box yMin] $box]
                }
            }
        }
        dict for {column bases} $columns {
            set index 0
            foreach base [lsort -integer -index 0 $bases] {
                set box [lindex $base 1]
                if {$index % $stack_keep == 0} {
                    incr stacks_kept
                    incr index
                    continue
                }
                incr index
                incr stacks_removed
                set low  [expr {[$box yMin] - $bar_reach}]
                set high [expr {[$box yMax] + $bar_reach}]
                set rest {}
                foreach shape $inside {
                    if {[$shape xMin] >= $column - $stack_reach && [$shape xMax] <= $column + $stack_reach &&
                        [$shape yMin] >= $low && [$shape yMax] <= $high} {
                        odb::dbSBox_destroy $shape
                    } else {
                        lappend rest $shape
                    }
                }
                set inside $rest
            }
        }
    }
}
puts "macro stacks kept $stacks_kept, removed $stacks_removed"

# The rails' stacks in the band beside a queue RAM's pin edge stand where
# the wires to its pins come down from M6. There a rail piece gives up its
# stack whenever another stack still holds it to the straps.
set pin_band   [expr {round(1.6 * $dbu)}]
set pin_edges  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        lappend pin_edges [list [$box xMax] [expr {[$box xMax] + $pin_band}] [$box yMin] [$box yMax]]
    } else {
        lappend pin_edges [list [expr {[$box xMin] - $pin_band}] [$box xMin] [$box yMin] [$box yMax]]
    }
}
set rail_windows {}
foreach net_name {VDD VSS} {
    set pieces [dict create]
    set bases  {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
                dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax]]
            } elseif {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "M2"} {
                lappend bases $box
            }
        }
    }
    set piece_of    [dict create]
    set piece_count [dict create]
    foreach box $bases {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set piece ""
        dict for {rail_y spans} $pieces {
            if {abs($y - $rail_y) > $bar_reach * 2} {
                continue
            }
            foreach span $spans {
                if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
                    set piece $rail_y/[lindex $span 0]
                }
            }
        }
        dict set piece_of $box $piece
        dict incr piece_count $piece
    }
    foreach box $bases {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set piece [dict get $piece_of $box]
        foreach edge $pin_edges {
            lassign $edge left right bottom top
            if {$x >= $left && $x <= $right && $y >= $bottom - $dbu && $y <= $top + $dbu} {
                if {$piece ne "" && [dict get $piece_count $piece] > 1} {
                    dict incr piece_count $piece -1
                    lappend rail_windows [list $net_name [expr {$x - $stack_reach}] [expr {$x + $stack_reach}] \
                        [expr {[$box yMin] - $bar_reach}] [expr {[$box yMax] + $bar_reach}]]
                }
                break
            }
        }
    }
}
# windows by micron of height, so each shape meets only its neighbours
set window_rows [dict create]
foreach window $rail_windows {
    dict lappend window_rows [expr {[lindex $window 3] / $dbu}] $window
}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && ([[$box getTechLayer] getName] in {M1 M2} || [$box dx] > $dbu)} {
                continue
            }
            set row [expr {[$box yMin] / $dbu}]
            set gone 0
            foreach near [list [expr {$row - 1}] $row] {
                if {$gone || ![dict exists $window_rows $near]} {
                    continue
                }
                foreach window [dict get $window_rows $near] {
                    lassign $window window_net left right bottom top
                    if {$window_net eq $net_name && [$box xMin] >= $left && [$box xMax] <= $right &&
                        [$box yMin] >= $bottom && [$box yMax] <= $top} {
                        odb::dbSBox_destroy $box
                        set gone 1
                        break
                    }
                }
            }
        }
    }
}
puts "rail stacks removed beside pin edges [llength $rail_windows]"

write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
