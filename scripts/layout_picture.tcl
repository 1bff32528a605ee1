# ==============================================================================
# layout_picture.tcl
# Picture of a layout from its DEF, or its congestion map
# ==============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file     $::env(PICTURE_DEF)
set image_file   $::env(PICTURE_PNG)
set shown_layers [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : ""}]
set congestion   [expr {[info exists ::env(PICTURE_CONGESTION)] && $::env(PICTURE_CONGESTION)}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_def $def_file

# layers shown, none by default, and no supply wires
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend options -display_option [list "Layers/[$layer getName]" [expr {[lsearch $shown_layers [$layer getName]] >= 0}]]
    }
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}

# The congestion map comes from a global route of this session's own.
if {$congestion} {
    set_routing_layers -signal M2-M7
    global_route -allow_congestion
    lappend options -display_option [list "Heat Maps/Routing Congestion" true]
}

# Below about 0.2 um a pixel the cells, one row high, are left undrawn.
save_image -width 2400 {*}$options $image_file
