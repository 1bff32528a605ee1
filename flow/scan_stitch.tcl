# ==============================================================================
# scan_stitch.tcl
# Scan chains by clock domain and location
# ==============================================================================

# Sourced by the placement stage after a first global placement, with the
# functional constraints read, so that each flop's clock names its domain.

set db           [ord::get_db]
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set chain_report [open $out_dir/scan_chains.txt w]

# ------------------------------------------------------------------ domains

proc clock_domain {clock_name} {
    global scan_domain_clocks
    dict for {domain clocks} $scan_domain_clocks {
        if {[lsearch $clocks $clock_name] >= 0} {
            return $domain
        }
    }
    return ""
}

set domain_of [dict create]
foreach clock [all_clocks] {
    set domain [clock_domain [get_name $clock]]
    if {$domain eq ""} {
        continue
    }
    foreach register [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $register]]
        if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} {
            continue
        }
        set name [$inst getName]
        if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne $domain} {
            error "scan stitch: $name is clocked from [dict get $domain_of $name] and $domain"
        }
        dict set domain_of $name $domain
    }
}

set unclocked {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![dict exists $domain_of [$inst getName]]} {
        lappend unclocked [$inst getName]
    }
}
if {[llength $unclocked] > 0} {
    error "scan stitch: [llength $unclocked] scan flops without a functional clock, first [lindex $unclocked 0]"
}

# ------------------------------------------------------------------ first stages

# A flop whose data comes from another domain or from an asynchronous
# input is the first stage of a synchronizer; no chain may end on one.
set asynchronous_inputs {link_rst_n fab_rst_n ring_rst_n phy_rate_half phy_rate_ack}

proc data_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            return [list inst [$inst getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

set first_stages [dict create]
dict for {name domain} $domain_of {
    lassign [data_source [[$block findInst $name] findITerm D]] kind source
    if {($kind eq "port" && [lsearch $asynchronous_inputs $source] >= 0) ||
        ($kind eq "inst" && [dict exists $domain_of $source] && [dict get $domain_of $source] ne $domain)} {
        dict set first_stages $name 1
    }
}

# ------------------------------------------------------------------ chains per domain

# Chains are shared out by flop count, at least one a domain.
set counts [dict create link 0 fabric 0 ring 0]
dict for {name domain} $domain_of {
    dict incr counts $domain
}
set total [llength [dict keys $domain_of]]
set chains_of [dict create]
set assigned 0
foreach domain {link fabric ring} {
    set share [expr {max(1, int(double($scan_chain_count) * [dict get $counts $domain] / $total))}]
    dict set chains_of $domain $share
    incr assigned $share
}
while {$assigned > $scan_chain_count} {
    set best ""
    foreach domain {link fabric ring} {
        set load [expr {double([dict get $counts $domain]) / [dict get $chains_of $domain]}]
        if {[dict get $chains_of $domain] > 1 && ($best eq "" || $load < $best_load)} {
            set best $domain
            set best_load $load
        }
    }
    dict incr chains_of $best -1
    incr assigned -1
}
while {$assigned < $scan_chain_count} {
    set best ""
    foreach domain {link fabric ring} {
        set load [expr {double([dict get $counts $domain]) / [dict get $chains_of $domain]}]
        if {$best eq "" || $load > $best_load} {
            set best $domain
            set best_load $load
        }
    }
    dict incr chains_of $best
    incr assigned
}

# ------------------------------------------------------------------ order by location

# Each domain's flops are cut into vertical slices of equal count, one a
# chain, west to east; a chain runs up and down columns of 10 um in turn.
proc location {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [$box xMin] [$box yMin]]
}

set column_width [expr {10 * $dbu}]
set chains {}
foreach domain {link fabric ring} {
    set members {}
    dict for {name member_domain} $domain_of {
        if {$member_domain eq $domain} {
            lassign [location $name] x y
            lappend members [list $name $x $y]
        }
    }
    set members [lsort -integer -index 1 $members]
    set slices [dict get $chains_of $domain]
    set per_chain [expr {int(ceil(double([llength $members]) / $slices))}]
    for {set slice 0} {$slice < $slices} {incr slice} {
        set part [lrange $members [expr {$slice * $per_chain}] [expr {($slice + 1) * $per_chain - 1}]]
        set keyed {}
        foreach member $part {
            lassign $member name x y
            set column [expr {$x / $column_width}]
            set along  [expr {$column % 2 ? -$y : $y}]
            lappend keyed [list $name $column $along]
        }
        set order {}
        foreach member [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
            lappend order [lindex $member 0]
        }
        set tail [lindex $order end]
        if {[dict exists $first_stages $tail]} {
            for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
                if {![dict exists $first_stages [lindex $order $index]]} {
                    set moved [lindex $order $index]
                    set order [lreplace $order $index $index]
                    lappend order $moved
                    break
                }
            }
        }
        if {[dict exists $first_stages [lindex $order end]]} {
            error "scan stitch: chain of $domain ends on the synchronizer stage [lindex $order end]"
        }
        lappend chains [list $domain $order]
    }
}

# ------------------------------------------------------------------ stitch

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# The scan output gate is the RTL's AND of scan_mode and a chain tail; its
# tail input is moved onto the last flop of the chain. Where the RTL ties
# the output low instead, the gate is made here, so that the output still
# holds 0 in the functional modes.
proc output_gate_input {port} {
    global db scan_output_gate
    set block    [ord::get_db_block]
    set out_net  [[$block findBTerm $port] getNet]
    set mode_net [[$block findBTerm scan_mode] getNet]
    set net      $out_net
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match AND2* $master]} {
            foreach pin {A B} other {B A} {
                if {[[$inst findITerm $pin] getNet] eq $mode_net} {
                    return [$inst findITerm $other]
                }
            }
        }
        if {[string match TIELO* $master]} {
            $driver disconnect
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
            odb::dbInst_destroy $inst
            break
        }
        if {![string match BUF* $master]} {
            error "scan stitch: $port is driven by $master, not by an AND with scan_mode"
        }
        set net [[$inst findITerm A] getNet]
    }
    regexp {\[([0-9]+)\]} $port -> index
    set gate [odb::dbInst_create $block [$db findMaster $scan_output_gate] "scan_out_gate_$index"]
    [$gate findITerm B] connect $mode_net
    [$gate findITerm Y] connect $out_net
    return [$gate findITerm A]
}

set chain_index 0
foreach chain $chains {
    lassign $chain domain order
    set previous [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
    foreach name $order {
        set inst [$block findInst $name]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [output_net $inst]
    }
    set gate_input [output_gate_input "scan_out\[$chain_index\]"]
    $gate_input disconnect
    $gate_input connect $previous
    puts $chain_report "chain $chain_index $domain [llength $order] [lindex $order 0] [lindex $order end]"
    foreach name $order {
        puts $chain_report "  $name"
    }
    incr chain_index
}

close $chain_report
