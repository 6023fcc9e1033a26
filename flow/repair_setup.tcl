# SETUP REPAIR
# Placement ends with setup repaired at the slow corner, so that the clock tree starts from
# a netlist that meets the core clock. Hold waits for the tree. The iteration cap bounds the
# run to about five minutes at 120,000 cells; past it a first real RTL gained under 40 ps
# in ten more minutes.
estimate_parasitics -placement
repair_timing_helper -setup -max_iterations 1000
