# ==============================================================================
# route_changes.tcl
# Routing of the nets an ECO stage changed
# ==============================================================================

# Takes the wires off the given nets, routes them again, writes the
# database and DEF, stops on any router marker, and extracts.
proc route_changes {changed_nets stage} {
    global out_dir design_top rc_rules report
    dict for {name net} $changed_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    file delete -force $out_dir/drc.rpt
    detailed_route \
        -output_drc $out_dir/drc.rpt \
        -verbose    1

    write_db  $out_dir/$design_top.odb
    write_def $out_dir/$design_top.def

    set markers [router_markers $out_dir/drc.rpt]
    puts $report "router markers $markers"
    if {$markers > 0} {
        close $report
        error "$stage: the router left $markers markers, listed in $out_dir/drc.rpt"
    }

    extract_parasitics -ext_model_file $rc_rules
    write_spef $out_dir/$design_top.spef
}
