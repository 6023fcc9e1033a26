# CLOCK BALANCE
source $::env(DESIGN_DIR)/clock_balance.tcl

# TIMING AT GLOBAL ROUTE
source $::env(DESIGN_DIR)/timing_summary.tcl
