# ==============================================================================
# scan_swap.tcl
# Flops to scan twins, shift enable to every twin
# ==============================================================================

set in_db    $::env(FLOW_IN)
set out_dir  $::env(FLOW_OUT)
source [file dirname [info script]]/settings.tcl

read_db $in_db

set db       [ord::get_db]
set block    [ord::get_db_block]
set report   [open $out_dir/scan_swap.rpt w]

# ------------------------------------------------------------------ rules

# The reset synchronizers and the rate mux's leg flops stay plain: the
# first keep their asynchronous reset, and the legs must not shift, since
# they decide which functional clock runs.
set exempt_patterns $scan_exempt_patterns

set twin_of [dict create]
foreach {plain scan} $scan_twins {
    dict set twin_of $plain $scan
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en"
}

proc is_exempt {name} {
    global exempt_patterns
    foreach pattern $exempt_patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------ swap

set swapped   0
set exempted  {}
set no_twin   {}
set to_swap   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[string match ICG* [$master getName]]} {
        continue
    }
    if {[is_exempt $name]} {
        lappend exempted "$name [$master getName]"
        continue
    }
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> base flavour] || ![dict exists $twin_of $base]} {
        lappend no_twin "$name [$master getName]"
        continue
    }
    set twin [$db findMaster [dict get $twin_of $base]_ASAP7_75t_$flavour]
    lappend to_swap $inst $twin
}

# The twin has two pins more, which the database's own swap refuses, so
# each flop is made anew under its name with the same nets.
foreach {inst twin} $to_swap {
    set name        [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [lsearch {POWER GROUND} [$iterm getSigType]] < 0} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# ------------------------------------------------------------------ clock gates

# A gate whose test enable is tied low would stop the shift clock, so it
# takes the shift enable instead; the rate mux's legs keep their own.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [is_exempt [$inst getName]]} {
        continue
    }
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net ne "NULL" && $net ne $scan_enable} {
        set tied 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            continue
        }
        $test_pin disconnect
    }
    $test_pin connect $scan_enable
    incr gates
}

# tie cells that drive nothing any more
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
        }
    }
}

puts $report "scan flops          $swapped"
puts $report "clock gates on scan_en $gates"
puts $report "plain flops         [llength $exempted]"
foreach line $exempted {
    puts $report "  plain  $line"
}
foreach line $no_twin {
    puts $report "  no twin $line"
}
close $report

if {[llength $no_twin] > 0} {
    error "scan swap: [llength $no_twin] flops have no scan twin and no exemption, first [lindex $no_twin 0]"
}

write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
