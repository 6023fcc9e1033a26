# SPARE CELLS AND REVISION PAIRS
# Both are placed on legal sites right after global placement and fixed there, ahead of the
# scan stitch, so that the spare flops join the chains and the detailed placer works around
# all of them. Spare gates, buffers and ties are dont_touch once their supplies are connected;
# spare flops stay free, because the stitch, the scan order and the tree builder rewire their
# pins.
source $::env(FLOW_PLAN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FREE SITES
# Each row keeps a sorted list of occupied spans; fixed cells (macros) are taken out first.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 1 [lsort -integer -index 0 $rows]]
set taken [dict create]

proc take_span {index x0 x1} {
  global taken
  dict lappend taken $index [list $x0 $x1]
}

proc span_free {index x0 x1} {
  global taken
  if {![dict exists $taken $index]} { return 1 }
  foreach span [dict get $taken $index] {
    lassign $span a b
    if {$x0 < $b && $x1 > $a} { return 0 }
  }
  return 1
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} continue
  set box [$inst getBBox]
  set index 0
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box xMax] > $x0} {
      take_span $index [$box xMin] [$box xMax]
    }
    incr index
  }
}

# The free run of WIDTH nearest to (x, y), in the row nearest first; returns {row x}
proc find_spot {x y width} {
  global rows
  set best ""
  set best_distance 1e18
  set order {}
  set index 0
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    set dy [expr {abs(($y0 + $y1) / 2 - $y)}]
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    lappend order [list [expr {$dx + $dy}] $dy $index]
    incr index
  }
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry reach dy index
    if {$reach >= $best_distance} break
    lassign [lindex $rows $index] x0 y0 x1 y1 orient site
    if {$x1 - $x0 < $width} continue
    set start [expr {$x0 + (max(0, min($x - $x0, $x1 - $x0 - $width)) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate < $x0 || $candidate + $width > $x1} continue
        set distance [expr {$dy + abs($candidate - $x)}]
        if {$distance >= $best_distance} continue
        if {[span_free $index $candidate [expr {$candidate + $width}]]} {
          set best [list $index $candidate]
          set best_distance $distance
        }
      }
      if {$step * $site > $best_distance} break
    }
  }
  return $best
}

proc put_cell {inst index x} {
  global rows
  lassign [lindex $rows $index] x0 y0 x1 y1 orient
  set width [[$inst getMaster] getWidth]
  $inst setOrient $orient
  $inst setLocation $x $y0
  $inst setPlacementStatus FIRM
  take_span $index $x [expr {$x + $width}]
}

# Cells laid side by side in the nearest free run of their total width
proc put_group {insts x y} {
  set width 0
  foreach inst $insts { incr width [[$inst getMaster] getWidth] }
  set spot [find_spot $x $y $width]
  if {$spot eq ""} { utl::error FLW 950 "spares: no free run of $width for [[lindex $insts 0] getName]" }
  lassign $spot index left
  foreach inst $insts {
    put_cell $inst $index $left
    incr left [[$inst getMaster] getWidth]
  }
}

# REVISION PAIRS
# Each bit's two tie cells sit side by side at the centre of the read logic that the bit
# feeds.
set pairs 0
foreach high [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] $plan_revision_cells] {
  if {![string match *.u_high $high]} continue
  set low [string range $high 0 end-7].u_low
  set cells [list [$block findInst $high] [$block findInst $low]]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} { utl::error FLW 951 "spares: revision pair $high drives nothing" }
  put_group $cells [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  incr pairs
}
if {$pairs != 8} { utl::error FLW 952 "spares: $pairs revision pairs placed, not 8" }

# CLUSTER CONTENT
# Kind, master and count. Two flops and about twenty gates make a change of a few gates and
# one or two registers within one cluster; the AO22 is the two-input mux (with an inverter
# for the select), BUFx2 fixes hold and BUFx4f splits a load.
set cluster_cells {
  tielo TIELOx1_ASAP7_75t_L  1
  tiehi TIEHIx1_ASAP7_75t_L  1
  inv   INVx2_ASAP7_75t_L    4
  nand  NAND2x1_ASAP7_75t_L  3
  nor   NOR2x1_ASAP7_75t_L   3
  aoi   AOI22x1_ASAP7_75t_L  1
  oai   OAI22x1_ASAP7_75t_L  1
  mux   AO22x1_ASAP7_75t_L   1
  xor   XOR2x1_ASAP7_75t_L   1
  xnor  XNOR2x1_ASAP7_75t_L  1
  buf   BUFx2_ASAP7_75t_L    2
  bufx  BUFx4f_ASAP7_75t_L   1
  flop  SDFHx1_ASAP7_75t_L   2
}

# Global placement has buffered scan_en by now, so a spare flop takes the scan enable of the
# nearest scan flop: on the port's net, flops all over the core would slow every SE pin
# (-755 ps at SS in a trial).
set scan_enables {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL"} { lappend scan_enables [list {*}[$inst getLocation] $net] }
}
if {![llength $scan_enables]} { utl::error FLW 953 "spares: no scan flop has a scan enable" }

proc nearest_scan_enable {x y} {
  global scan_enables
  set best ""
  set best_distance 1e18
  foreach entry $scan_enables {
    lassign $entry fx fy net
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} { set best $net; set best_distance $distance }
  }
  return $best
}

# FLOPS BY CLOCK
# A cluster's flops take the clock with the most flops within the reach distance.
proc flop_clock {inst} {
  set clocks [lmap clock [get_property [get_pins "[$inst getName]/CLK"] clocks] { get_name $clock }]
  return [expr {[llength $clocks] == 1 ? [lindex $clocks 0] : ""}]
}
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [flop_clock $inst]
  if {$clock eq ""} continue
  dict lappend flops_by_clock $clock [$inst getLocation]
}

set reach [expr {int($plan_spare_reach * $dbu)}]
proc cluster_clock {x y} {
  global flops_by_clock reach
  set best clk
  set best_count 0
  dict for {clock locations} $flops_by_clock {
    set count 0
    foreach location $locations {
      lassign $location fx fy
      if {abs($fx - $x) + abs($fy - $y) <= $reach} { incr count }
    }
    if {$count > $best_count} { set best $clock; set best_count $count }
  }
  return $best
}

# ONE CLUSTER
# Inputs go to the cluster's tie-low cell, outputs stay open. Each flop has D tied, SE on the
# nearest scan enable, SI on its own QN until the stitch, and CLK on the clock's root net.
set clusters {}
proc new_cluster {x y {clock ""}} {
  global db block clusters cluster_cells
  set index [llength $clusters]
  set prefix [format "spare_%02d" $index]
  set insts {}
  foreach {kind master count} $cluster_cells {
    for {set i 0} {$i < $count} {incr i} {
      set name [expr {$count == 1 ? "${prefix}_$kind" : "${prefix}_$kind$i"}]
      lappend insts [odb::dbInst_create $block [$db findMaster $master] $name]
    }
  }
  set tie [odb::dbNet_create $block ${prefix}_tie]
  [[lindex $insts 0] findITerm L] connect $tie

  # The tie-high's output gets a net of its own, open, because a cell without any connection
  # drops out of the netlist, and a change that then uses it would count as an added cell.
  [[lindex $insts 1] findITerm H] connect [odb::dbNet_create $block ${prefix}_one]
  if {$clock eq ""} { set clock [cluster_clock $x $y] }
  set clock_net [[$block findBTerm $clock] getNet]
  foreach inst $insts {
    set name [$inst getName]
    if {[string match *_flop* $name]} {
      set output [odb::dbNet_create $block ${name}_qn]
      [$inst findITerm QN] connect $output
      [$inst findITerm SI] connect $output
      [$inst findITerm D] connect $tie
      [$inst findITerm SE] connect [nearest_scan_enable $x $y]
      [$inst findITerm CLK] connect $clock_net
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $tie }
    }
  }

  # two rows: flops and ties in one, the gates in the other
  set first {}
  set second {}
  foreach inst $insts {
    if {[regexp {_(flop|tie)} [$inst getName]]} { lappend first $inst } else { lappend second $inst }
  }
  put_group $first $x $y
  put_group $second $x [expr {$y + 270}]
  lappend clusters [list $index $clock $insts]
  return $index
}

# SPREAD
# Seeds on a staggered lattice, whose diamonds of the reach distance (less the cluster's own
# extent) tile the core; then more clusters where a row point is still out of reach.
set core [$block getCoreArea]
set pitch [expr {int($plan_spare_pitch * $dbu)}]
set row_step [expr {$pitch / 2}]
set lattice_row 0
for {set y [expr {[$core yMin] + $row_step / 2}]} {$y < [$core yMax]} {incr y $row_step} {
  set offset [expr {($lattice_row % 2) ? $pitch / 2 : 0}]
  for {set x [expr {[$core xMin] + $pitch / 4 + $offset}]} {$x < [$core xMax]} {incr x $pitch} {
    # seeds over a macro or its halo have no row under them
    set on_row 0
    foreach row $rows {
      lassign $row x0 y0 x1 y1
      if {$y >= $y0 && $y < $y1 && $x >= $x0 && $x < $x1} { set on_row 1; break }
    }
    if {$on_row} { new_cluster $x $y }
  }
  incr lattice_row
}
set seeded [llength $clusters]

# Distance from a point to a cluster: to the farthest of its cells' centres, taken over the
# box of those centres
proc cluster_box {cluster} {
  set xs {}
  set ys {}
  foreach inst [lindex $cluster 2] {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Row points every micron on every fourth row, each with its distance to the nearest cluster
proc box_distance {x y box} {
  lassign $box bx0 by0 bx1 by1
  return [expr {max(abs($x - $bx0), abs($x - $bx1)) + max(abs($y - $by0), abs($y - $by1))}]
}

set points {}
foreach row $rows {
  lassign $row x0 y0 x1 y1
  if {(($y0 / 270) % 4) != 0} continue
  set y [expr {($y0 + $y1) / 2}]
  for {set x $x0} {$x <= $x1} {incr x $dbu} { lappend points [list $x $y 1e18] }
}
proc update_points {box} {
  global points
  set points [lmap point $points {
    lassign $point x y nearest
    list $x $y [expr {min($nearest, [box_distance $x $y $box])}]
  }]
}
foreach cluster $clusters { update_points [cluster_box $cluster] }

set limit [expr {int(($plan_spare_reach - 1.0) * $dbu)}]
for {set round 0} {$round < 60} {incr round} {
  set far [lindex [lsort -real -decreasing -index 2 $points] 0]
  if {[lindex $far 2] <= $limit} break
  set index [new_cluster [lindex $far 0] [lindex $far 1]]
  update_points [cluster_box [lindex $clusters $index]]
}

# fb_clk and pclk get their clusters beside their own logic, whatever the count said
foreach clock [dict keys $flops_by_clock] {
  if {[llength [lsearch -all -index 1 $clusters $clock]]} continue
  set sum_x 0
  set sum_y 0
  set locations [dict get $flops_by_clock $clock]
  foreach location $locations { lassign $location fx fy; incr sum_x $fx; incr sum_y $fy }
  new_cluster [expr {$sum_x / [llength $locations]}] [expr {$sum_y / [llength $locations]}] $clock
}

# SUPPLIES AND DONT_TOUCH
# global_connect skips dont_touch cells (ODB-0383), and the floorplan's grid was connected
# while the revision cells were already dont_touch, so both kinds are connected here first.
set revision_insts [lmap name [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] $plan_revision_cells] {
  $block findInst $name
}]
foreach inst $revision_insts { $inst setDoNotTouch 0 }
global_connect
foreach inst $revision_insts { $inst setDoNotTouch 1 }
foreach cluster $clusters {
  foreach inst [lindex $cluster 2] {
    if {![string match *_flop* [$inst getName]]} { $inst setDoNotTouch 1 }
  }
  [$block findNet [format "spare_%02d_tie" [lindex $cluster 0]]] setDoNotTouch 1
}

set area 0.0
set cells 0
set by_clock [dict create]
foreach cluster $clusters {
  foreach inst [lindex $cluster 2] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
  }
  dict incr by_clock [lindex $cluster 1]
}
utl::info FLW 955 [format "spares: %d clusters (%d on the lattice), %d cells, %.1f um2, flops by clock %s" \
  [llength $clusters] $seeded $cells $area $by_clock]
