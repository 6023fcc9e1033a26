export FLOW_PLAN ?= flow/plan.tcl
export PRE_FLOORPLAN_TCL = flow/die.tcl
# Setup repair waits for placement: before it there is no wire to judge, and at this size
# the floorplan's own repair took minutes for little. The buffers from synthesis go here.
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export IO_CONSTRAINTS = flow/pins.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/pdn_check.tcl
