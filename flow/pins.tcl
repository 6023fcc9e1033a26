# PINS
# The stream edges take each pin's layer and centre from their order files. The other groups
# are spread evenly over their span of the edge, in the planned order from the south or west
# end. Every pin is snapped to a track at the die boundary.
source $::env(FLOW_PLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set planned [dict create]
foreach {edge file} $plan_pin_files {
  set x [expr {$edge eq "east" ? $die_width : 0.0}]
  foreach {pin layer offset} [plan_pin_order $file] {
    place_pin -pin_name $pin -layer $layer -location [list $x $offset] -pin_size {0.240 0.024} -force_to_die_boundary
    dict set planned $pin 1
  }
}

foreach {edge layer span pins} $plan_pins {
  lassign $span low high
  set length [expr {$edge in {west east} ? $die_height : $die_width}]
  set step [expr {($high - $low) * $length / [llength $pins]}]
  set along [expr {$low * $length + $step / 2.0}]
  foreach pin $pins {
    switch $edge {
      west  { set location [list 0.0 $along];         set size {0.240 0.024} }
      east  { set location [list $die_width $along];  set size {0.240 0.024} }
      south { set location [list $along 0.0];         set size {0.024 0.240} }
      north { set location [list $along $die_height]; set size {0.024 0.240} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set along [expr {$along + $step}]
    dict set planned $pin 1
  }
}

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $planned [$bterm getName]]} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { utl::error FLW 920 "pins: not in the plan: $missing" }
