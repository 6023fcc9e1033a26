# CLOCK BALANCE AT GLOBAL ROUTE
# Leaf arrivals of clk are read on global-route parasitics, with M5 and M6 at the trunk's
# extracted capacitance (flow/cts_pre.tcl), because the layer table reads the trunk about
# 35 ps slow. The buffers that drive the latest leaves then move to a faster threshold
# voltage and those of the earliest to a slower one, a few ps a step. The flavors share
# one footprint, so no cell moves and no wire changes. Resizing the leaf buffers was tried
# instead and did not narrow the spread, since a new input load also moves sibling leaves.
set_layer_rc -layer M5 -resistance 0.0193 -capacitance 0.111
set_layer_rc -layer M6 -resistance 0.0119 -capacitance 0.129
estimate_parasitics -global_routing

source $::env(DESIGN_DIR)/clock_leaves.tcl

# The global-route estimate reads the gated branches early against the register tree, as
# the placement estimate does (flow/cts_post.tcl): against the extracted tree of the first
# trial of the release 1.4 tree (run trial_9bf7ce8_first), at the input of each leaf driver,
# it read the register tree 6.8 ps slow and the gated branches 3.1 ps fast, so 9.9 ps apart
# (9.5 ps in the trial of a3e8a12).
set gated_offset 9.9

set swapped {}
set leaves [clock_leaves $gated_offset]
lassign [leaf_spread $leaves] earliest latest
utl::info FLW 970 [format "clock balance: %d leaves of clk from %.1f to %.1f ps" [dict size $leaves] $earliest $latest]
for {set round 1} {$round <= 6} {incr round} {
  # The outer 4 ps at each end move one step
  set changes {}
  dict for {name leaf} $leaves {
    lassign $leaf early late driver net
    set step [leaf_step $early $late $earliest $latest 4.0]
    if {$step == 0} continue
    set master [vt_step [[$driver getMaster] getName] $step]
    if {$master eq ""} continue

    # Useful skew is kept: a leaf moves only where setup and hold keep 10 ps across the
    # move, the setup that it captures and the hold that it launches when it clocks earlier,
    # the reverse when later
    if {![leaf_may_move $net $step 10.0]} continue
    lappend changes [list $driver [[$driver getMaster] getName] $master]
  }
  if {[llength $changes] == 0} break
  foreach change $changes {
    lassign $change driver old new
    $driver swapMaster [[ord::get_db] findMaster $new]
  }
  # A swapped cell's nets lose their parasitics until they are estimated again
  estimate_parasitics -global_routing
  set leaves [clock_leaves $gated_offset]
  lassign [leaf_spread $leaves] new_earliest new_latest
  utl::info FLW 970 [format "clock balance: round %d, %d buffers swapped, leaves from %.1f to %.1f ps" \
    $round [llength $changes] $new_earliest $new_latest]

  # A round that gains less than 1 ps is taken back, and the balance stops there
  if {$new_latest - $new_earliest > $latest - $earliest - 1.0} {
    foreach change $changes {
      lassign $change driver old new
      $driver swapMaster [[ord::get_db] findMaster $old]
    }
    estimate_parasitics -global_routing
    break
  }
  lappend swapped {*}$changes
  set earliest $new_earliest
  set latest $new_latest
}
utl::info FLW 971 [format "clock balance: %d swaps, leaves of clk from %.1f to %.1f ps" [llength $swapped] $earliest $latest]

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
