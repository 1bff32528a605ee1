# ==============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ==============================================================================

source [file dirname [info script]]/../flow/settings.tcl
set failures 0

proc check {name ok detail} {
    global failures
    puts "check [format %-22s $name] [expr {$ok ? "ok  " : "FAIL"}] $detail"
    if {!$ok} {
        incr failures
    }
}

foreach lib [corner_liberty SS] {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ------------------------------------------------------------------ outline

set core_width  [expr {([$core xMax] - [$core xMin]) / $dbu}]
set core_height [expr {([$core yMax] - [$core yMin]) / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
set aspect      [expr {$core_width / $core_height}]
check utilization [expr {abs($utilization - $core_utilization) <= 0.05}] \
    [format "%.3f of the core, target %.2f within 0.05" $utilization $core_utilization]
check aspect [expr {abs($aspect - $core_aspect) <= 0.3}] \
    [format "%.2f to 1, target %.1f within 0.3" $aspect $core_aspect]

# SLVT share of the cells, taps apart
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour] && ![string match TAPCELL* $name]} {
        incr cells
        if {$flavour eq "SL"} {
            incr slvt
        }
    }
}
check slvt_share [expr {$slvt <= $slvt_share_max * $cells}] \
    [format "%.1f %% of %d cells, at most %.0f %%" [expr {100.0 * $slvt / $cells}] $cells [expr {100 * $slvt_share_max}]]

# ------------------------------------------------------------------ macros

set bad_orient {}
set halo_hits 0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set name [$inst getName]
        set orient [$inst getOrient]
        set want ""
        if {[regexp {u_queue_[a-z]+_ram_[0-9]+_([01])} $name -> half]} {
            set want [expr {$half == 0 ? "MY" : "R0"}]
        } elseif {[regexp {u_replay_ram_([0-3])} $name -> index]} {
            set want [expr {$index < 2 ? "MY" : "R0"}]
        }
        if {[lsearch {R0 MY} $orient] < 0 || ($want ne "" && $orient ne $want)} {
            lappend bad_orient "$name $orient"
        }
    }
}
check macro_count [expr {[llength $macros] == 24}] "[llength $macros] macros"
check macro_orientation [expr {[llength $bad_orient] == 0}] \
    "R0 or MY, lane pairs and replay pairs facing their channel; wrong: [lrange $bad_orient 0 3]"

# queue RAMs in one row, io | mem | cache, west to east
set queue_order {}
foreach inst $macros {
    if {[regexp {u_queue_([a-z]+)_ram_([0-9]+)_([01])} [$inst getName] -> queue lane half]} {
        lappend queue_order [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [lsearch {io mem cache} $queue] $lane $half]
    }
}
set sorted [lsort -integer -index 0 $queue_order]
set row_ok [expr {[llength [lsort -unique [lmap entry $sorted {lindex $entry 1}]]] == 1}]
set previous {-1 -1 -1}
foreach entry $sorted {
    set key [lrange $entry 2 4]
    if {[lindex $key 0] < [lindex $previous 0] || ([lindex $key 0] == [lindex $previous 0] && [lindex $key 1] < [lindex $previous 1])} {
        set row_ok 0
    }
    set previous $key
}
check queue_row $row_ok "20 queue RAMs in one row, io | mem | cache, lanes in order"

# keep-out: no standard cell within the halo of a macro
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        set halo [expr {int($macro_halo * $dbu) - 1}]
        if {[$box xMax] > [$m xMin] - $halo && [$box xMin] < [$m xMax] + $halo &&
            [$box yMax] > [$m yMin] - $halo && [$box yMin] < [$m yMax] + $halo} {
            incr halo_hits
        }
    }
}
check macro_halo [expr {$halo_hits == 0}] "$halo_hits cells within $macro_halo um of a macro"

# ------------------------------------------------------------------ pins

proc edge_of {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
        east  [expr {[$die xMax] - $x}] west  [expr {$x - [$die xMin]}]]
    set best [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    return [list $best $x $y]
}

set wrong_side {}
set positions [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set want ""
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} {
            set want $side
            break
        }
    }
    lassign [edge_of $bterm] side x y
    if {$want eq "" || $side ne $want} {
        lappend wrong_side "$name $side"
    }
    dict set positions $name $x
}
check pin_sides [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] ports off their edge [lrange $wrong_side 0 3]"

set disorder {}
foreach bus $ordered_buses {
    set last -1
    for {set bit 0} {[dict exists $positions "$bus\[$bit\]"]} {incr bit} {
        set x [dict get $positions "$bus\[$bit\]"]
        if {$x <= $last} {
            lappend disorder "$bus\[$bit\]"
        }
        set last $x
    }
    if {$bit == 0} {
        lappend disorder "$bus missing"
    }
}
check pin_order [expr {[llength $disorder] == 0}] "bits west to east in order; out of order: [lrange $disorder 0 3]"

# ------------------------------------------------------------------ layers

set bad_supply {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer  [[$box getTechLayer] getName]
            set length [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / $dbu}]
            if {[lsearch {M1 M2 M8 M9} $layer] < 0 && $length > 2.0} {
                lappend bad_supply "$net_name $layer $length"
            }
        }
    }
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    lappend bad_supply "$net_name pin on [[$box getTechLayer] getName]"
                }
            }
        }
    }
}
check supply_layers [expr {[llength $bad_supply] == 0}] "rails M1 M2, mesh M8 M9, pins M9; else: [lrange $bad_supply 0 2]"
regexp {M(\d)-M(\d)} $signal_layers -> lowest highest
check signal_layers [expr {$lowest >= 1 && $highest <= 7}] "signals on $signal_layers"

# ------------------------------------------------------------------ scan

set domain_of [dict create]
foreach clock [all_clocks] {
    dict for {domain clocks} $scan_domain_clocks {
        if {[lsearch $clocks [get_name $clock]] >= 0} {
            foreach register [all_registers -clock $clock -cells] {
                set inst [$block findInst [get_full_name $register]]
                if {$inst ne "NULL"} {
                    dict lappend domain_of [$inst getName] $domain
                }
            }
        }
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the net's source behind any buffers: a port name or an instance
proc source_of {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return {none ""}
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            return [list inst $inst]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# The first stage of a synchronizer takes its data from another domain or
# from an asynchronous input.
proc is_first_stage {flop} {
    global domain_of
    lassign [source_of [[$flop findITerm D] getNet]] kind source
    if {$kind eq "port"} {
        return [expr {[lsearch {link_rst_n fab_rst_n ring_rst_n phy_rate_half phy_rate_ack} $source] >= 0}]
    }
    if {$kind eq "inst" && [dict exists $domain_of [$source getName]] && [dict exists $domain_of [$flop getName]]} {
        return [expr {[lindex [dict get $domain_of [$source getName]] 0] ne [lindex [dict get $domain_of [$flop getName]] 0]}]
    }
    return 0
}

# Each chain is followed from its scan_out gate back through SI pins to
# scan_in, so a cut or a crossing between chains shows.
set chain_faults {}
set stitched [dict create]
set mode_net [[$block findBTerm scan_mode] getNet]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lassign [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind gate
    set flop ""
    if {$kind eq "inst" && [string match AND2* [[$gate getMaster] getName]]} {
        foreach pin {A B} {
            lassign [source_of [[$gate findITerm $pin] getNet]] input_kind input
            if {$input_kind eq "inst" && [$input findITerm SI] ne "NULL"} {
                set flop $input
            }
        }
    }
    set domains {}
    set length 0
    set tail $flop
    while {$flop ne ""} {
        dict set stitched [$flop getName] $chain
        lappend domains {*}[expr {[dict exists $domain_of [$flop getName]] ? [lsort -unique [dict get $domain_of [$flop getName]]] : "none"}]
        incr length
        lassign [source_of [[$flop findITerm SI] getNet]] kind flop
        if {$kind eq "port"} {
            if {$flop ne "scan_in\[$chain\]"} {
                lappend chain_faults "chain $chain starts at $flop"
            }
            set flop ""
        } elseif {$kind ne "inst" || [$flop findITerm SI] eq "NULL" || [dict exists $stitched [$flop getName]]} {
            lappend chain_faults "chain $chain broken after $length flops"
            set flop ""
        }
    }
    if {$length == 0} {
        lappend chain_faults "chain $chain has no flops"
    }
    if {$tail ne "" && [is_first_stage $tail]} {
        lappend chain_faults "chain $chain ends on the synchronizer stage [$tail getName]"
    } elseif {[llength [lsort -unique $domains]] != 1 || [lindex $domains 0] eq "none"} {
        lappend chain_faults "chain $chain crosses [lsort -unique $domains]"
    }
}
set unchained 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![dict exists $stitched [$inst getName]]} {
        incr unchained
    }
}
check scan_chains [expr {[llength $chain_faults] == 0 && $unchained == 0}] \
    "$scan_chain_count chains, [dict size $stitched] flops, $unchained outside a chain; [lrange $chain_faults 0 2]"

# plain flops only where the exemptions allow
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$inst findITerm SI] eq "NULL" && ![string match ICG* [$master getName]]} {
        set exempt 0
        foreach pattern $scan_exempt_patterns {
            if {[string match $pattern [$inst getName]]} {
                set exempt 1
            }
        }
        if {!$exempt} {
            lappend plain [$inst getName]
        }
    }
}
check scan_coverage [expr {[llength $plain] == 0}] "[llength $plain] plain flops outside the exemptions [lrange $plain 0 2]"

# the shift enable reaches only shift-enable pins, in its own polarity,
# and its own buffers and inverters
set enable_faults 0
set enable_sinks 0
set pending [list [[$block findBTerm scan_en] getNet] 0]
while {[llength $pending] > 0} {
    lassign $pending net inverted
    set pending [lrange $pending 2 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {$pin eq "SE" && !$inverted} {
            incr enable_sinks
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind] && [llength [[[$inst findITerm Y] getNet] getBTerms]] == 0} {
            lappend pending [[$inst findITerm Y] getNet] [expr {$kind in {INV CKINV} ? !$inverted : $inverted}]
        } else {
            incr enable_faults
            puts "  shift enable reaches [$inst getName] $master/$pin"
        }
    }
}
check scan_enable_tree [expr {$enable_faults == 0 && $enable_sinks > 0}] \
    "$enable_sinks shift-enable pins, $enable_faults other loads on its tree"

puts [expr {$failures == 0 ? "PASS check_floorplan" : "FAIL check_floorplan: $failures checks"}]
exit [expr {$failures == 0 ? 0 : 1}]
