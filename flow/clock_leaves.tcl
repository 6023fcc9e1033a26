# LEAVES OF CLK
# Each leaf net with its earliest and latest register clock pin, its driver and the net.
# An offset is added to the leaves behind a clock gate (gated_offset).
proc clock_leaves {{offset 0.0}} {
  set leaves [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    set time [get_property $pin arrival_max_rise]
    if {$offset != 0.0 && [behind_clock_gate $net]} { set time [expr {$time + $offset}] }
    if {![dict exists $leaves $name]} {
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] == 0} continue
      dict set leaves $name [list $time $time [sta::sta_to_db_inst [[lindex $driver 0] instance]] $net]
      continue
    }
    lassign [dict get $leaves $name] early late driver
    dict set leaves $name [list [expr {min($early, $time)}] [expr {max($late, $time)}] $driver $net]
  }
  return $leaves
}

# A clock net fed through a clock gate, looked up through buffers and inverters
proc behind_clock_gate {net} {
  global gated_nets
  set name [get_full_name $net]
  if {[info exists gated_nets] && [dict exists $gated_nets $name]} { return [dict get $gated_nets $name] }
  set gated 0
  set db_net [sta::sta_to_db_net $net]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      break
    }
    if {![regexp {^(BUF|INV|CLKBUF|HB)} $master]} break
    set db_net [[$driver findITerm A] getNet]
    if {$db_net eq "NULL"} break
  }
  dict set gated_nets $name $gated
  return $gated
}

proc leaf_spread {leaves} {
  set earliest 1e9
  set latest -1e9
  dict for {name leaf} $leaves {
    lassign $leaf early late
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
  }
  return [list $earliest $latest]
}

# A leaf whose latest register lies within the window of the latest of all clocks one
# step earlier (-1), one within the window of the earliest one step later (+1)
proc leaf_step {early late earliest latest window} {
  if {$early < $earliest + $window} { return 1 }
  if {$late > $latest - $window} { return -1 }
  return 0
}

# Threshold voltage one step slower (+1) or faster (-1), same cell
proc vt_step {master step} {
  set flavors {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_R}
  if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_(SL|L|R))$} $master -> cell flavor]} { return "" }
  set index [expr {[lsearch -exact $flavors $flavor] + $step}]
  if {$index < 0 || $index >= [llength $flavors]} { return "" }
  return $cell[lindex $flavors $index]
}

# Worst slack of a check at a leaf's registers: data inputs for what it captures, outputs
# for what it launches
proc leaf_slack {net side property} {
  set worst 1e9
  set direction [expr {$side eq "capture" ? "input" : "output"}]
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    foreach other [get_pins -of_objects [$pin instance] -filter "direction==$direction"] {
      if {[get_property $other lib_pin_name] eq "CLK"} continue
      set slack [get_property $other $property]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# A leaf may clock earlier (step -1) or later (+1) where the checks that the move shortens
# keep the guard at every corner
proc leaf_may_move {net step {guard 10.0}} {
  if {$step < 0} {
    return [expr {[leaf_slack $net capture slack_max] >= $guard && [leaf_slack $net launch slack_min] >= $guard}]
  }
  return [expr {[leaf_slack $net capture slack_min] >= $guard && [leaf_slack $net launch slack_max] >= $guard}]
}
