# DIE
# The outline is fixed at RTL freeze (flow/plan.tcl). The core keeps the plan's margin on
# every side, and the utilization of that core is only reported here and judged by the
# floorplan check. Flops count at the area of their scan twins, which replace them right
# after the floorplan.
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

lassign $plan_die die_width die_height
set margin $plan_core_margin
set core_width [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]
set rows [expr {int(round($core_height / 0.27))}]
set used [expr {$cell_area + $macro_area}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 900 [format "die: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows), utilization %.4f" \
  $cell_area $macro_area $core_width $core_height $rows [expr {$used / ($core_width * $core_height)}]]
utl::info FLW 901 "die: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"

# REVISION CELLS
# Both tie cells of every revision bit stay, each as synthesis left it: the floorplan's
# dead-logic sweep would drop the open one, and tie fanout repair would replace the used one
# with a new cell beside its load. They are placed in pairs after global placement.
set revision_cells [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] $plan_revision_cells]
if {[llength $revision_cells] != 16} {
  utl::error FLW 902 "die: [llength $revision_cells] revision cells match $plan_revision_cells, not 16"
}
foreach name $revision_cells {
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
  }
}
utl::info FLW 903 "die: [llength $revision_cells] revision cells kept"
