# HELD WIRING
# The router also moves neighbours and clock trunks on a routed block, whatever their wire
# type or dont_touch mark. This session reads the patched design from DEF and turns every
# untouched net, the clock nets among them, into special wiring of the same shapes, so that
# only the touched nets are left to route. Read from the .odb, the held nets keep the flow's
# routing guides and the router stops on them (DRT-0218).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(DESIGN_DIR)/metal_eco_wires.tcl
set work $::env(ECO_WORK)
set started [clock milliseconds]
proc elapsed {} { return [expr {([clock milliseconds] - $::started) / 1000.0}] }
set figures {}
proc figure {key value} { lappend ::figures "$key $value" }

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
if {![file exists $work/patched.def]} { utl::error FLW 1120 "metal eco route: $work/patched.def is missing" }
read_def $work/patched.def
set block [ord::get_db_block]
figure read_seconds [elapsed]

set touched [dict create]
foreach name [read_touched $work/touched_nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 1121 "metal eco route: touched net $name is not in the DEF" }
  if {[$net getWire] ne "NULL"} { utl::error FLW 1122 "metal eco route: touched net $name came with wiring" }
  dict set touched $name $net
}

# RELEASED NEIGHBOURS
# Untouched nets that a new DRC marker of an earlier round joined to a touched net lose their
# wiring and are routed again with the touched nets (flow/metal_eco.tcl, DRC of the merged
# database).
set released [read_released $work/released_nets.txt]
foreach name $released {
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 1132 "metal eco route: released net $name is not in the DEF" }
  if {[dict exists $touched $name]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  dict set touched $name $net
}
figure released_nets [llength $released]

# HELD NETS
# Every regular net with wiring that is not touched. A net without wiring that has two or
# more pins and is not touched means an input that was not fully routed: refused.
set iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set held 0
set held_clocks 0
set boxes 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[$net getITermCount] + [$net getBTermCount] > 1} { lappend unrouted [$net getName] }
    continue
  }
  set swire [odb::dbSWire_create $net FIXED]
  odb::dbWirePathItr_begin $iterator $wire
  while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
    while {[odb::dbWirePathItr_getNextShape $iterator $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[odb::dbShape_isVia $shape]} {
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} { set via [odb::dbShape_getVia $shape] }
        odb::dbSBox_create $swire $via {*}[odb::dbShape_getViaXY $shape] NONE
      } else {
        set box [odb::dbShape_getBox $shape]
        odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr boxes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
  if {[$net getSigType] eq "CLOCK"} { incr held_clocks }
}
if {[llength $unrouted]} {
  utl::error FLW 1123 [join [list "metal eco route: [llength $unrouted] untouched nets have no wiring in the input:" \
    [lrange $unrouted 0 19]]]
}
figure held_nets $held
figure held_clock_nets $held_clocks
figure held_boxes $boxes
figure hold_seconds [elapsed]
utl::info FLW 1124 [format \
  "metal eco route: %d nets held as special wiring (%d clock nets, %d shapes), %d touched nets to route" \
  $held $held_clocks $boxes [dict size $touched]]

proc held_box_count {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] { incr count [llength [$swire getWires]] }
  }
  return $count
}

# OBSTRUCTIONS FROM THE DRC OF EARLIER ROUNDS
# Markers that the check of the merged database found on touched nets (flow/metal_eco.tcl).
# They exist in this session only; the merge starts from the patched database again.
set obstructions 0
if {[file exists $work/obstructions.txt]} {
  set tech [[ord::get_db] getTech]
  set channel [open $work/obstructions.txt]
  foreach line [split [read $channel] "\n"] {
    if {$line eq ""} continue
    lassign $line layer_name x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
    incr obstructions
  }
  close $channel
}
figure drc_obstructions $obstructions
utl::info FLW 1131 "metal eco route: round $::env(ECO_ROUND), [llength $released] released neighbours and $obstructions routing obstructions from the DRC of the merged database"

# GLOBAL ROUTE
# The layers, clock layers and adjustments of the flow (the platform's FASTROUTE_TCL). The
# global router takes its clock nets from timing, so a touched clock net brings the Liberty
# views and the constraints into the session, and is routed on the clock layers.
set touched_clocks [llength [lsearch -all [lmap net [dict values $touched] { $net getSigType }] CLOCK]]
figure touched_clock_nets $touched_clocks
if {$touched_clocks} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
}
source $::env(FASTROUTE_TCL)
set grt_started [elapsed]
log_cmd global_route -congestion_iterations 30 -verbose
figure grt_seconds [expr {[elapsed] - $grt_started}]

# DETAILED ROUTE
# With the flow's own settings, less the repair of supply vias, which would change the
# supply wiring. Markers must end at zero; antenna violations too, because a metal-only
# change cannot add a diode.
set arguments ""
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
file delete -force $work/drc.rpt
set drt_started [elapsed]
log_cmd detailed_route -output_drc $work/drc.rpt -verbose 1 {*}$arguments
figure drt_seconds [expr {[elapsed] - $drt_started}]

if {![file exists $work/drc.rpt]} { utl::error FLW 1130 "metal eco route: the router wrote no DRC report" }
set channel [open $work/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
figure drc_markers $markers
set antenna [check_antennas -report_file $work/antenna.rpt]
figure antenna_violations $antenna
# layers whose antenna rule the check can apply (none means the check finds nothing)
set rule_layers 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} { incr rule_layers }
}
figure antenna_rule_layers $rule_layers

if {[held_box_count] != $boxes} {
  utl::error FLW 1125 "metal eco route: the held nets' special wiring changed during routing"
}
set open {}
dict for {name net} $touched {
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} { lappend open $name }
}
figure unrouted_touched [llength $open]
figure seconds [elapsed]

set channel [open $work/figures_route.txt w]
foreach line $figures { puts $channel $line }
close $channel
write_wires $work/wires.txt [dict values $touched]
write_def $work/routed.def

if {[llength $open]} { utl::error FLW 1126 "metal eco route: touched nets left without wiring: $open" }
# A marker the router leaves goes to the next round like one found on the merged database,
# which releases its neighbour: on the build of route_de7831a the router shorted a revision net
# to a held neighbour's M2 wire beside the new tie pair. Only the last round fails on it.
if {$markers > 0 && $::env(ECO_ROUND) < $::env(ECO_DRC_ROUNDS)} {
  utl::warn FLW 1133 "metal eco route: detailed routing left $markers DRC markers ($work/drc.rpt), left to the DRC of the merged database"
} elseif {$markers > 0} {
  utl::error FLW 1127 "metal eco route: detailed routing left $markers DRC markers ($work/drc.rpt)"
}
if {$antenna > 0} {
  utl::error FLW 1128 "metal eco route: $antenna antenna violations on the touched nets ($work/antenna.rpt)"
}
utl::info FLW 1129 [format "metal eco route: %d touched nets routed, %d markers, 0 antenna violations, %.1f s" \
  [dict size $touched] $markers [elapsed]]
