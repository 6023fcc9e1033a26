# Bad input for scripts/check_floorplan.tcl: the real plan with bank column A turned to R0
# and the two stream edges' order files swapped. The check must fail on it.
source flow/plan.tcl
set plan_macros [string map {"*u_tab_a0*  MY" "*u_tab_a0*  R0"} $plan_macros]
set plan_pin_files {west flow/pins_east.txt east flow/pins_west.txt}
