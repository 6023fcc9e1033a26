export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Every stage reads its wire estimate from here, in place of the platform's setRC.tcl.
export LAYER_PARASITICS_FILE = flow/wire_rc.tcl
export POST_GLOBAL_PLACE_TCL = flow/global_place_post.tcl
export POST_RESIZE_TCL = flow/repair_setup.tcl
export POST_DETAIL_PLACE_TCL = flow/check_setup.tcl
# SLEW MARGIN
# Every repair_design of the flow (placement, tree, global routing) keeps slews 10% inside the
# library's 320 ps, because the estimates read long routed nets low: a clock gate's enable
# in run route_b1d1008 passed on the estimate and reached 356 ps extracted. Such a net is
# buffered or its driver resized here, where cells can still move. The ECO stage on
# extracted parasitics works to 304 ps (flow/eco.tcl).
export SLEW_MARGIN = 10
