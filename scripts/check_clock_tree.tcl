# ==============================================================================
# check_clock_tree.tcl
# Insertion delay and skew per clock domain and mode
# ==============================================================================

source [file dirname [info script]]/../flow/settings.tcl

set database   $::env(CHECK_DB)
set mode       $::env(CHECK_MODE)
set parasitics $::env(CHECK_PARASITICS)
set insertion_limit_ps 380.0
set skew_limit_ps      60.0
set failures   0

proc check {name ok detail} {
    global failures mode
    puts "check [format %-10s $mode] [format %-24s $name] [expr {$ok ? "ok  " : "FAIL"}] $detail"
    if {!$ok} {
        incr failures
    }
}

# Insertion counts from the mode's own clock pin, so the source latency of
# the half-rate pin is taken off.
set domains {
    link   {clock clk_link   root u_link_test_mux.u_mux   port {func_full clk_link_full func_half clk_link_half}}
    fabric {clock clk_fabric root u_fabric_test_mux.u_mux port {func_full clk_fabric    func_half clk_fabric}}
    ring   {clock clk_ring   root u_ring_test_mux.u_mux   port {func_full clk_ring      func_half clk_ring}}
}

# ------------------------------------------------------------------ design

read_corner SS
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_dir/${design_top}_$mode.sdc
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

switch $parasitics {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    spef           { read_spef $::env(CHECK_SPEF) }
    default        { error "unknown parasitics '$parasitics'" }
}

set block [ord::get_db_block]

# ------------------------------------------------------------------ tree present

# Buffers and inverters between a sink and its root, walking back through
# clock gates; -1 where the path leaves the tree by another cell.
proc buffer_depth {pin_name root} {
    set iterm [[ord::get_db_block] findITerm $pin_name]
    if {$iterm eq "NULL"} {
        return -1
    }
    set depth 0
    for {set step 0} {$step < 64} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return -1
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return -1
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst getName] eq $root} {
            return $depth
        }
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            incr depth
            set iterm [$inst findITerm A]
        } elseif {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } else {
            return -1
        }
    }
    return -1
}

# ------------------------------------------------------------------ arrivals

# A macro's write clock launches nothing, so the register search leaves
# it out: the macros' clock pins are added by the clocks that reach them.
set macro_pins_of [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin_name [$inst getName]/[[$iterm getMTerm] getName]
        if {[lsearch $macro_clock_pins [[$iterm getMTerm] getName]] < 0} {
            continue
        }
        foreach clock [get_property [get_pins $pin_name] clocks] {
            dict lappend macro_pins_of [get_name $clock] $pin_name
        }
    }
}

set measured_pins [dict create]
dict for {domain settings} $domains {
    set clock  [dict get $settings clock]
    set root   [dict get $settings root]
    set port   [dict get [dict get $settings port] $mode]
    set source [get_property [get_ports $port] arrival_max_rise]
    if {$source eq ""} {
        check "$domain arrivals" 0 "no arrival at the port $port"
        continue
    }

    set sinks [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        dict set sinks [get_full_name $pin] 1
    }
    if {[dict exists $macro_pins_of $clock]} {
        foreach name [dict get $macro_pins_of $clock] {
            dict set sinks $name 1
        }
    }
    set sinks [dict keys $sinks]
    set untimed    {}
    set unbuffered 0
    set off_tree   {}
    set low        1e9
    set high       -1e9
    set low_pin    ""
    set high_pin   ""
    set macros     0
    set register_sum    0.0
    set register_count  0
    set macro_low       1e9
    set macro_high      -1e9
    foreach name $sinks {
        set pin [get_pins $name]
        dict set measured_pins $name $domain
        set is_macro [[[[$block findITerm $name] getInst] getMaster] isBlock]
        if {$is_macro} {
            incr macros
        }
        set depth [buffer_depth $name $root]
        if {$depth < 0} {
            lappend off_tree $name
        } elseif {$depth == 0} {
            incr unbuffered
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} {
            lappend untimed $name
            continue
        }
        set insertion [expr {$arrival - $source}]
        if {$is_macro} {
            set macro_low  [expr {min($macro_low, $insertion)}]
            set macro_high [expr {max($macro_high, $insertion)}]
        } else {
            set register_sum [expr {$register_sum + $insertion}]
            incr register_count
        }
        if {$insertion < $low} {
            set low     $insertion
            set low_pin $name
        }
        if {$insertion > $high} {
            set high     $insertion
            set high_pin $name
        }
    }

    set count [llength $sinks]
    if {$count == 0} {
        check "$domain sinks" 0 "no sinks of $clock"
        continue
    }
    if {$unbuffered == $count} {
        check "$domain tree" 0 "no clock tree in this database: all $count sinks hang on the root $root without a buffer"
        continue
    }
    check "$domain tree" [expr {$unbuffered == 0 && [llength $off_tree] == 0}] \
        "$count sinks ($macros macro pins), $unbuffered without a buffer, [llength $off_tree] off the tree [lrange $off_tree 0 1]"
    check "$domain arrivals" [expr {[llength $untimed] == 0}] "[llength $untimed] sinks without an arrival [lrange $untimed 0 1]"
    if {[llength $untimed] == $count} {
        continue
    }
    check "$domain insertion" [expr {$high <= $insertion_limit_ps}] \
        [format "%.1f ps at %s, at most %.0f" $high $high_pin $insertion_limit_ps]
    check "$domain skew" [expr {$high - $low <= $skew_limit_ps}] \
        [format "%.1f ps, %.1f at %s to %.1f, at most %.0f" [expr {$high - $low}] $low $low_pin $high $skew_limit_ps]

    # The macros' place against their registers is a figure, not a limit:
    # the skew limit above already holds every macro pin.
    if {$register_count > 0 && $macros > 0 && $macro_high >= $macro_low} {
        set register_mean [expr {$register_sum / $register_count}]
        puts [format "figure %-10s %-24s registers mean %.1f, macros %.1f to %.1f, early by %.1f to %.1f ps" \
            $mode "$domain macros" $register_mean $macro_low $macro_high \
            [expr {$register_mean - $macro_high}] [expr {$register_mean - $macro_low}]]
    } elseif {$register_count > 0} {
        puts [format "figure %-10s %-24s registers mean %.1f" $mode "$domain registers" [expr {$register_sum / $register_count}]]
    }
}

# ------------------------------------------------------------------ macro pins

# Every macro clock pin must have been measured in some domain.
set missing {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[lsearch $macro_clock_pins $pin] >= 0 && ![dict exists $measured_pins [$inst getName]/$pin]} {
                lappend missing [$inst getName]/$pin
            }
        }
    }
}
check "macro clock pins" [expr {[llength $missing] == 0}] "[llength $missing] not among the sinks [lrange $missing 0 1]"

puts [expr {$failures == 0 ? "PASS check_clock_tree $mode" : "FAIL check_clock_tree $mode: $failures checks"}]
exit [expr {$failures == 0 ? 0 : 1}]
