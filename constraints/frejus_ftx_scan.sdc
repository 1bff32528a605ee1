# ============================================================================
# frejus_ftx_scan.sdc
# Scan shift mode
# ============================================================================

# ---------------------------------------------------------------- mode

set sdc_mode         scan
set scan_value       1
set link_master      clk_scan
set link_period      10000
set link_uncertainty 300.0

# ---------------------------------------------------------------- port budgets

# half the scan period at every timed port
set fab_budget       5000.0
set phy_budget       5000.0
set return_budget    5000.0
set ring_budget      5000.0
set scan_budget      5000.0

source [file join [file dirname [info script]] frejus_ftx_common.sdc]
