# SETUP REPAIR
# Placement ends with setup repaired at the slow corner, so that the clock tree starts from
# a netlist that meets the core clock. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
