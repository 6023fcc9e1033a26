# DIE FROM THE SYNTHESIZED NETLIST
# The die is twice as wide as tall, and the core is sized for the planned utilization of
# cells and macros. Flops count at the area of their scan twins, which replace them after
# the floorplan is made.
source $::env(FLOW_PLAN)

# The buffers from synthesis go first (REMOVE_ABC_BUFFERS would take them out right after),
# so that they do not count.
remove_buffers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  upvar dbu dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    if {$twin ne "NULL"} { set master $twin }
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# The core's edges and height keep to 2.16 um, a multiple of both the row height and the
# M4 track pitch, so that SRAMs set flush with an edge have their pins on track. Of the
# heights on that grid, the one whose utilization comes nearest the plan is taken.
set step 2.16
set margin $plan_core_margin
set used [expr {$cell_area + $macro_area}]
set steps [expr {int(floor(sqrt($used / $plan_utilization / 2.0) / $step))}]
set best {}
foreach candidate [list $steps [expr {$steps + 1}] [expr {$steps + 2}]] {
  set height [expr {$candidate * $step}]
  set width [expr {2.0 * $height + 2.0 * $margin}]
  set miss [expr {abs($used / ($width * $height) - $plan_utilization)}]
  if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $width $height] }
}
lassign $best miss core_width core_height
set rows [expr {int(round($core_height / 0.27))}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 900 [format "die: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows), utilization %.4f" \
  $cell_area $macro_area $core_width $core_height $rows [expr {$used / ($core_width * $core_height)}]]
utl::info FLW 901 "die: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
