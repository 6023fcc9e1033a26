# SRAM CLOCKS
attach_sram_clocks

# CONSTRAINTS ON THE BUILT TREE
# Read again, so that every port budget counts from the mean arrival at the registers.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Setup first, at the slow corner, then hold at both; the iteration cap is the one used
# after placement.
repair_timing_helper -setup -max_iterations 1000
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(DESIGN_DIR)/tree_report.tcl
source $::env(DESIGN_DIR)/timing_summary.tcl
