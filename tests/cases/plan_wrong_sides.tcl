# Bad input for scripts/check_floorplan.tcl: the real plan with bank column A turned to R0
# and the west stream pins moved to the east edge. The check must fail on it.
source flow/plan.tcl
set plan_macros [string map {"*u_tab_a0*  MY" "*u_tab_a0*  R0"} $plan_macros]
set plan_pins [lreplace $plan_pins 0 0 east]
