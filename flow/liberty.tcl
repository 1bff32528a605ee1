# ==============================================================================
# liberty.tcl
# Timing view of the routed block at one corner
# ==============================================================================

set in_db    $::env(FLOW_IN)
set in_spef  $::env(FLOW_SPEF)
set sdc_file $::env(FLOW_SDC)
set corner   $::env(FLOW_CORNER)
set out_file $::env(FLOW_OUT_FILE)
source [file dirname [info script]]/settings.tcl
set_thread_count $threads

# One corner a session, or every view takes the slow corner's clock to
# output. The constraints carry no driving cell, which the view would
# count into every arc.
read_corner $corner
read_db $in_db
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $in_spef

write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $out_file
