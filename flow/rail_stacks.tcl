# ==============================================================================
# rail_stacks.tcl
# More rail stacks in the queue RAM row
# ==============================================================================

# A copy is every shape of a stack already on the piece, from M2 to M8,
# moved by whole strap pitches of its net (1.08 um), which is where the grid
# builder had put a stack under that strap before the grid stage took it
# out. Straps in the 1.6 um band beside a queue RAM's pin edge, where the
# wires to its pins come down, and pieces longer than 30 um are left as
# they are.

proc rail_in_pin_band {x bands} {
    foreach band $bands {
        if {$x >= [lindex $band 0] - 0.08 && $x <= [lindex $band 1] + 0.08} {
            return 1
        }
    }
    return 0
}

# the furthest point of a piece from a list of places, and its distance
proc rail_furthest {places low high} {
    set places [lsort -real $places]
    if {[llength $places] == 0} {
        return [list 99 $low]
    }
    set reach [expr {[lindex $places 0] - $low}]
    set point $low
    if {$high - [lindex $places end] > $reach} {
        set reach [expr {$high - [lindex $places end]}]
        set point $high
    }
    foreach left [lrange $places 0 end-1] right [lrange $places 1 end] {
        if {($right - $left) / 2.0 > $reach} {
            set reach [expr {($right - $left) / 2.0}]
            set point [expr {$right - $reach}]
        }
    }
    return [list $reach $point]
}

# bottom and top of the queue RAM row in um, and the pin band of each RAM
proc queue_row_extent {} {
    set block [ord::get_db_block]
    set dbu   [expr {double([$block getDbUnitsPerMicron])}]
    set row_bottom ""
    set row_top    ""
    set bands      {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
            continue
        }
        set box [$inst getBBox]
        if {$row_bottom eq "" || [$box yMin] / $dbu < $row_bottom} {
            set row_bottom [expr {[$box yMin] / $dbu}]
        }
        if {$row_top eq "" || [$box yMax] / $dbu > $row_top} {
            set row_top [expr {[$box yMax] / $dbu}]
        }
        if {[$inst getOrient] eq "MY"} {
            lappend bands [list [expr {[$box xMax] / $dbu}] [expr {[$box xMax] / $dbu + 1.6}]]
        } else {
            lappend bands [list [expr {[$box xMin] / $dbu - 1.6}] [expr {[$box xMin] / $dbu}]]
        }
    }
    if {$row_bottom eq ""} {
        error "queue_row_extent: no queue RAM in the design"
    }
    return [list $row_bottom $row_top $bands]
}

# Mode cover adds the strap nearest a piece's furthest point from a stack
# until none lies further than cover_um; mode all adds every strap.
proc cover_rail_pieces {cover_um {mode cover}} {
    if {$mode ni {cover all}} {
        error "cover_rail_pieces: mode $mode"
    }
    set block [ord::get_db_block]
    set dbu   [expr {double([$block getDbUnitsPerMicron])}]
    lassign [queue_row_extent] row_bottom row_top bands

    set added 0
    foreach net_name {VDD VSS} {
        set net    [$block findNet $net_name]
        set straps {}
        set pieces {}
        set stacks [dict create]
        set shapes {}
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
                    lappend straps $x
                    continue
                }
                if {$y < $row_bottom - 0.2 || $y > $row_top + 0.2} {
                    continue
                }
                if {![$shape isVia]} {
                    set layer [[$shape getTechLayer] getName]
                    if {$layer eq "M2"} {
                        lappend pieces [list $y [expr {[$shape xMin] / $dbu}] [expr {[$shape xMax] / $dbu}]]
                    } elseif {$layer ni {M1 M8 M9}} {
                        lappend shapes [list $shape $x $y]
                    }
                    continue
                }
                set via    [expr {[$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia]}]
                set bottom [[$via getBottomLayer] getName]
                if {$bottom eq "M2"} {
                    dict lappend stacks [format %.3f $y] $x
                }
                if {$bottom ni {M1 M8}} {
                    lappend shapes [list $shape $x $y]
                }
            }
        }
        set straps [lsort -real -unique $straps]
        set swire  [lindex [$net getSWires] 0]
        foreach piece $pieces {
            lassign $piece y low high
            if {$high - $low > 30} {
                continue
            }
            set places {}
            set key [format %.3f $y]
            if {[dict exists $stacks $key]} {
                foreach x [dict get $stacks $key] {
                    if {$x >= $low && $x <= $high} {
                        lappend places $x
                    }
                }
            }
            if {[llength $places] == 0} {
                continue
            }
            set candidates {}
            foreach x $straps {
                if {$x < $low + 0.1 || $x > $high - 0.1 || [rail_in_pin_band $x $bands] || [lsearch -real $places $x] >= 0} {
                    continue
                }
                foreach place $places {
                    set pitches [expr {($x - $place) / 1.08}]
                    if {abs($pitches - round($pitches)) < 0.01} {
                        lappend candidates $x
                        break
                    }
                }
            }
            set new {}
            if {$mode eq "all"} {
                set new $candidates
            } else {
                while {1} {
                    lassign [rail_furthest [concat $places $new] $low $high] reach point
                    if {$reach <= $cover_um} {
                        break
                    }
                    set best ""
                    foreach x $candidates {
                        if {[lsearch -real $new $x] < 0 && ($best eq "" || abs($x - $point) < abs($best - $point))} {
                            set best $x
                        }
                    }
                    if {$best eq ""} {
                        break
                    }
                    lappend new $best
                    if {[lindex [rail_furthest [concat $places $new] $low $high] 0] >= $reach} {
                        break
                    }
                }
            }
            set source [lindex $places 0]
            foreach x $new {
                set shift [expr {round(($x - $source) * $dbu)}]
                foreach entry $shapes {
                    lassign $entry shape shape_x shape_y
                    if {abs($shape_x - $source) > 0.26 || abs($shape_y - $y) > 0.1} {
                        continue
                    }
                    if {[$shape isVia]} {
                        lassign [$shape getViaXY] via_x via_y
                        set via [expr {[$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia]}]
                        odb::dbSBox_create $swire $via [expr {$via_x + $shift}] $via_y STRIPE
                    } else {
                        odb::dbSBox_create $swire [$shape getTechLayer] [expr {[$shape xMin] + $shift}] [$shape yMin] \
                            [expr {[$shape xMax] + $shift}] [$shape yMax] [$shape getWireShapeType]
                    }
                }
                incr added
            }
        }
    }
    puts "rail stacks copied in the queue RAM row $added"
    return $added
}
