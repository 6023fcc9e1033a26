export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Every stage reads its wire estimate from here, in place of the platform's setRC.tcl.
export LAYER_PARASITICS_FILE = flow/wire_rc.tcl
export POST_GLOBAL_PLACE_TCL = flow/global_place_post.tcl
export POST_RESIZE_TCL = flow/repair_setup.tcl
export POST_DETAIL_PLACE_TCL = flow/check_setup.tcl
