# ==============================================================================
# floorplan.tcl
# Outline, macro rows, pin order and taps
# ==============================================================================

set netlist_file $::env(FLOW_NETLIST)
set sdc_file     $::env(FLOW_SDC)
set out_dir      $::env(FLOW_OUT)
source [file dirname [info script]]/settings.tcl
set_thread_count $threads

# ------------------------------------------------------------------ design

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [corner_liberty SS] {
    read_liberty $lib
}
read_verilog $netlist_file
link_design $design_top
read_sdc $sdc_file

set db         [ord::get_db]
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set report     [open $out_dir/floorplan.rpt w]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------ measured area

# Flops count at the area of their scan twin, since the swap follows.
set twin_of [dict create]
foreach {plain scan} $scan_twins {
    dict set twin_of $plain $scan
}
set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        continue
    }
    if {[regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> base flavour] && [dict exists $twin_of $base]} {
        set master [$db findMaster [dict get $twin_of $base]_ASAP7_75t_$flavour]
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cell_count
}

# ------------------------------------------------------------------ outline

set row_height     0.270
set site_width     0.054
set core_margin    1.08
set tap_master     [$db findMaster $tap_cell]
set tap_area       [expr {[um [$tap_master getWidth]] * [um [$tap_master getHeight]]}]
set tap_distance   25

# macros as drawn in their views
set regfile_master [$db findMaster fakeregfile_128x64]
set ram_master     [$db findMaster fakeram7_256x256]
set regfile_width  [um [$regfile_master getWidth]]
set regfile_height [um [$regfile_master getHeight]]
set ram_width      [um [$ram_master getWidth]]
set ram_height     [um [$ram_master getHeight]]

# channels and keep-outs
set lane_channel   8.0
set channel_density 40
set pair_gap       3.0
set group_gap      6.0
set replay_channel 8.0
set edge_gap       1.08
set north_gap      2.16
set pin_band       12.0
set queue_to_replay 10.0

# narrowest strip that holds the macro rows
set lane_count     10
set queue_row_width [expr {$lane_count * (2 * $regfile_width + $lane_channel) + 7 * $pair_gap + 2 * $group_gap}]
set replay_pair_width [expr {2 * $ram_width + $replay_channel}]
set least_width    [expr {$queue_row_width + 2 * ($edge_gap + $replay_pair_width + $queue_to_replay)}]
set least_height   [expr {$edge_gap + $ram_height + $macro_halo + $pin_band}]

# The outline is fixed since RTL freeze. It was solved from the measured
# area of the frozen RTL at 63% utilization and 4.5 to 1, then widened to
# the narrowest strip that holds the macro rows.
set sites       8359
set rows        366
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
if {$core_width < $least_width || $core_height < $least_height} {
    error "floorplan: the fixed outline is smaller than the macro rows need"
}
set taps        [expr {$rows * ($core_width / $tap_distance + 6)}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts $report "cells                 $cell_count"
puts $report [format "cell area um2         %.1f" $cell_area]
puts $report [format "macro area um2        %.1f" $macro_area]
puts $report [format "tap area um2          %.1f" [expr {$taps * $tap_area}]]
puts $report [format "core um               %.3f x %.3f" $core_width $core_height]
puts $report [format "core aspect           %.2f" [expr {$core_width / $core_height}]]
puts $report [format "least core um         %.3f x %.3f" $least_width $least_height]
puts $report [format "planned utilization   %.3f" [expr {($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]
set core_centre [expr {$core_margin + $core_width / 2}]

# ------------------------------------------------------------------ macros

# Macro origins sit on a 2.16 um step in y, the common multiple of the
# row height and the M4 track pitch, so that the pins land on tracks.
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

# The pins are 24 nm squares on the macro's edge in M4. Where an M5 track
# crosses them, the router drops its via on the pin at the edge and breaks
# M4 spacing to the supply bars beside it (1,700 markers on five of twenty
# macros in the first detailed route). Where an M9 strap, with the via
# stacks to the macro's supply bars under it, stands within a micron of
# the pin edge, the pins' own vias crowd M6 there (53 shorts that three
# router calls did not clear). Each macro is therefore moved by whole
# sites until its pin column lies between two M5 tracks and midway
# between two straps.
set m5_offset     0.012
set m5_pitch      0.048
set pin_depth     0.024
set strap_spacing [expr {$strap_pitch / 2}]
set strap_clear   1.1

proc pin_clear_of_tracks {x width orientation} {
    global m5_offset m5_pitch pin_depth core_margin strap_offset strap_spacing strap_clear
    set pin_low [expr {$orientation eq "MY" ? $x + $width - $pin_depth : $x}]
    set phase   [expr {fmod($pin_low - $m5_offset, $m5_pitch)}]
    if {$phase < 0} {
        set phase [expr {$phase + $m5_pitch}]
    }
    set strap_phase [expr {fmod($pin_low - $core_margin - $strap_offset, $strap_spacing)}]
    if {$strap_phase < 0} {
        set strap_phase [expr {$strap_phase + $strap_spacing}]
    }
    # no track from 6 nm before the pin to 6 nm after it
    return [expr {$phase >= 0.006 && $phase + $pin_depth <= $m5_pitch - 0.006 &&
                  $strap_phase >= $strap_clear && $strap_phase + $pin_depth <= $strap_spacing - $strap_clear}]
}

proc put_macro {pattern x y orientation} {
    set name  [find_macro $pattern]
    set width [um [[[[ord::get_db_block] findInst $name] getMaster] getWidth]]
    set base  [snap $x 0.054]
    set x     $base
    for {set step 0} {![pin_clear_of_tracks $x $width $orientation]} {incr step} {
        if {$step > 60} {
            error "floorplan: no site puts the pins of $name between M5 tracks and straps"
        }
        set x [expr {$base + ($step % 2 ? -1 : 1) * ($step / 2 + 1) * 0.054}]
    }
    place_macro -macro_name $name -location [list $x [snap $y 2.16]] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    return $name
}

# Replay RAMs: pins face the strip centre, bits 0 to 511 west and 512 to
# 1023 east, in the order of the PHY data pins below them.
set replay_bottom [expr {$core_bottom + $edge_gap}]
set west_outer    [expr {$core_left + $edge_gap}]
set west_inner    [expr {$west_outer + $ram_width + $replay_channel}]
set east_outer    [expr {$core_right - $edge_gap - $ram_width}]
set east_inner    [expr {$east_outer - $ram_width - $replay_channel}]
put_macro *u_replay_ram_0* $west_outer $replay_bottom MY
put_macro *u_replay_ram_1* $west_inner $replay_bottom MY
put_macro *u_replay_ram_2* $east_inner $replay_bottom R0
put_macro *u_replay_ram_3* $east_outer $replay_bottom R0

# Queue RAMs: one row under the north edge, io | mem | cache, lanes in
# order. The low half of a lane is mirrored, so both pin edges face the
# lane's channel.
set queue_bottom [expr {$core_top - $north_gap - $regfile_height}]
set x [expr {$core_centre - $queue_row_width / 2}]
set lane_centres {}
set group_starts {}
foreach {queue lanes} {io 4 mem 4 cache 2} {
    lappend group_starts $queue $x
    for {set lane 0} {$lane < $lanes} {incr lane} {
        put_macro *u_queue_${queue}_ram_${lane}_0* $x $queue_bottom MY
        set channel_left [expr {$x + $regfile_width}]
        put_macro *u_queue_${queue}_ram_${lane}_1* [expr {$channel_left + $lane_channel}] $queue_bottom R0
        lappend lane_centres $queue $lane [expr {$channel_left + $lane_channel / 2}]
        set x [expr {$x + 2 * $regfile_width + $lane_channel}]
        if {$lane < $lanes - 1} {
            set x [expr {$x + $pair_gap}]
        }
    }
    set x [expr {$x + $group_gap}]
}

# Over the queue RAMs only M6 runs across, so every net between cells in
# different gaps of the row crosses a RAM on M6. With the gaps filled, M6
# over the row's middle was 90 to 100% used and the pin escapes there
# broke (16 router markers at three RAMs). The gaps between pairs and
# groups, which have no pins, take no cells; the lane channels take
# cells up to a share of their area, and the rest goes below the row.
proc macro_box {pattern} {
    set box [[[ord::get_db_block] findInst [find_macro $pattern]] getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc block_cells {x0 x1 y0 y1 density} {
    set blockage [create_blockage -region [list $x0 $y0 $x1 $y1]]
    if {$density > 0} {
        $blockage setMaxDensity $density
    }
    $blockage setSoft
}
set previous_right {}
foreach {queue lane centre} $lane_centres {
    lassign [macro_box *u_queue_${queue}_ram_${lane}_0*] low_left row_bottom low_right row_top
    lassign [macro_box *u_queue_${queue}_ram_${lane}_1*] high_left - high_right -
    if {$previous_right ne ""} {
        block_cells $previous_right $low_left $row_bottom $row_top 0
    }
    block_cells $low_right $high_left $row_bottom $row_top $channel_density
    set previous_right $high_right
}
puts $report [format "queue row blockages   lane channels at %d%%, gaps closed" $channel_density]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $report [format "macro %-40s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
        if {[$inst getPlacementStatus] ne "FIRM"} {
            error "floorplan: macro [$inst getName] is not placed"
        }
    }
}

# ------------------------------------------------------------------ pins

# Pins of a list go in the given order from one end of a stretch to the
# other, on the vertical layer at the north and south edges and on the
# horizontal one at the east and west edges.
proc put_pins {ports edge from to} {
    global die_width die_height pin_layer_horizontal pin_layer_vertical
    set count [llength $ports]
    set step  [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
    set index 0
    foreach port $ports {
        set along [expr {$from + $index * $step}]
        switch $edge {
            north { set location [list $along $die_height]; set layer $pin_layer_vertical }
            south { set location [list $along 0];           set layer $pin_layer_vertical }
            east  { set location [list $die_width $along];  set layer $pin_layer_horizontal }
            west  { set location [list 0 $along];           set layer $pin_layer_horizontal }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bits {name first last} {
    set list {}
    if {$first <= $last} {
        for {set bit $first} {$bit <= $last} {incr bit} { lappend list "$name\[$bit\]" }
    } else {
        for {set bit $first} {$bit >= $last} {incr bit -1} { lappend list "$name\[$bit\]" }
    }
    return $list
}

# north: each lane's 128 data bits over its pair, low half over the
# mirrored macro; queue controls in the gap before their group
set lane_span [expr {2 * $regfile_width + $lane_channel - 1.0}]
foreach {queue lane centre} $lane_centres {
    set low [expr {128 * $lane}]
    put_pins [bits fab_${queue}_data $low [expr {$low + 127}]] north \
        [expr {$centre - $lane_span / 2}] [expr {$centre + $lane_span / 2}]
}
set count_width [dict create io 3 mem 3 cache 2]
foreach queue {io mem cache} {
    set start [dict get $group_starts $queue]
    set ports [concat fab_${queue}_valid fab_${queue}_ready [bits fab_${queue}_count 0 [expr {[dict get $count_width $queue] - 1}]]]
    put_pins $ports north [expr {$start - $group_gap + 1.0}] [expr {$start - 1.0}]
}

# fabric clock and reset at the north centre, in the pair gap nearest it
set centre_gap [dict get $group_starts mem]
foreach {queue lane centre} $lane_centres {
    set gap [expr {$centre + $lane_span / 2 + 0.5 + $pair_gap / 2}]
    if {abs($gap - $core_centre) < abs($centre_gap - $core_centre)} {
        set centre_gap $gap
    }
}
put_pins {fab_rst_n clk_fabric} north [expr {$centre_gap - 0.6}] [expr {$centre_gap + 0.6}]

# south: data bits in order, link clocks and handshake at the centre
set phy_west   [expr {0.22 * $die_width}]
set phy_east   [expr {0.77 * $die_width}]
set centre_gap_half 3.0
put_pins [bits phy_data 0 511] south $phy_west [expr {$core_centre - $centre_gap_half}]
put_pins {phy_valid phy_ready phy_last phy_rate_active clk_link_full clk_link_half link_rst_n phy_rate_half phy_rate_ack} south \
    [expr {$core_centre - $centre_gap_half + 0.6}] [expr {$core_centre + $centre_gap_half - 0.6}]
put_pins [bits phy_data 512 1023] south [expr {$core_centre + $centre_gap_half}] $phy_east

# east and west: the band above the replay RAMs, top down
set band_top    [expr {$core_top - 1.0}]
set band_bottom [expr {$replay_bottom + $ram_height + $macro_halo + 1.0}]
set east_ports [concat [bits crd_io 0 11] [bits crd_mem 0 11] [bits crd_cache 0 11] \
    [bits ack_seq 0 9] ack_replay ring_out_valid [bits ring_out_data 0 15]]
put_pins $east_ports east $band_top $band_bottom
set west_ports [concat ring_in_valid [bits ring_in_data 0 15] clk_ring ring_rst_n \
    clk_scan scan_mode scan_en [bits scan_in 0 15] [bits scan_out 0 15]]
put_pins $west_ports west $band_top $band_bottom

set unplaced {}
foreach bterm [$block getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} {
            set placed 1
        }
    }
    if {!$placed} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "floorplan: ports without a pin: [lrange $unplaced 0 20]"
}

# ------------------------------------------------------------------ taps

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

close $report
write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
