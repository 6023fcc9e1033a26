set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A buffer taken out of the tree: its loads join its input net
proc bypass_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  [$buffer findITerm A] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# SPARE FLOPS ON FUNCTIONAL LEAVES
# The spare flops are clocked from their clock's root net until the tree is built, and the
# tree builder gives a spare cluster that lies apart a leaf net of its own. Such a leaf held
# the latest registers of release 1.2 (seven spare flops alone on 83.6 um of leaf net,
# 434.9 ps, run tree_0e5eb48), and since the leaf delays bring every leaf to the latest one,
# it set the bar for the whole tree. A spare flop on a leaf net with no functional register
# joins the leaf net of the nearest functional register of its clock that no clock gate
# feeds, so it stays clocked, scanned, in its cluster and in the skew target. A leaf buffer
# left without registers goes, with its dummy loads.
#
# The join reaches spare_join_reach, the tree builder's leaf cluster diameter (CTS_ARGS), so
# that it adds no more leaf wire than a leaf may span. A spare flop with no such register
# within reach stays on its leaf, whose buffer the tail step below makes faster if it comes
# last. In run route_75ee9b9 the two spare flops of cluster 45, in the die's south-east
# corner, joined a leaf whose nearest register lay 66.5 um away, and their clock pins reached
# 61.0 ps of slew at TT against sign-off's 60 ps, with the leaf driver already a BUFx16f_SL
# (60.6 ps with a BUFx24_SL, a what-if on that build).
set spare_join_reach 40.0
set functional {}
set spare_leaves [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set spares {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    set inst [$iterm getInst]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} { lappend spares $iterm } else { lappend registers $inst }
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]]} continue
  set root [ungated_root $net]
  if {$root eq ""} continue
  if {[llength $registers] == 0 && [llength $spares] > 0} {
    dict set spare_leaves [$net getName] [list $spares $root $driver]
    continue
  }
  foreach inst $registers {
    lappend functional [list $root $net {*}[$inst getLocation]]
  }
}
set joined 0
set kept 0
set kept_leaves 0
dict for {name leaf} $spare_leaves {
  lassign $leaf spares root driver
  set targets {}
  foreach iterm $spares {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set distance 0
    foreach entry $functional {
      lassign $entry entry_root net entry_x entry_y
      if {$entry_root ne $root} continue
      set d [expr {abs($entry_x - $x) + abs($entry_y - $y)}]
      if {$best eq "" || $d < $distance} {
        set best $net
        set distance $d
      }
    }
    if {$best eq ""} { utl::error FLW 973 "spare leaves: no functional leaf of $root for [[$iterm getInst] getName]" }
    if {$distance > $spare_join_reach * $dbu} {
      lappend targets [format "kept (%s, %.1f um to the nearest register)" [[$iterm getInst] getName] [expr {double($distance) / $dbu}]]
      incr kept
      continue
    }
    $iterm disconnect
    $iterm connect $best
    lappend targets [format "%s (%.1f um)" [$best getName] [expr {double($distance) / $dbu}]]
    incr joined
  }
  set net [$block findNet $name]
  set left 0
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
      } else {
        incr left
      }
    }
  }
  set removed ""
  if {$left > 0} { incr kept_leaves }
  if {$left == 0} {
    set removed " and [$driver getName] removed"
    foreach dummy $dummies { odb::dbInst_destroy $dummy }
    [$driver findITerm A] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  utl::info FLW 974 "spare leaves: [llength $spares] spare flops of $name to [join [lsort -unique $targets] {, }]$removed"
}
utl::info FLW 974 "spare leaves: $joined spare flops joined functional leaves, $kept beyond $spare_join_reach um stayed on $kept_leaves leaves of their own"

# SRAM CLOCKS
attach_sram_clocks

# CLOCK GATES IN PLACE OF THEIR BRANCH ROOTS
# The tree builder gives each clock gate's branch a root buffer (a BUFx24) and clocks the
# register tree through two balance buffers that match that depth. Run tree_0e5eb48 put
# 59.5 ps of balance buffers in front of the mean register of release 1.2. A clock gate of
# clk that drives only its branch root becomes an ICGx8DC in the root's place, and the root
# goes: on the tree of release 1.3 that brought the gated leaves' median from 404.3 to
# 365.6 ps (ICGx1 of the RVT flavor before), and taking the two balance buffers out brought
# the register leaves' median from 409.6 to 363.5 ps (placement estimate at SS). A gate of
# another clock keeps its root and, as before, stands beside it: the tree builder left the
# lanes' gate 23 um from its root buffer in run route_fa48343, and that wire gave its 45
# leaves 23 ps.
set gate_master ICGx8DC_ASAP7_75t_L
set gate_reach 5.0
set rooted 0
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set net [[$inst findITerm GCLK] getNet]
  if {$clock_net eq "NULL" || $net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} continue
  set root [lindex $loads 0]
  lassign [$inst getLocation] x y
  lassign [$root getLocation] root_x root_y
  set distance [expr {double(abs($root_x - $x) + abs($root_y - $y)) / $dbu}]
  if {[clock_source $clock_net] eq "clk"} {
    set root_name [$root getName]
    $inst swapMaster [[ord::get_db] findMaster $gate_master]
    $inst setLocation $root_x $root_y
    $inst setPlacementStatus PLACED
    bypass_buffer $root
    incr rooted
    utl::info FLW 966 [format "clock gates: %s in place of %s (%.1f um away)" [$inst getName] $root_name $distance]
    continue
  }
  if {$distance <= $gate_reach} continue
  $inst setLocation [expr {$root_x - [[$inst getMaster] getWidth]}] $root_y
  $inst setPlacementStatus PLACED
  incr moved_gates
  utl::info FLW 966 [format "clock gates: %s moved %.1f um to beside %s" [$inst getName] $distance [$root getName]]
}
utl::info FLW 967 "clock gates: $rooted in place of their branch roots as $gate_master, $moved_gates moved beside them (reach $gate_reach um)"

# BALANCE BUFFERS
# The buffers that the tree builder put between the clock's trunk and the register tree's
# root (clkbuf_regs_0_clk) go one at a time while that brings the register leaves' median
# nearer to the gated leaves' median, both on the placement estimate, the gated leaves
# gated_offset later as in the leaf delays below.
#
# gated_offset: against the extracted tree of the first trial of this tree (run
# trial_9bf7ce8_first), at the input of each leaf driver, the placement estimate read the
# gated leaves 8.0 ps early and the register leaves 1.2 ps early, so 6.9 ps apart (5.3 ps
# in the trial of a3e8a12, with the gates behind root buffers and the balance buffers in).
source $::env(DESIGN_DIR)/clock_leaves.tcl
set gated_offset 6.9
proc leaf_medians {offset} {
  global gated_nets
  catch {unset gated_nets}
  set gated {}
  set registers {}
  dict for {name leaf} [clock_leaves $offset] {
    lassign $leaf early late driver net
    if {[behind_clock_gate $net]} { lappend gated $late } else { lappend registers $late }
  }
  set gated [lsort -real $gated]
  set registers [lsort -real $registers]
  return [list [lindex $gated [expr {[llength $gated] / 2}]] [lindex $registers [expr {[llength $registers] / 2}]]]
}
set register_root [$block findInst clkbuf_regs_0_clk]
if {$register_root eq "NULL"} { utl::error FLW 978 "balance buffers: no register tree root clkbuf_regs_0_clk" }
set balance {}
set driver [net_driver [[$register_root findITerm A] getNet]]
while {$driver ne "" && [string match delaybuf_* [$driver getName]]} {
  lappend balance $driver
  set driver [net_driver [[$driver findITerm A] getNet]]
}
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [leaf_medians $gated_offset] gated_median register_median
utl::info FLW 979 [format "balance buffers: %d on the register trunk, median leaves gated %.1f ps, registers %.1f ps" \
  [llength $balance] $gated_median $register_median]
set removed_balance 0
foreach buffer $balance {
  set name [$buffer getName]
  set master [[$buffer getMaster] getName]
  set input [[$buffer findITerm A] getNet]
  set output_name [[[$buffer findITerm Y] getNet] getName]
  lassign [$buffer getLocation] buffer_x buffer_y
  set before [expr {abs($register_median - $gated_median)}]
  bypass_buffer $buffer
  estimate_parasitics -placement
  lassign [leaf_medians $gated_offset] new_gated new_register
  if {abs($new_register - $new_gated) >= $before} {
    # Put back as it was
    set loads {}
    foreach iterm [$input getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block $output_name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    utl::info FLW 979 [format "balance buffers: %s kept (registers %.1f ps against gated %.1f ps without it)" $name $new_register $new_gated]
    break
  }
  set gated_median $new_gated
  set register_median $new_register
  incr removed_balance
  utl::info FLW 979 [format "balance buffers: %s removed, median leaves gated %.1f ps, registers %.1f ps" $name $gated_median $register_median]
}
utl::info FLW 979 "balance buffers: $removed_balance of [llength $balance] removed"

# TREE BUFFERS AMONG THEIR LOADS
# The tree builder puts a buffer at its branch point, which can be the corner of the box of
# the leaf buffers that it drives. In the trial of a3e8a12 clkbuf_5_21_0_clk_regs stood at
# (206, 84) um with its 15 leaf buffers around (245, 102) um, and the placement estimate read
# that net 10 ps faster than extracted, its leaves 20 ps, the latest of the block. A buffer
# that drives only buffers, at least four, and stands more than tree_reach from their centroid
# moves to it, so that its long input wire hangs on the stronger stage above. In run
# trial_d6f2cb9_centroid this brought the estimate's error at the delayed register leaves
# from +2.5 to -0.3 ps.
set tree_reach 20.0
set moved_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  set buffers_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[string match clkload* [$load getName]]} continue
    if {![string match BUF* [[$load getMaster] getName]]} { set buffers_only 0 }
    lassign [$load getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {!$buffers_only || [llength $xs] < 4} continue
  set center_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set center_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [$inst getLocation] x y
  set distance [expr {double(abs($center_x - $x) + abs($center_y - $y)) / $dbu}]
  if {$distance <= $tree_reach} continue
  $inst setLocation $center_x $center_y
  $inst setPlacementStatus PLACED
  incr moved_buffers
  utl::info FLW 972 [format "tree buffers: %s moved %.1f um to the centroid of its %d loads" [$inst getName] $distance [llength $xs]]
}
utl::info FLW 972 "tree buffers: $moved_buffers moved among their loads (reach $tree_reach um)"
detailed_placement

# CONSTRAINTS ON THE BUILT TREE
# Read again, so that every port budget counts from the mean arrival at the registers.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LEAF DELAYS
# The tree builder matches the gated branches to the register tree only in whole delay
# buffers (about 25 ps at SS), so some leaves come out early. Leaves are judged on the
# placement estimate, with the leaves behind a clock gate taken gated_offset later (set with
# the balance buffers above). A leaf more than leaf_window before the latest
# gets a delay buffer, and each such buffer steps along delay_masters (slow to fast) until
# its leaf lands within 2 ps of leaf_target before the latest.
#
# The window is what the estimate's error leaves of the 40 ps skew limit: a 24 ps window gave
# 35.3 ps of extracted skew at SS in run route_de7831a, so the error added 11.3 ps, and a
# window of 26 ps keeps 2.7 ps of the limit. The target is the window's middle.
set leaf_window 26.0
set leaf_target 13.0
set delay_masters {BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set first_master [lsearch -exact $delay_masters BUFx8_ASAP7_75t_L]

set leaves [clock_leaves $gated_offset]
lassign [leaf_spread $leaves] earliest latest
utl::info FLW 963 [format "leaf delays: %d leaves of clk from %.1f to %.1f ps" [dict size $leaves] $earliest $latest]

# TAIL FIRST
# The leaf delays bring every leaf more than leaf_window before the latest to the target, so
# a few late leaves set the count of delay buffers. In the trial of this tree (run
# trial_9bf7ce8_first, without this step) the latest register leaves held spare flops on 55
# to 85 um of leaf net behind a BUFx8, and the gated leaves of the solver's lane gates and the capture gate came
# last among theirs. The leaves within tail_window of the latest get the next faster leaf
# driver, one step a round along tail_masters. A round that brings the latest less than
# 1 ps earlier is taken back and ends the step: a faster driver has a larger input, which
# slows the sibling leaves on its parent net. On that trial's tree, three rounds brought the
# latest leaf from 374.2 to 360.7 ps and a fourth took it back to 364.0 ps, and the delay
# buffers fell from 428 to 55 (run trial_49b1e02). The resized cells are legalized with the
# repairs below.
set tail_window 6.0
set tail_masters {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
  BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_SL}
set tail_cells 0
for {set round 1} {$round <= 6} {incr round} {
  set changes {}
  dict for {name leaf} $leaves {
    lassign $leaf early late driver net
    if {$late < $latest - $tail_window} continue
    set master [[$driver getMaster] getName]
    if {![dict exists $tail_masters $master]} continue
    lappend changes [list $driver $master [dict get $tail_masters $master]]
  }
  if {[llength $changes] == 0} break
  foreach change $changes {
    lassign $change inst old new
    $inst swapMaster [[ord::get_db] findMaster $new]
  }
  estimate_parasitics -placement
  set faster [clock_leaves $gated_offset]
  lassign [leaf_spread $faster] new_earliest new_latest
  utl::info FLW 969 [format "leaf delays: tail round %d, %d leaf drivers faster, leaves of clk from %.1f to %.1f ps" \
    $round [llength $changes] $new_earliest $new_latest]
  if {$new_latest > $latest - 1.0} {
    foreach change $changes {
      lassign $change inst old new
      $inst swapMaster [[ord::get_db] findMaster $old]
    }
    estimate_parasitics -placement
    set leaves [clock_leaves $gated_offset]
    utl::info FLW 969 "leaf delays: tail round $round taken back"
    break
  }
  incr tail_cells [llength $changes]
  set leaves $faster
  set earliest $new_earliest
  set latest $new_latest
}
utl::info FLW 969 [format "leaf delays: %d leaf driver steps in the tail, leaves of clk from %.1f to %.1f ps" \
  $tail_cells $earliest $latest]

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

# SRAM CLOCKS AGAINST THEIR REGISTERS
# Each SRAM's clock buffer hangs one level above the nearest leaf of the register tree
# (flow/sram_clocks.tcl), so the SRAM is clocked as an undelayed register leaf would be. The
# hold at its inputs and the setup of the table read rely on the registers around it being
# clocked later: on the tree stage of release 1.3 (run route_de7831a) the registers that
# launch into an SRAM and those that capture from it arrived on average 11.9 to 27.5 ps after
# its clock pin (the lesser of the two means for each SRAM), 19.2 ps over the ten. With fewer
# delayed leaves that gap shrinks. An SRAM whose gap falls short of sram_offset gets its
# clock buffer one level higher, where that brings the gap nearer to sram_offset.
set sram_offset 19.0
proc sram_gap {name} {
  lassign [dict get [sram_register_arrivals $name] $name] clock launch launches capture captures
  set gaps {}
  if {$launches > 0} { lappend gaps [expr {$launch - $clock}] }
  if {$captures > 0} { lappend gaps [expr {$capture - $clock}] }
  return [tcl::mathfunc::min {*}$gaps]
}
set raised 0
dict for {name entry} [sram_register_arrivals] {
  lassign $entry clock launch launches capture captures
  set gap [sram_gap $name]
  set gate [net_driver [[[$block findInst $name] findITerm clk] getNet]]
  set buffer [net_driver [[$gate findITerm CLK] getNet]]
  set parent [[$buffer findITerm A] getNet]
  set above [net_driver $parent]
  set line [format "sram clocks: %s at %.1f ps, launch %.1f ps (%d), capture %.1f ps (%d), gap %.1f ps" \
    $name $clock $launch $launches $capture $captures $gap]
  if {$gap >= $sram_offset || $above eq "" || ![regexp {^(BUF|CLKBUF)} [[$above getMaster] getName]]} {
    utl::info FLW 977 $line
    continue
  }
  set higher [[$above findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $higher
  estimate_parasitics -placement
  set new_gap [sram_gap $name]
  if {abs($new_gap - $sram_offset) < abs($gap - $sram_offset)} {
    incr raised
    utl::info FLW 977 [format "%s; raised onto %s, gap %.1f ps" $line [$higher getName] $new_gap]
  } else {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $parent
    estimate_parasitics -placement
    utl::info FLW 977 [format "%s; kept (%.1f ps one level higher)" $line $new_gap]
  }
}
utl::info FLW 977 "sram clocks: $raised SRAM clock buffers raised one level"

# CONSTRAINTS ON THE DELAYED TREE
# Read once more, so that the register nearest the mean arrival, from which every port
# budget counts, is chosen on the tree with its leaf delays: with part of the leaves delayed,
# the mean moves by about 10 ps at SS, and an 8 ps error of this kind gave -8.6 ps of hold at
# sign-off in run route_fa48343.
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
