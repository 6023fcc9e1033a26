# SRAM CLOCKS
attach_sram_clocks

# CONSTRAINTS ON THE BUILT TREE
# Read again, so that every port budget counts from the mean arrival at the registers.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# EARLY LEAVES
# The tree builder matches the gated branches to the register tree only in whole delay
# buffers (about 25 ps at SS), so the leaves behind some clock gates are early. A leaf of
# clk whose registers all clock more than 30 ps before the latest register of the tree
# gets one more BUFx8 in front of its registers, which delays them by about 20 ps. The
# window is kept 10 ps inside the 40 ps limit, because the skew grew by about 5 ps from
# the tree's estimate to global routing.
set leaf_arrivals [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  dict lappend leaf_arrivals [get_nets -of_objects $pin] [list $pin [get_property $pin arrival_max_rise]]
}
set latest 0.0
dict for {net sinks} $leaf_arrivals {
  foreach sink $sinks { set latest [expr {max($latest, [lindex $sink 1])}] }
}
set delayed 0
dict for {net sinks} $leaf_arrivals {
  set times [lmap sink $sinks { lindex $sink 1 }]
  if {[tcl::mathfunc::min {*}$times] > $latest - 30.0 || [tcl::mathfunc::max {*}$times] > $latest - 22.0} continue
  set loads [get_pins -of_objects $net -filter "direction==input"]
  insert_buffer -net $net -load_pins $loads -buffer_cell BUFx8_ASAP7_75t_L \
    -buffer_name clkbuf_early_$delayed -net_name clknet_early_$delayed
  incr delayed
}
utl::info FLW 963 [format "early leaves: %d leaves of clk delayed by a buffer, latest register at %.1f ps" $delayed $latest]
estimate_parasitics -placement

# REPAIR
# Setup first, at the slow corner, then hold at both; the iteration cap is the one used
# after placement.
repair_timing_helper -setup -max_iterations 1000
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# The SRAM leaf buffers are made in odb, so their supply pins are joined here.
global_connect

source $::env(DESIGN_DIR)/tree_report.tcl
source $::env(DESIGN_DIR)/timing_summary.tcl
