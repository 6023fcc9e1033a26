export PRE_CTS_TCL = flow/cts_pre.tcl
# LVT buffers, with a BUFx24 at each root. The tree nets get no non-default rule, because
# repair_timing after the tree stopped on them (ODB-0445) in this kit.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
	-buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L \
	-repair_clock_nets -apply_ndr none

# The flow's own repair after the tree is skipped, so that repair sees port budgets
# measured on the built tree (flow/cts_post.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE = constraints/flow.sdc
export HOLD_SLACK_MARGIN = 10
export POST_CTS_TCL = flow/cts_post.tcl
