# SRAM CLOCKS
attach_sram_clocks

# CLOCK GATES AT THEIR BRANCH ROOTS
# The tree builder moves each clock gate towards its registers and puts the root buffer of
# the gated branch beside it, within 3 um for 35 of the 36 gates. It left the gate of the
# three lanes (an ICGx1) 23 um from its root buffer in run route_fa48343: that wire, on M6,
# extracted at 4.5 fF where the placement estimate gave 2.7 fF, and the weak gate turned
# the difference into about 23 ps at each of the 45 leaves of its branch, which became the
# latest of the block. A gate more than gate_reach from the one buffer that it drives is put
# beside that buffer, so that the long wire hangs on the tree's leaf buffer on the clock
# side, and the cells are legalized again before anything is timed.
set gate_reach 5.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} continue
  set root [lindex $loads 0]
  lassign [$inst getLocation] x y
  lassign [$root getLocation] root_x root_y
  set distance [expr {double(abs($root_x - $x) + abs($root_y - $y)) / $dbu}]
  if {$distance <= $gate_reach} continue
  $inst setLocation [expr {$root_x - [[$inst getMaster] getWidth]}] $root_y
  $inst setPlacementStatus PLACED
  incr moved_gates
  utl::info FLW 966 [format "clock gates: %s moved %.1f um to beside %s" [$inst getName] $distance [$root getName]]
}
utl::info FLW 967 "clock gates: $moved_gates moved beside their branch roots (reach $gate_reach um)"
if {$moved_gates > 0} { detailed_placement }

# CONSTRAINTS ON THE BUILT TREE
# Read again, so that every port budget counts from the mean arrival at the registers.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LEAF DELAYS
# The tree builder matches the gated branches to the register tree only in whole delay
# buffers (about 25 ps at SS), so some leaves come out early. Leaves are judged on the
# placement estimate, with the leaves behind a clock gate taken gated_offset later: against
# the extracted tree of the trial of a3e8a12, at the input of each leaf driver, the estimate
# read the gated branches 9.6 ps fast and the register tree 4.3 ps fast (6.7 ps apart in run
# route_fa48343, 12.2 ps in route_2d93b5b). A leaf more than leaf_window before the latest
# gets a delay buffer, and each such buffer steps along delay_masters (slow to fast) until
# its leaf lands within 2 ps of leaf_target before the latest.
source $::env(DESIGN_DIR)/clock_leaves.tcl
set gated_offset 5.3
set leaf_window 24.0
set leaf_target 12.0
set delay_masters {BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set first_master [lsearch -exact $delay_masters BUFx8_ASAP7_75t_L]

set leaves [clock_leaves $gated_offset]
lassign [leaf_spread $leaves] earliest latest
utl::info FLW 963 [format "leaf delays: %d leaves of clk from %.1f to %.1f ps" [dict size $leaves] $earliest $latest]

# DELAYS
# A delay buffer takes the register clock pins of its leaf net only, since a net that also
# feeds tree buffers or a clock gate would delay whole branches with it: in the trial of
# a9ea098 one such buffer put three leaves of the solver's bank gate 30 ps after the rest.
# A leaf still earlier than the window after a pass gets another buffer in series, up to
# three: in the trial of d6f2cb9 a single flop on the first net below the solver's bank gate
# kept 29 ps early after two, since one buffer on one flop adds about 30 ps whatever its size.
set target [expr {$latest - $leaf_target}]
utl::info FLW 963 [format "leaf delays: target %.1f ps" $target]
set counts [dict create]
set delayed 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set delays [dict create]
  dict for {name leaf} $leaves {
    lassign $leaf early late driver net
    if {$late >= $latest - $leaf_window} continue
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      if {[regexp {^(DFF|SDF)} [get_property [$pin instance] ref_name]]} { lappend loads $pin }
    }
    if {[llength $loads] == 0} continue
    set index [dict size $delays]
    insert_buffer -net $net -load_pins $loads -buffer_cell [lindex $delay_masters $first_master] \
      -buffer_name clkbuf_delay_${pass}_$index -net_name clknet_delay_${pass}_$index

    # insert_buffer appends a number to both names, so the new net is found from a load
    set new_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
    foreach iterm [$new_net getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [[$iterm getInst] getName] }
    }
    dict set delays [$new_net getName] [dict create buffer $buffer index $first_master tried {} done 0]
  }
  if {[dict size $delays] == 0} break

  # Each round moves every open buffer one master towards its target
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set leaves [clock_leaves $gated_offset]
    set moved 0
    dict for {net delay} $delays {
      if {[dict get $delay done]} continue
      set index [dict get $delay index]
      set miss [expr {[lindex [dict get $leaves $net] 1] - $target}]
      dict set delay tried $index $miss
      set next [expr {$miss > 0 ? $index + 1 : $index - 1}]
      if {abs($miss) <= 2.0 || $next < 0 || $next >= [llength $delay_masters] || [dict exists [dict get $delay tried] $next]} {
        dict set delay done 1
      } else {
        [$block findInst [dict get $delay buffer]] swapMaster [[ord::get_db] findMaster [lindex $delay_masters $next]]
        dict set delay index $next
        incr moved
      }
      dict set delays $net $delay
    }
    utl::info FLW 964 "leaf delays: pass $pass round $round, $moved buffers moved"
    if {$moved == 0} break
  }

  # Each buffer keeps the master that came closest
  dict for {net delay} $delays {
    set best [dict get $delay index]
    set tried [dict get $delay tried]
    if {[dict exists $tried $best]} {
      dict for {index miss} $tried {
        if {abs($miss) < abs([dict get $tried $best])} { set best $index }
      }
    }
    if {$best != [dict get $delay index]} {
      [$block findInst [dict get $delay buffer]] swapMaster [[ord::get_db] findMaster [lindex $delay_masters $best]]
    }
    dict incr counts [lindex $delay_masters $best]
  }
  incr delayed [dict size $delays]
  estimate_parasitics -placement
  set leaves [clock_leaves $gated_offset]
}
lassign [leaf_spread $leaves] earliest latest
utl::info FLW 965 [format "leaf delays: %d delay buffers (%s), leaves of clk from %.1f to %.1f ps" \
  $delayed [join [lmap {master count} $counts { set _ "$count $master" }] ", "] $earliest $latest]

# SCAN CHAINS IN LEAF ORDER
# The new links are made in odb, so the estimate is redone before any repair reads it
# (EST-0104 otherwise).
source $::env(DESIGN_DIR)/scan_order.tcl
estimate_parasitics -placement
repair_design_helper
estimate_parasitics -placement

# REPAIR
# Setup first, at the slow corner, then hold at both; the iteration cap is the one used
# after placement. The setup repair removes no buffer, since the design repair is already
# behind it (see flow/global_route_pre.tcl).
set ::env(SKIP_BUFFER_REMOVAL) 1
repair_timing_helper -setup -max_iterations 1000
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# The SRAM leaf buffers are made in odb, so their supply pins are joined here.
global_connect

source $::env(DESIGN_DIR)/tree_report.tcl
source $::env(DESIGN_DIR)/timing_summary.tcl
