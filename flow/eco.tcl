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

# THRESHOLD-VOLTAGE SWAPS
# The three flavors of a cell differ only in their implant layers, so a swap moves no
# cell and no wire and the routed block stays as it is. A hold miss moves a cell of its
# path one flavor slower, a setup miss one faster, each only where the other check keeps
# its margin. A scan link often has no cell between its flops, so a hold miss may also slow
# the launching flop. Clock-network cells are not on data paths, and clock gates and macros
# are left alone.
set flavors {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}
set target 1.0                          ;# slack to reach (ps)
set guard 15.0                          ;# slack the other check must keep (ps)

proc flavor_step {inst step {flops 0}} {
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

set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set swaps 0
for {set round 1} {$round <= 12} {incr round} {
  set changes [dict create]

  # The paths are read whole before any slack query, which would free them.
  set hold_paths {}
  foreach corner {fast slow} {
    lappend hold_paths {*}[lmap path [worst_paths min $corner $target] { path_cells $path }]
  }
  set setup_paths [lmap path [worst_paths max slow [expr {$target - 0.001}]] { path_cells $path }]

  # Hold: the cell with the most setup slack moves one flavor slower
  foreach cells $hold_paths {
    set best ""
    set best_slack $guard
    foreach cell $cells {
      set inst [lindex $cell 0]
      if {[dict exists $changes [$inst getName]] || [flavor_step $inst -1 1] eq ""} continue
      set slack [cell_slack $inst slack_max]
      if {$slack > $best_slack} { set best $inst; set best_slack $slack }
    }
    if {$best ne ""} { dict set changes [$best getName] [list $best [flavor_step $best -1 1]] }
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

# RESULT
# Extraction rewrites every net's wire in its own order and drops the router's patches, so
# this session's database is not written. The swaps go to a list, which flow/eco_apply.tcl
# applies to the routed database as the router left it.
report_eco_timing after
set output [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    puts $output [list $name [[$inst getMaster] getName]]
  }
}
close $output
utl::info FLW 983 [format "eco: %d threshold-voltage swaps in %d s" $swaps [expr {[clock seconds] - $started}]]
