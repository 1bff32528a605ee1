# ==============================================================================
# synth.tcl
# Synthesis of the block at the slow corner
# ==============================================================================

set file_list $::env(FLOW_FILE_LIST)
set sdc_file  $::env(FLOW_SDC)
set out_dir   $::env(FLOW_OUT)
source [file dirname [info script]]/../flow/settings.tcl

set rtl_files {}
set list_channel [open $file_list]
foreach line [split [read $list_channel] "\n"] {
    if {[string trim $line] ne ""} {
        lappend rtl_files [string trim $line]
    }
}
close $list_channel

set_thread_count $threads

# ------------------------------------------------------------------ libraries

read_liberty [corner_liberty SS]
read_lef $tech_lef
read_lef $cell_lefs
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low -per_port

# ------------------------------------------------------------------ rules

# Registers are kept by name and polarity, so that the register-level
# checks and the equivalence proof pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_clock_gating -cells $clock_gate_cell -min_bits 8

# ------------------------------------------------------------------ design

read_rtl -top $design_top $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages -removed $out_dir/removed_registers.txt

# ------------------------------------------------------------------ results

report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_self_check > $out_dir/self_check.rpt
write_register_record $out_dir/registers.txt
write_netlist $out_dir/$design_top.v
