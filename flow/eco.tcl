source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set started [clock seconds]

# EXTRACTED PARASITICS
# The kit has one set of extraction rules, the same as sign-off's, so both corners read
# the same SPEF. A cell that changes master loses the parasitics of its nets, so the SPEF
# is read again after each round.
set spef $::env(RESULTS_DIR)/5_4_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef

proc read_parasitics {} {
  foreach corner {slow fast} { read_spef -corner $corner $::spef }
}
read_parasitics

# PORT BUDGETS ON THE EXTRACTED TREE
# Each port budget counts from the register at the mean clock arrival (at_mean_arrival).
# The SDC written after the tree names the register that was at the mean on the tree
# stage's estimate, while sign-off picks it on the extracted tree: in run route_fa48343 the
# two differed by 9 ps of hold on scan_in[7] (-0.5 ps here, -8.6 ps at sign-off). The
# constraints are read again on the extracted parasitics, so that the ECO judges the ports
# as sign-off does.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

proc worst_paths {delay corner limit} {
  return [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack \
    -slack_max $limit -group_path_count 500 -endpoint_path_count 1]
}

proc report_eco_timing {label} {
  foreach {corner check delay} {slow setup max slow hold min fast hold min} {
    set path [lindex [worst_paths $delay $corner 1e9] 0]
    utl::info FLW 980 [format "eco %s: %s %s worst slack %.1f ps at %s" $label $corner $check \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  utl::info FLW 981 [format "eco %s: %d setup and %d hold endpoints failing" $label \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}
report_eco_timing before

set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# CLOCK BALANCE
# The leaf balance of global routing (flow/clock_balance.tcl) is made again on extracted
# parasitics, which put the latest leaves of clk up to 10 ps away from the global-route
# estimate. The buffers of the leaves within 3 ps of the latest register move one flavor
# faster and those within 3 ps of the earliest one flavor slower. A leaf moves only where
# the checks that the move shortens keep branch_guard at both corners: setup of what the
# leaf captures and hold of what it launches when it clocks earlier, the reverse when later.
source $::env(DESIGN_DIR)/clock_leaves.tcl

proc swap_all {changes {back 0}} {
  foreach change $changes {
    lassign $change inst old new
    $inst swapMaster [[ord::get_db] findMaster [expr {$back ? $old : $new}]]
  }
}

set leaves [clock_leaves]
lassign [leaf_spread $leaves] earliest latest
utl::info FLW 986 [format "eco clock balance: %d leaves of clk from %.1f to %.1f ps" [dict size $leaves] $earliest $latest]

# BRANCH BALANCE
# A tree buffer whose leaves all lie within branch_window of the latest register moves one
# flavor faster, and one whose leaves all lie within it of the earliest one flavor slower,
# so that a whole branch moves at once. In run route_86a85dc the 17 leaves under two
# register-tree buffers came about 21 ps after their level's mean on extraction, and the
# leaf swaps alone left 54 ps of skew, where those leaves launched paths with 10 to 14 ps of
# hold. The topmost buffer of a branch goes first, and each of its leaves must keep
# branch_guard on the checks that the move shortens. The leaf balance below keeps the same
# guard: a flavor step moves a leaf by 4 to 10 ps, and the hold swaps after it repair a
# path that it leaves under 1 ps. In that run the earliest leaves captured paths with
# 9.8 ps of hold, and the gated leaves at 369.7 ps were already at the fastest flavor.
set branch_window 20.0                  ;# ps
set branch_guard 9.0                    ;# ps

# Tree buffers above each leaf, up to the first clock gate: buffer name to leaf names
proc branch_leaves {leaves} {
  set below [dict create]
  dict for {name leaf} $leaves {
    set inst [lindex $leaf 2]
    for {set depth 0} {$depth < 16} {incr depth} {
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set parent ""
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set parent [$iterm getInst] }
      }
      if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} break
      dict lappend below [$parent getName] $name
      set inst $parent
    }
  }
  return $below
}

set branch_swaps {}
for {set round 1} {$round <= 4} {incr round} {
  set candidates {}
  dict for {parent names} [branch_leaves $leaves] {
    set lates [lmap name $names { lindex [dict get $leaves $name] 1 }]
    set earlies [lmap name $names { lindex [dict get $leaves $name] 0 }]
    if {[tcl::mathfunc::min {*}$lates] > $latest - $branch_window} {
      set step -1
    } elseif {[tcl::mathfunc::max {*}$earlies] < $earliest + $branch_window} {
      set step 1
    } else {
      continue
    }
    lappend candidates [list $parent $step [lsort -unique $names]]
  }
  set changes {}
  set taken [dict create]
  foreach candidate [lsort -decreasing -command {apply {{a b} { expr {[llength [lindex $a 2]] - [llength [lindex $b 2]]} }}} $candidates] {
    lassign $candidate parent step names
    if {[llength [lmap name $names { if {[dict exists $taken $name]} { set name } else continue }]]} continue
    set inst [$block findInst $parent]
    set master [vt_step [[$inst getMaster] getName] $step]
    if {$master eq ""} continue
    set allowed 1
    foreach name $names {
      if {![leaf_may_move [lindex [dict get $leaves $name] 3] $step $branch_guard]} {
        set allowed 0
        break
      }
    }
    if {!$allowed} continue
    foreach name $names { dict set taken $name 1 }
    lappend changes [list $inst [[$inst getMaster] getName] $master]
  }
  if {[llength $changes] == 0} break
  swap_all $changes
  read_parasitics
  set leaves [clock_leaves]
  lassign [leaf_spread $leaves] new_earliest new_latest
  utl::info FLW 991 [format "eco branch balance: round %d, %d tree buffers swapped, leaves from %.1f to %.1f ps" \
    $round [llength $changes] $new_earliest $new_latest]
  if {$new_latest - $new_earliest > $latest - $earliest - 0.5} {
    swap_all $changes 1
    read_parasitics
    set leaves [clock_leaves]
    break
  }
  lappend branch_swaps {*}$changes
  set earliest $new_earliest
  set latest $new_latest
}
utl::info FLW 991 [format "eco branch balance: %d swaps, leaves of clk from %.1f to %.1f ps" \
  [llength $branch_swaps] $earliest $latest]
set balance_swaps {}
for {set round 1} {$round <= 8} {incr round} {
  set changes {}
  set last_flavor 0
  set held 0
  dict for {name leaf} $leaves {
    lassign $leaf early late driver net
    set step [leaf_step $early $late $earliest $latest 3.0]
    if {$step == 0} continue
    set master [vt_step [[$driver getMaster] getName] $step]
    if {$master eq ""} {
      incr last_flavor
      continue
    }
    if {![leaf_may_move $net $step $branch_guard]} {
      incr held
      continue
    }
    lappend changes [list $driver [[$driver getMaster] getName] $master]
  }
  utl::info FLW 986 [format "eco clock balance: round %d, %d leaves at the end flavor and %d held by slack" \
    $round $last_flavor $held]
  if {[llength $changes] == 0} break
  swap_all $changes
  read_parasitics
  set leaves [clock_leaves]
  lassign [leaf_spread $leaves] new_earliest new_latest
  utl::info FLW 986 [format "eco clock balance: round %d, %d buffers swapped, leaves from %.1f to %.1f ps" \
    $round [llength $changes] $new_earliest $new_latest]

  # A round that gains less than 0.5 ps is taken back, and the balance stops there
  if {$new_latest - $new_earliest > $latest - $earliest - 0.5} {
    swap_all $changes 1
    read_parasitics
    set leaves [clock_leaves]
    break
  }
  lappend balance_swaps {*}$changes
  set earliest $new_earliest
  set latest $new_latest
}
utl::info FLW 987 [format "eco clock balance: %d swaps, leaves of clk from %.1f to %.1f ps" \
  [llength $balance_swaps] $earliest $latest]
report_eco_timing balanced

# THRESHOLD-VOLTAGE SWAPS
# The three flavors of a cell differ only in their implant layers, so a swap moves no
# cell and no wire and the routed block stays as it is. A hold miss moves a cell of its
# path one flavor slower, a setup miss one faster, each only where the other check keeps
# its margin. A scan link often has no cell between its flops, so a hold miss may also slow
# the launching flop. Clock-network cells are not on data paths, and clock gates and macros
# are left alone. Spare cells stay at their own flavor, so that a later metal-only change
# finds them as placed.
set flavors {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}
set target 1.0                          ;# hold slack to reach (ps)
set guard 15.0                          ;# slack the other check must keep (ps)
# Setup at SS is a goal of the sign-off configuration at +15 ps. The repairs before routing
# work to 0 ps on estimates, and in the first trial of the release 1.4 tree (run
# trial_9bf7ce8_first) the extracted block came to -6.0 ps, so the setup swaps here work
# to setup_target, 1 ps over the goal.
set setup_target 16.0                   ;# setup slack to reach (ps)

proc flavor_step {inst step {flops 0}} {
  if {[string match spare_* [$inst getName]]} { return "" }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)(_ASAP7_75t_(R|L|SL))$} $master -> base flavor]} { return "" }
  if {[regexp {^(ICG|DHL|DLL|TIE|FILL|DECAP|TAP)} $base]} { return "" }
  if {!$flops && [regexp {^(DFF|SDF)} $base]} { return "" }
  set index [expr {[lsearch -exact $::flavors $flavor] + $step}]
  if {$index < 0 || $index >= [llength $::flavors]} { return "" }
  set swapped [[ord::get_db] findMaster $base[lindex $::flavors $index]]
  return [expr {$swapped eq "NULL" ? "" : $swapped}]
}

# Worst slack of the other check at the outputs of a cell
proc cell_slack {inst property} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Cells of a path's data part, from the launching cell on, with the delay of each stage
proc path_cells {path} {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      set delay [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
      lappend cells [list [sta::sta_to_db_inst [$pin instance]] $delay]
    }
    set previous $arrival
  }
  return $cells
}

set swaps 0
for {set round 1} {$round <= 12} {incr round} {
  set changes [dict create]

  # The paths are read whole before any slack query, which would free them.
  set hold_paths {}
  foreach corner {fast slow} {
    foreach path [worst_paths min $corner $target] {
      lappend hold_paths [list [path_cells $path] [get_property $path endpoint]]
    }
  }
  set setup_paths [lmap path [worst_paths max slow [expr {$setup_target - 0.001}]] { path_cells $path }]

  # Hold: the cell with the most setup slack moves one flavor slower
  foreach entry $hold_paths {
    lassign $entry cells endpoint
    set best ""
    set best_slack $guard
    foreach cell $cells {
      set inst [lindex $cell 0]
      if {[dict exists $changes [$inst getName]] || [flavor_step $inst -1 1] eq ""} continue
      set slack [cell_slack $inst slack_max]
      if {$slack > $best_slack} { set best $inst; set best_slack $slack }
    }
    if {$best ne ""} {
      dict set changes [$best getName] [list $best [flavor_step $best -1 1]]
      continue
    }

    # A port path whose port buffer is already at the slowest flavor has no cell left to
    # slow, so the capturing leaf clocks one flavor earlier instead. The leaf must not be
    # among the earliest, and what it launches must keep 5 ps of hold, about what a step
    # of a leaf buffer takes at FF.
    set clock_pin [get_pins -quiet -of_objects [$endpoint instance] -filter "lib_pin_name==CLK"]
    if {[llength $clock_pin] != 1} continue
    set net [get_nets -of_objects $clock_pin]
    set name [get_full_name $net]
    set leaves [clock_leaves]
    if {![dict exists $leaves $name]} continue
    lassign [dict get $leaves $name] early late driver
    set master [vt_step [[$driver getMaster] getName] -1]
    if {$master eq "" || [dict exists $changes [$driver getName]] || $early < $earliest + 8.0} continue
    if {[leaf_slack $net capture slack_max] < $guard || [leaf_slack $net launch slack_min] < 5.0} continue
    dict set changes [$driver getName] [list $driver [[ord::get_db] findMaster $master]]
    utl::info FLW 988 "eco: leaf [$driver getName] one flavor faster for the hold of [get_full_name $endpoint]"
  }

  # Setup: the slowest stage whose hold keeps its margin moves one flavor faster
  foreach cells $setup_paths {
    set best ""
    set best_delay 0.0
    foreach cell [lrange $cells 1 end] {
      lassign $cell inst delay
      if {[dict exists $changes [$inst getName]] || [flavor_step $inst 1] eq ""} continue
      if {[cell_slack $inst slack_min] < $guard} continue
      if {$delay > $best_delay} { set best $inst; set best_delay $delay }
    }
    if {$best ne ""} { dict set changes [$best getName] [list $best [flavor_step $best 1]] }
  }

  if {[dict size $changes] == 0} break
  dict for {name change} $changes {
    lassign $change inst master
    $inst swapMaster $master
  }
  incr swaps [dict size $changes]
  read_parasitics
  utl::info FLW 982 [format "eco: round %d, %d cells swapped" $round [dict size $changes]]
}

# SLEW ON EXTRACTED PARASITICS
# The slew repairs of the tree and global-routing stages judge on estimates. In run
# route_b1d1008 a clock gate's enable, a NOR2x1 over 80 um of routed wire, reached 356 ps at
# SS against the library's 320 ps, and nothing after detailed routing looked at slew. Here
# the driver of each net with a slew violation, a flop among them, moves one flavor faster,
# where its hold keeps 5 ps, for at most three rounds. What is left stays in the log, and
# sign-off's electrical check fails on it if it is over the library's limit.
#
# The pass works to 304 ps, 95% of that limit: the block of run route_0e5eb48 passed by
# 1.7 ps. Enable nets of clock gates are buffered before routing (SLEW_MARGIN, flow/place.mk).
set slew_target 304
set_max_transition $slew_target [current_design]
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} { lappend pins [lindex $line 0] }
  }
  return [lsort -unique $pins]
}
proc slew_driver {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || [get_property $pin direction] eq "output"} {
    set driver $pin
  } else {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  }
  if {[llength $driver] != 1} { return "" }
  return [sta::sta_to_db_inst [$driver instance]]
}
set slew_swaps 0
set violators [slew_violators]
utl::info FLW 989 [format "eco slew: %d pins over %d ps before: %s" \
  [llength $violators] $slew_target [lrange $violators 0 9]]
for {set round 1} {$round <= 3 && [llength $violators]} {incr round} {
  set changes [dict create]
  foreach pin_name $violators {
    set inst [slew_driver $pin_name]
    if {$inst eq "" || [dict exists $changes [$inst getName]]} continue
    set master [flavor_step $inst 1 1]
    if {$master eq "" || [cell_slack $inst slack_min] < 5.0} {
      utl::warn FLW 990 "eco slew: driver of $pin_name cannot move one flavor faster"
      continue
    }
    dict set changes [$inst getName] [list $inst $master]
  }
  if {[dict size $changes] == 0} break
  dict for {name change} $changes {
    lassign $change inst master
    $inst swapMaster $master
  }
  incr slew_swaps [dict size $changes]
  read_parasitics
  set violators [slew_violators]
  utl::info FLW 989 [format "eco slew: round %d, %d drivers one flavor faster, %d pins over %d ps" \
    $round [dict size $changes] [llength $violators] $slew_target]
}
utl::info FLW 989 [format "eco slew: %d swaps, %d pins over %d ps after: %s" \
  $slew_swaps [llength $violators] $slew_target [lrange $violators 0 9]]

# RESULT
# Extraction rewrites every net's wire in its own order and drops the router's patches, so
# this session's database is not written. The swaps go to a list, which flow/eco_apply.tcl
# applies to the routed database as the router left it.
report_eco_timing after
set output [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
set written 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    puts $output [list $name [[$inst getMaster] getName]]
    incr written
  }
}
close $output
utl::info FLW 983 [format "eco: %d cells at another threshold voltage (%d clock leaf swaps, %d for setup and hold) in %d s" \
  $written [llength $balance_swaps] $swaps [expr {[clock seconds] - $started}]]
