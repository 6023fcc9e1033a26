# SETUP REPAIR
# Placement ends with setup repaired at the slow corner, so that the clock tree starts from
# a netlist that meets the core clock. Hold waits for the tree. The iteration cap keeps the
# repair to about seven minutes at 105,000 cells; more iterations gained little on the
# first complete RTL.
estimate_parasitics -placement
repair_timing_helper -setup -max_iterations 1000
