# ==============================================================================
# trial_rail_stacks.tcl
# Trial of denser rail stacks for drop analysis
# ==============================================================================

# The copied stacks ignore the signal wires, so the database written is for
# the drop analysis alone, never for a layout.

read_db $::env(TRIAL_IN)
source [file dirname [info script]]/../flow/rail_stacks.tcl
cover_rail_pieces $::env(TRIAL_COVER_UM) $::env(TRIAL_MODE)
write_db $::env(TRIAL_OUT)
