# ==============================================================================
# write_sdf.tcl
# Routed delays of one corner for the rate-change run
# ==============================================================================

set in_db    $::env(CHECK_DB)
set corner   $::env(CHECK_CORNER)
set out_file $::env(CHECK_SDF)
source [file join [file dirname [info script]] .. .. flow settings.tcl]
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 1}]

# One corner a session, so that every arc takes this corner's Liberty.
read_corner $corner
read_db $in_db
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    error "write_sdf: no extracted parasitics named"
}

# ------------------------------------------------------------------ ports

# drivers and loads of the mode constraints
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4.0 [all_outputs]

# ------------------------------------------------------------------ delays

# No mode constraints are read: their case analysis would leave out the
# arcs of the rate-mux leg that a mode holds off, which the run switches.
write_sdf -divider . -digits 3 -compute_unused_arcs $out_file
puts "sdf $out_file, corner $corner, from $in_db and $::env(CHECK_SPEF)"
