# ==============================================================================
# report_root_duty.tcl
# Rise and fall delays on the full-rate path to the link root, and what
# other cells on that path would give
# ==============================================================================
#
# The rate-change run with routed delays finds the low phase at the link root
# shorter than the specification's 370.35 ps in steady full-rate cycles. This
# report takes the same path in static timing at one corner (CHECK_CORNER, SS
# or FF) on a routed database (CHECK_DB) with its extracted wires
# (CHECK_SPEF): the rising and falling arrivals at each cell's output, and
# their difference after half a period, which is what the low phase loses.
# It then puts each other drive strength and threshold flavour of the same
# function in place of each of the four cells, one at a time, and gives the
# same difference at the root. The database is not written.
#
# A phase of the full-rate clock at the root is at least 370.35 ps only when
# the difference lies within 0.02 ps of zero: with a period of 740.74 ps the
# high and low phases cannot both exceed 370.35 ps by more.

source [file dirname [info script]]/../flow/settings.tcl

set corner $::env(CHECK_CORNER)
read_corner $corner
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $sdc_dir/${design_top}_func_full.sdc
read_spef $::env(CHECK_SPEF)
set_wire_values

set half_period [expr {[get_property [get_clocks clk_link_full] period] / 2.0}]

# the path, found from the test mux back to the port: the cell that drives
# a pin's net
proc driver_of {pin_name} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            return [get_property [get_cells -of_objects $pin] full_name]
        }
    }
    error "no driver on the net of $pin_name"
}

set test_mux    u_link_test_mux.u_mux
set output_gate [driver_of $test_mux/A1]
set full_gate   u_rate_mux.u_full_gate.u_cell
set port_buffer [driver_of $full_gate/CLK]
if {$output_gate ne "u_rate_mux.u_output_gate"} {
    error "the test mux's A1 is driven by $output_gate, not the rate mux's output gate"
}
set path [list $port_buffer $full_gate $output_gate $test_mux]

# The clock tree stage keeps these cells out of the repairs; the trials
# below change them in this session alone.
unset_dont_touch [get_cells $path]
set outputs [dict create $port_buffer Y $full_gate GCLK $output_gate Y $test_mux Y]

proc root_difference {} {
    global test_mux half_period
    set pin [get_pins $test_mux/Y]
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    return [list $rise [expr {$fall - $half_period - $rise}]]
}

puts [format "corner %s, half period %.2f ps, database %s" $corner $half_period $::env(CHECK_DB)]
puts ""
puts [format "%-34s %-24s %9s %9s %9s" cell master rise fall-half difference]
set last_rise 0.0
set last_fall 0.0
foreach inst $path {
    set pin  [get_pins $inst/[dict get $outputs $inst]]
    set rise [get_property $pin arrival_max_rise]
    set fall [expr {[get_property $pin arrival_max_fall] - $half_period}]
    puts [format "%-34s %-24s %9.2f %9.2f %9.2f   stage %+.2f" $inst \
        [get_property [get_cells $inst] ref_name] $rise $fall [expr {$fall - $rise}] \
        [expr {($fall - $last_fall) - ($rise - $last_rise)}]]
    set last_rise $rise
    set last_fall [expr {$fall}]
}
set base [root_difference]
puts [format "root: rise %.2f ps, falling edge %.2f ps later than half a period after it" {*}$base]

# Every other master of the same function in place of one cell at a time
puts ""
puts [format "%-34s %-24s %9s %11s" cell "other master" "root rise" difference]
set families [dict create \
    $port_buffer {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} \
    $full_gate   {ICGx1 ICGx2 ICGx2p67DC ICGx3 ICGx4 ICGx4DC ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC} \
    $output_gate {OR2x2 OR2x4 OR2x6} \
    $test_mux    {AO22x1 AO22x2}]
set best_difference [lindex $base 1]
set best_change "none"
foreach inst $path {
    set original [get_property [get_cells $inst] ref_name]
    foreach family [dict get $families $inst] {
        foreach flavour {R L SL} {
            set master ${family}_ASAP7_75t_$flavour
            if {$master eq $original || [[ord::get_db] findMaster $master] eq "NULL"} {
                continue
            }
            replace_cell $inst $master
            lassign [root_difference] rise difference
            puts [format "%-34s %-24s %9.2f %11.2f" $inst $master $rise $difference]
            if {abs($difference) < abs($best_difference)} {
                set best_difference $difference
                set best_change "$inst as $master"
            }
        }
    }
    replace_cell $inst $original
}
puts ""
puts [format "smallest difference at the root: %.2f ps (%s), against %.2f ps as built" \
    $best_difference $best_change [lindex $base 1]]

# The same masters, now kept cell by cell from the port on: each cell takes
# the master that gives the smallest difference with the ones before it.
puts ""
set kept {}
foreach inst $path {
    set best_master [get_property [get_cells $inst] ref_name]
    lassign [root_difference] best_rise best
    foreach family [dict get $families $inst] {
        foreach flavour {R L SL} {
            set master ${family}_ASAP7_75t_$flavour
            if {[[ord::get_db] findMaster $master] eq "NULL"} {
                continue
            }
            replace_cell $inst $master
            lassign [root_difference] rise difference
            if {abs($difference) < abs($best)} {
                set best $difference
                set best_rise $rise
                set best_master $master
            }
        }
    }
    replace_cell $inst $best_master
    lappend kept $best_master
}
puts [format "kept cell by cell: %s; root rise %.2f ps, difference %.2f ps" [join $kept ", "] $best_rise $best]
