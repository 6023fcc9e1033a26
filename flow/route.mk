# GLOBAL ROUTE
# Clock nets keep to M5 and above, the layers that the tree was sized for (flow/cts_pre.tcl).
export MIN_CLK_ROUTING_LAYER = M5
export POST_GLOBAL_ROUTE_TCL = flow/global_route_post.tcl
export PRE_GLOBAL_ROUTE_TCL = flow/global_route_pre.tcl
