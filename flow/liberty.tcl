# ==============================================================================
# liberty.tcl
# Timing views of the routed block, one mode and corner
# ==============================================================================

set in_db    $::env(FLOW_IN)
set in_spef  $::env(FLOW_SPEF)
set sdc_file $::env(FLOW_SDC)
set corner   $::env(FLOW_CORNER)
set out_file $::env(FLOW_OUT_FILE)
source [file dirname [info script]]/settings.tcl
set_thread_count $threads

# One mode and one corner a session: with several corners loaded every view
# takes the slow corner's clock to output, and the port delays of a mode
# count from its own mean clock arrival, which needs the parasitics first.
read_corner $corner
read_db $in_db
read_spef $in_spef
set ::clock_tree_built 1
read_sdc $sdc_file

# The loads that the constraints set are timed only once the parasitics
# are read again.
read_spef $in_spef

# ------------------------------------------------------------------ view

# A Liberty view is written from constraints without driving cells, which
# it would count into every arc. The mode's own constraints are written
# with the port delays at the measured mean clock arrival, so that they
# read without the sign-off helper.
switch -- [file extension $out_file] {
    .lib {
        write_timing_model -library_name [file rootname [file tail $out_file]] -cell_name $design_top $out_file
    }
    .sdc {
        write_sdc $out_file
    }
    default {
        error "liberty: no view is written as [file tail $out_file]"
    }
}
