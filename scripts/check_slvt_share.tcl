# ==============================================================================
# check_slvt_share.tcl
# SLVT share of the cells of a layout database
# ==============================================================================

source [file dirname [info script]]/../flow/settings.tcl

read_db $::env(CHECK_DB)

# Taps, fillers and decaps are left out, as are the macros; every other
# master must name its threshold flavour.
set counts   [dict create R 0 L 0 SL 0]
set cells    0
set unknown  {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    dict incr counts $flavour
    incr cells
}

set unknown [lsort -unique $unknown]
if {[llength $unknown] > 0} {
    puts "FAIL check_slvt_share: masters without a threshold flavour: [lrange $unknown 0 4]"
    exit 1
}
if {$cells == 0} {
    puts "FAIL check_slvt_share: no standard cells in $::env(CHECK_DB)"
    exit 1
}

set share [expr {double([dict get $counts SL]) / $cells}]
set line  [format "%d cells, R %d, L %d, SL %d: SLVT %.1f %%, at most %.0f %%" $cells \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * $share}] [expr {100.0 * $slvt_share_max}]]
if {$share <= $slvt_share_max} {
    puts "PASS check_slvt_share: $line"
    exit 0
}
puts "FAIL check_slvt_share: $line"
exit 1
