export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/global_place_post.tcl
export POST_RESIZE_TCL = flow/repair_setup.tcl
export POST_DETAIL_PLACE_TCL = flow/check_setup.tcl
