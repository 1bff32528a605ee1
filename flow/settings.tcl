# ==============================================================================
# settings.tcl
# Kit, libraries and cell choices for every stage
# ==============================================================================

set design_top      frejus_ftx
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set threads         [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# ------------------------------------------------------------------ libraries

# threshold flavours, as library name and cell suffix
set vt_flavours     {RVT R LVT L SLVT SL}
set lib_groups      {AO INVBUF OA SEQ SIMPLE}
set macro_masters   {fakeregfile_128x64 fakeram7_256x256}

# Liberty files of one corner (SS, TT or FF), macros last, since the first
# file read sets the units
proc corner_liberty {corner} {
    global platform_dir vt_flavours lib_groups macro_masters
    set files {}
    foreach {flavour suffix} $vt_flavours {
        foreach group $lib_groups {
            set found [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
            lappend files [lindex $found 0]
        }
    }
    foreach master $macro_masters {
        lappend files $platform_dir/lib/NLDM/$master.lib
    }
    return $files
}

set tech_lef        $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs       [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/fakeregfile_128x64.lef \
    $platform_dir/lef/fakeram7_256x256.lef]

# ------------------------------------------------------------------ cells

# Fractional drive strengths crowd the M1 pins, scan flops come only from
# the swap after the floorplan, and flops and latches without a scan twin
# would leave holes in the chains.
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHLx* DLLx*}
set clock_gate_cell ICGx1_ASAP7_75t_L
set scan_twins      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set slvt_share_max  0.32

# ------------------------------------------------------------------ layout

# outline targets of the specification, and the keep-out round macros
set core_utilization 0.63
set core_aspect      4.5
set macro_halo       1.5

set site_name       asap7sc7p5t
set tap_cell        TAPCELL_ASAP7_75t_R
set port_buffer     BUFx4_ASAP7_75t_R
set tie_high        {TIEHIx1_ASAP7_75t_R H}
set tie_low         {TIELOx1_ASAP7_75t_R L}
# The platform's wire values leave out M8 and M9, which the grid uses;
# these are the extraction rules' figures, in the platform's units.
set upper_layer_rc  {M8 {8.4e-3 1.47e-1} M9 {8.9e-3 1.47e-1}}
set signal_layers   M2-M7
set clock_layers    M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# ------------------------------------------------------------------ scan

# The reset synchronizers keep their asynchronous clear, and the rate
# mux's legs run on the raw link clocks, which decide what the link root
# carries: these stay plain flops, with the legs' own clock gates.
set scan_exempt_patterns {*_reset_sync.* u_rate_mux.u_full_* u_rate_mux.u_half_* u_rate_mux.full_* u_rate_mux.half_*}
set scan_chain_count     16
set scan_output_gate     AND2x2_ASAP7_75t_R

# root clocks of the three domains that chains stay within
set scan_domain_clocks   {link {clk_link clk_link_full clk_link_half} fabric {clk_fab clk_fabric} ring {clk_cfg clk_ring}}

# ------------------------------------------------------------------ grid

# M9 trunks, the straps that the rails' stacks reach, VDD and VSS in turn,
# centred 1.35 um into the core; the floorplan keeps the macros' pin edges
# clear of them. The grid lays four more straps between two trunks of a net.
set strap_width     0.48
set strap_pitch     5.4
set strap_offset    1.35

# ------------------------------------------------------------------ pins

# edge of each port, first match wins
set pin_sides {
    phy_*          south
    clk_link_full  south
    clk_link_half  south
    link_rst_n     south
    fab_*          north
    clk_fabric     north
    crd_*          east
    ack_*          east
    ring_out_*     east
    ring_in_*      west
    clk_ring       west
    ring_rst_n     west
    scan_*         west
    clk_scan       west
}

# buses whose bits run west to east in bit order
set ordered_buses {phy_data fab_io_data fab_mem_data fab_cache_data}

# ------------------------------------------------------------------ clock tree

# Super-low-threshold buffers: on low-threshold ones the link tree came to
# 366 ps at placement, too near its 380 ps for the wires still to come.
# Only the two strongest, since the tree builder strung BUFx4 and BUFx8
# along the long ring trunk. Clock wires are priced on M5, where the tree
# is routed.
set clock_buffers      {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer  BUFx16f_ASAP7_75t_SL
set clock_wire_layer   M5
set clock_max_skew     25.0
set macro_clock_pins   {clk rclk wclk}

# ------------------------------------------------------------------ repair

set setup_margin       5.0
set hold_margin        10.0
# After the tree the fabric inputs into the queue RAMs need both their
# setup and the RAMs' 50 ps of hold, and a hold margin there made setup
# and hold repair undo each other for over ten minutes. The margin is
# kept from global route on.
set cts_hold_margin    0.0
set hold_buffer        BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------ modes and corners

set modes              {func_full func_half scan}
set sdc_dir            [file normalize [file dirname [info script]]/../constraints]
set corner_of_role     {slow SS fast FF}

# ------------------------------------------------------------------ finish

set fill_cells         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set rc_rules           $platform_dir/rcx_patterns.rules

# ------------------------------------------------------------------ shared steps

# Liberty of one corner, wire values and the upper layers' values
proc read_corner {corner} {
    foreach lib [corner_liberty $corner] {
        read_liberty $lib
    }
}

proc set_wire_values {} {
    global platform_dir upper_layer_rc clock_wire_layer
    source $platform_dir/setRC.tcl
    foreach {layer values} $upper_layer_rc {
        set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
    }
    set_wire_rc -clock -layer $clock_wire_layer
}

# Every mode at both corners, each scene timed by one corner's Liberty and,
# where a name is given, by the parasitics read under it. The first mode
# must already hold its constraints.
proc define_mode_scenes {first_mode {spef_name ""}} {
    global modes sdc_dir design_top corner_of_role
    foreach mode $modes {
        if {$mode ne $first_mode} {
            read_sdc -mode $mode $sdc_dir/${design_top}_$mode.sdc
        }
    }
    set parasitics [expr {$spef_name eq "" ? {} : [list -spef $spef_name]}]
    foreach mode $modes {
        foreach {role corner} $corner_of_role {
            define_scene ${mode}_$role -mode $mode -liberty [corner_liberty $corner] {*}$parasitics
        }
    }
}

# The buffer that each port meets alone, port buffers of placement
proc port_buffer_cells {} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
            continue
        }
        set inst [[lindex [$net getITerms] 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    return [get_cells $names]
}

# Setup repair keeps the port buffers, which placement marks dont_touch
# (later hold buffers can stand between a port and its buffer): a first
# pass as usual, then a pass that may resize them but removes no buffer.
proc repair_setup {margin} {
    repair_timing -setup -setup_margin $margin
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend names [$inst getName]
        }
    }
    set buffers [get_cells $names]
    unset_dont_touch $buffers
    repair_timing -setup -setup_margin $margin -skip_buffer_removal
    set_dont_touch $buffers
}

# markers in a router report; none when the router wrote no report
proc router_markers {report_file} {
    if {![file exists $report_file]} {
        return 0
    }
    set channel [open $report_file]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}
