# ============================================================================
# frejus_ftx_func_half.sdc
# Half-rate mode, 32 GT/s
# ============================================================================

# ---------------------------------------------------------------- mode

set sdc_mode         func_half
set scan_value       0
set link_master      clk_link_half
set link_period      1481.4
set link_uncertainty 44.4

# ---------------------------------------------------------------- port budgets

set fab_budget       360.0
set phy_budget       600.0
set return_budget    800.0
set ring_budget      5000.0

source [file join [file dirname [info script]] frejus_ftx_common.sdc]
