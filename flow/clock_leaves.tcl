# LEAVES OF CLK
# Each leaf net with its earliest and latest register clock pin, its driver and the net
proc clock_leaves {} {
  set leaves [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    set time [get_property $pin arrival_max_rise]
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

# Threshold voltage one step slower (+1) or faster (-1), same cell
proc vt_step {master step} {
  set flavors {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_R}
  if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_(SL|L|R))$} $master -> cell flavor]} { return "" }
  set index [expr {[lsearch -exact $flavors $flavor] + $step}]
  if {$index < 0 || $index >= [llength $flavors]} { return "" }
  return $cell[lindex $flavors $index]
}

