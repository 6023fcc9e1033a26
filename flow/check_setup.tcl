# CONSTRAINED DESIGN
# An unconstrained endpoint, a register without a clock, a combinational loop or an input
# without a delay stops the flow here.
with_output_to_variable problems { check_setup -verbose }
if {[string trim $problems] ne ""} {
  puts $problems
  utl::error FLW 950 "check_setup is not clean"
}

# TIMING AFTER PLACEMENT
source flow/timing_summary.tcl
