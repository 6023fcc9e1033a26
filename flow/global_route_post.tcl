# CLOCK BALANCE
source $::env(DESIGN_DIR)/clock_balance.tcl

# PORT BUDGETS
set_port_budgets 0.0
utl::info FLW 976 "port hold margin: [llength $::port_budgets] minimum input delays set back"
estimate_parasitics -global_routing

# TIMING AT GLOBAL ROUTE
source $::env(DESIGN_DIR)/timing_summary.tcl
