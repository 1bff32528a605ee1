# ==============================================================================
# report_rail_cover.tcl
# Rail stack cover of the queue RAM row
# ==============================================================================

# A rail piece counts by the point furthest from a stack (a via from M2 up)
# on it; CHECK_COVER_UM sets the distance above which a piece is listed.

set cover_um [expr {double($::env(CHECK_COVER_UM))}]
read_db $::env(CHECK_DB)
source [file dirname [info script]]/../flow/rail_stacks.tcl
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
lassign [queue_row_extent] row_bottom row_top

foreach net_name {VDD VSS} {
    set pieces {}
    set stacks [dict create]
    set net    [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "report_rail_cover: $::env(CHECK_DB) has no net $net_name"
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set y [expr {([$shape yMin] + [$shape yMax]) / 2 / $dbu}]
            if {$y < $row_bottom || $y > $row_top} {
                continue
            }
            if {![$shape isVia]} {
                if {[[$shape getTechLayer] getName] eq "M2"} {
                    lappend pieces [list $y [expr {[$shape xMin] / $dbu}] [expr {[$shape xMax] / $dbu}]]
                }
                continue
            }
            set via [expr {[$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia]}]
            if {[[$via getBottomLayer] getName] eq "M2"} {
                dict lappend stacks $y [expr {([$shape xMin] + [$shape xMax]) / 2 / $dbu}]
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
        if {[llength $places] == 0} {
            set reach [expr {$high - $low}]
        } else {
            set reach [lindex [rail_furthest $places $low $high] 0]
        }
        # rounded to 1 nm against floating-point error at the bounds
        set reach [expr {round($reach * 1000) / 1000.0}]
        dict incr counts [format %.1f [expr {floor($reach * 2) / 2}]]
        if {$reach > $cover_um} {
            incr far
            puts [format "far %s rail at y %.3f, %.3f to %.3f um, %d stacks, furthest point %.2f um from one" \
                $net_name $y $low $high [llength $places] $reach]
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
