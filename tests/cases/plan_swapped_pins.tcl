# Bad input for scripts/check_floorplan.tcl: the real plan with a west order file in which
# s_axis_tdata[15] and s_axis_tdata[16], the seam between I and Q, trade offsets. The check
# must fail on both pins.
source flow/plan.tcl
dict set plan_pin_files west tests/cases/pins_west_swapped.txt
