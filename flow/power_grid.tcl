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

# Signals keep M1 to M7, and M8 and M9 carry the supply across the block.
# The M9 straps are as wide as the kit allows at its narrow spacing, 0.48
# um at a 0.54 um pitch, VDD and VSS in turn, and they are the supply
# pins. Every fifth strap is a trunk, which the rails reach by stacked
# vias two cuts wide: one a rail every 5.4 um a net leaves the M3 to M7
# tracks between the trunks free, and every rail piece in the 5 um macro
# channels still meets a trunk.
set m9_pitch [expr {$strap_pitch / 10}]
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M9 -width $strap_width -pitch [expr {2 * $m9_pitch}] \
    -spacing [expr {$m9_pitch - $strap_width}] -offset $strap_offset -starts_with GROUND -extend_to_boundary

# The cut pitch keeps the via arrays apart as the kit's rules ask at V6
# and V8, which the grid builder's default arrays break.
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

pdngen

# The grid builder stacks a via under every strap. Only the stacks under
# the trunks are kept, with the patches beside them, but a rail piece that
# meets no trunk, in the narrow gaps between macros, keeps its first stack.
set trunk_first {}
foreach box [[lindex [[$block findNet VSS] getSWires] 0] getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getWireShapeType] eq "STRIPE"} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$trunk_first eq "" || $centre < $trunk_first} {
            set trunk_first $centre
        }
    }
}
set trunk_step  [expr {round($strap_pitch / 2 * $dbu)}]
set trunk_reach [expr {round(($strap_width / 2 + 0.03) * $dbu)}]
set row_reach   [expr {round(0.1 * $dbu)}]

proc under_trunk {x} {
    global trunk_first trunk_step trunk_reach
    set offset [expr {($x - $trunk_first) % $trunk_step}]
    return [expr {$offset <= $trunk_reach || $trunk_step - $offset <= $trunk_reach}]
}

# In the lane channels of the queue RAM row the cells draw about 30 uA/um2,
# and a rail carried a cell's current up to 4.75 um to its stack. There a
# rail also keeps its stack under the strap of its net four straps past
# each trunk, so that its stacks stand 2.16 and 3.24 um apart.
set row_bottom ""
set row_top    ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set box [$inst getBBox]
        if {$row_bottom eq "" || [$box yMin] < $row_bottom} {
            set row_bottom [$box yMin]
        }
        if {$row_top eq "" || [$box yMax] > $row_top} {
            set row_top [$box yMax]
        }
    }
}
set channel_offset [expr {round(4 * $strap_pitch / 10 * $dbu)}]

proc kept_stack {x y} {
    global trunk_first trunk_step trunk_reach row_bottom row_top channel_offset
    if {[under_trunk $x]} {
        return 1
    }
    if {$y < $row_bottom || $y > $row_top} {
        return 0
    }
    set offset [expr {($x - $trunk_first - $channel_offset) % $trunk_step}]
    return [expr {$offset <= $trunk_reach || $trunk_step - $offset <= $trunk_reach}]
}

# bottom layer of a via shape, or nothing for a wire
proc via_bottom {shape} {
    if {![$shape isVia]} {
        return ""
    }
    set via [expr {[$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia]}]
    return [expr {$via eq "NULL" ? "" : [[$via getBottomLayer] getName]}]
}

set off_trunk 0
foreach net_name {VDD VSS} {
    set pieces [dict create]
    set shapes {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
                dict lappend pieces $y [list [$box xMin] [$box xMax]]
                continue
            }
            if {[$box isVia]} {
                if {[via_bottom $box] eq "M1"} {
                    continue
                }
            } elseif {[$box getWireShapeType] ne "DRCFILL"} {
                continue
            }
            lappend shapes [list $box $x $y]
        }
    }

    # the rail piece under each stack, and whether a trunk holds it
    set held [dict create]
    set spare [dict create]
    foreach entry $shapes {
        lassign $entry box x y
        if {[via_bottom $box] ne "M2"} {
            continue
        }
        foreach rail_y [dict keys $pieces] {
            if {abs($rail_y - $y) > $row_reach} {
                continue
            }
            foreach span [dict get $pieces $rail_y] {
                if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
                    set piece $rail_y/[lindex $span 0]
                    if {[kept_stack $x $y]} {
                        dict set held $piece 1
                    } elseif {![dict exists $spare $piece]} {
                        dict set spare $piece [list $x $y]
                    }
                }
            }
        }
    }
    set kept {}
    dict for {piece place} $spare {
        if {![dict exists $held $piece]} {
            lappend kept $place
        }
    }

    foreach entry $shapes {
        lassign $entry box x y
        if {[kept_stack $x $y]} {
            continue
        }
        set keep 0
        foreach place $kept {
            if {abs($x - [lindex $place 0]) <= $trunk_reach && abs($y - [lindex $place 1]) <= $row_reach} {
                set keep 1
                break
            }
        }
        if {!$keep} {
            odb::dbSBox_destroy $box
            incr off_trunk
        }
    }
    puts "$net_name rail pieces held by a stack off the trunks [llength $kept]"
}
puts "rail stack shapes off the trunks removed $off_trunk"

# ------------------------------------------------------------------ macros

# A queue RAM draws 14 mA on each net at the workload, and its supply bars
# are one pin. Every bar gets a stack under every M9 strap of its net, up
# to M8 and M9. A stack is one cut wide and sits on the M6 track grid, so
# that all stacks of a bar take one M6 track from the wires that cross the
# RAM, where a two-cut stack took three. None stands within 1.2 um of the
# pin edge, where the pins' own vias come down.
pdngen -reset
define_pdn_grid -existing
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $macro_masters -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid macro_grid -layers {M4 M9} -fixed_vias {VIA45 VIA56 VIA67 VIA78 VIA89} \
    -max_rows 1 -max_columns 1 -ongrid {M5 M6 M7}
pdngen -dont_add_pins

set pin_clear [expr {round(1.2 * $dbu)}]
set edge_windows {}
foreach inst [$block getInsts] {
    if {[lsearch $macro_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        lappend edge_windows [list [expr {[$box xMax] - $pin_clear}] [$box xMax] [$box yMin] [$box yMax]]
    } else {
        lappend edge_windows [list [$box xMin] [expr {[$box xMin] + $pin_clear}] [$box yMin] [$box yMax]]
    }
}
# A column is taken off whole: its vias, and the patches that the grid
# builder laid beside them for the kit's least metal area.
set edge_shapes  {}
set edge_columns [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                if {[via_bottom $shape] ni {M4 M5 M6 M7 M8}} {
                    continue
                }
            } elseif {[$shape getWireShapeType] ne "DRCFILL"} {
                continue
            }
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            foreach window $edge_windows {
                lassign $window left right bottom top
                if {$y >= $bottom && $y <= $top && $x >= $left - $dbu / 5 && $x <= $right + $dbu / 5} {
                    lappend edge_shapes [list $shape $x [$shape isVia] $left $right]
                    if {[$shape isVia] && $x >= $left && $x <= $right} {
                        dict set edge_columns $x 1
                    }
                    break
                }
            }
        }
    }
}
set edge_removed 0
foreach entry $edge_shapes {
    lassign $entry shape x is_via left right
    set gone 0
    dict for {column unused} $edge_columns {
        if {abs($x - $column) <= $dbu / 20} {
            set gone 1
            break
        }
    }
    if {$gone} {
        odb::dbSBox_destroy $shape
        incr edge_removed
    }
}
puts "macro stack shapes beside pin edges removed $edge_removed"

# The rails' stacks in the band beside a queue RAM's pin edge stand where
# the wires to its pins come down from M6. There a rail piece gives up its
# stack whenever another stack still holds it to the straps.
set stack_reach [expr {round(($strap_width / 2 + 0.05) * $dbu)}]
set bar_reach   [expr {round(0.03 * $dbu)}]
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

# ------------------------------------------------------------------ mesh

# M8 lies on every rail and is narrower than the row, so that the stack
# of each rail meets its own net on M8 and passes the other net's straps.
# Over the macros M8 lies on the supply bars instead, below.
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
set row_height  0.27
set mesh_width  0.22
set vdd_rail    [expr {$core_bottom + fmod([dict get $rail_y VDD] - $core_bottom, 2 * $row_height)}]

set keepouts {}
set keepout_margin [expr {round(0.3 * $dbu)}]
set m8_layer [[ord::get_db_tech] findLayer M8]
foreach inst [$block getInsts] {
    if {[lsearch $macro_masters [[$inst getMaster] getName]] >= 0} {
        set box [$inst getBBox]
        lappend keepouts [odb::dbObstruction_create $block $m8_layer \
            [expr {[$box xMin] - $keepout_margin}] [expr {[$box yMin] - $keepout_margin}] \
            [expr {[$box xMax] + $keepout_margin}] [expr {[$box yMax] + $keepout_margin}]]
    }
}

pdngen -reset
define_pdn_grid -existing
define_pdn_grid -name mesh_grid -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid mesh_grid -layer M8 -width $mesh_width -pitch [expr {2 * $row_height}] \
    -offset [expr {$vdd_rail - $core_bottom}] -spacing [expr {$row_height - $mesh_width}] -extend_to_boundary
add_pdn_connect -grid mesh_grid -layers {M8 M9} -cut_pitch 0.114
pdngen -skip_trim -dont_add_pins

foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# Over each macro an M8 strap lies on every supply bar, 0.34 um wide where
# the bars stand 0.384 um apart (the kit's 0.04 um spacing and the 4 nm
# grid allow 0.344), and joins the bar's stacks, so that M8 also carries
# current across the RAM row.
set bar_width [expr {round(0.34 * $dbu)}]
set bar_straps 0
foreach inst [$block getInsts] {
    if {[lsearch $macro_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    set box [$inst getBBox]
    set transform [$inst getTransform]
    foreach net_name {VDD VSS} {
        set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
        foreach pin [[[$inst getMaster] findMTerm $net_name] getMPins] {
            foreach shape [$pin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M4"} {
                    continue
                }
                set rect [odb::Rect]
                $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                $transform apply $rect
                set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
                odb::dbSBox_create $wire $m8_layer [$box xMin] [expr {$centre - $bar_width / 2}] \
                    [$box xMax] [expr {$centre + $bar_width / 2}] STRIPE
                incr bar_straps
            }
        }
    }
}
puts "M8 straps on macro supply bars $bar_straps"

# Every supply shape must reach the pins; the stage stops on a piece cut off.
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}

write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
