# SETUP REPAIR
# Placement ends with setup repaired at the slow corner, so that the clock tree starts from
# a netlist that meets the core clock. Hold waits for the tree. The iteration cap keeps the
# repair to about seven minutes at 105,000 cells; more iterations gained little on the
# first complete RTL.
estimate_parasitics -placement

# HIGH FANOUT
# Global routing lays out a net of many loads far longer than its Steiner estimate (83 loads
# of the sweep direction: 111 um routed, 68 um estimated), so a single driver that meets
# timing here misses it at global routing. Nets are split to at most 32 loads first.
set_max_fanout 32 [current_design]

# Repair skips a net that case analysis holds constant, and test_mode is held at 0 here as in
# func. Its terms in the reset logic toggle in shift, and one of them (rst_n or not test_mode,
# on an INVx1 with 57 loads) kept 0.91 ns of slew and 88 fF in the trial of a70c7b7, so
# test_mode is free for this repair.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

repair_timing_helper -setup -max_iterations 1000
