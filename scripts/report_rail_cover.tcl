# ==============================================================================
# report_rail_cover.tcl
# Rail stack cover of the queue RAM row
# ==============================================================================

# A rail piece counts by the point furthest from a stack (a via from M2 up)
# on it; CHECK_COVER_UM sets the distance above which a piece is listed.

set cover_um [expr {double($::env(CHECK_COVER_UM))}]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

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
if {$row_bottom eq ""} {
    error "report_rail_cover: no queue RAM in $::env(CHECK_DB)"
}

foreach net_name {VDD VSS} {
    set pieces {}
    set stacks [dict create]
    set net    [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "report_rail_cover: $::env(CHECK_DB) has no net $net_name"
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            if {$y < $row_bottom || $y > $row_top} {
                continue
            }
            if {![$shape isVia]} {
                if {[[$shape getTechLayer] getName] eq "M2"} {
                    lappend pieces [list $y [$shape xMin] [$shape xMax]]
                }
                continue
            }
            set via [expr {[$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia]}]
            if {[[$via getBottomLayer] getName] eq "M2"} {
                dict lappend stacks $y [expr {([$shape xMin] + [$shape xMax]) / 2}]
            }
        }
    }
    if {[llength $pieces] == 0 || [dict size $stacks] == 0} {
        error "report_rail_cover: $net_name has no rail piece or no stack in the queue RAM row"
    }
    set counts [dict create]
    set far 0
    foreach piece $pieces {
        lassign $piece y low high
        set places {}
        if {[dict exists $stacks $y]} {
            foreach x [dict get $stacks $y] {
                if {$x >= $low && $x <= $high} {
                    lappend places $x
                }
            }
        }
        set places [lsort -integer $places]
        if {[llength $places] == 0} {
            set reach [expr {$high - $low}]
        } else {
            set reach [expr {max([lindex $places 0] - $low, $high - [lindex $places end])}]
            foreach left [lrange $places 0 end-1] right [lrange $places 1 end] {
                set reach [expr {max($reach, ($right - $left) / 2)}]
            }
        }
        set reach_um [expr {$reach / $dbu}]
        dict incr counts [format %.1f [expr {floor($reach_um * 2) / 2}]]
        if {$reach_um > $cover_um} {
            incr far
            puts [format "far %s rail at y %.3f, %.3f to %.3f um, %d stacks, furthest point %.2f um from one" \
                $net_name [expr {$y / $dbu}] [expr {$low / $dbu}] [expr {$high / $dbu}] [llength $places] $reach_um]
        }
    }
    set line {}
    foreach step [lsort -real [dict keys $counts]] {
        lappend line "$step:[dict get $counts $step]"
    }
    puts "cover $net_name [llength $pieces] rail pieces by furthest point from a stack (um:pieces) [join $line { }]"
    puts [format "cover %s %d pieces further than %.2f um from a stack" $net_name $far $cover_um]
}
puts "done"
