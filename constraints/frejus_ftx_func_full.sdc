# ============================================================================
# frejus_ftx_func_full.sdc
# Full-rate mode, 64 GT/s
# ============================================================================

# ---------------------------------------------------------------- mode

set sdc_mode         func_full
set scan_value       0
set link_master      clk_link_full
set link_period      740.7
set link_uncertainty 22.2

# ---------------------------------------------------------------- port budgets

set fab_budget       360.0
set phy_budget       300.0
set return_budget    400.0
set ring_budget      5000.0

source [file join [file dirname [info script]] frejus_ftx_common.sdc]
