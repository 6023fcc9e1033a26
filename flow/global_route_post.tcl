# TIMING AT GLOBAL ROUTE
source $::env(DESIGN_DIR)/timing_summary.tcl
