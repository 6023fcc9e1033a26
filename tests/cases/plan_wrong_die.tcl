# Bad input for scripts/check_floorplan.tcl: the real plan with a die one row pair taller
# than the floorplan that was built. The check must fail on the outline.
source flow/plan.tcl
set plan_die {280.80 142.56}
