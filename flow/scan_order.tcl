# SCAN CHAINS IN CLOCK-LEAF ORDER
# Placement stitched the chains by location, before any clock leaf existed. Once the tree is
# built, each domain is cut again into its chains by whole leaves, and each chain visits its
# leaves from the latest arrival to the earliest, so that no scan link runs into a leaf that
# clocks later than the one it leaves. Inside a leaf the flops follow the nearest neighbour.
# Arrivals are those of the leaf delay step (gated leaves gated_offset later), grouped in
# steps of scan_order_step, so that leaves that clock within a step of each other are
# visited by location. Hold repair then buffers only what is left.
source $::env(FLOW_PLAN)

set scan_order_step 2.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_inst_domain {inst} {
  set clocks [lmap clock [get_property [get_pins "[$inst getName]/CLK"] clocks] { get_name $clock }]
  if {[llength $clocks] != 1} { utl::error FLW 950 "scan order: [$inst getName] is clocked by {$clocks}" }
  return [lindex $clocks 0]
}

proc scan_inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops of one leaf, nearest neighbour first, starting next to a point
proc scan_leaf_path {flops x y} {
  set left $flops
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $left {
      lassign [scan_inst_center $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $left $best]
    lappend order $flop
    set left [lreplace $left $best $best]
    lassign [scan_inst_center $flop] x y
  }
  return $order
}

# A buffer or inverter that now drives nothing goes, and so on back up its input
proc scan_remove_dead {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set driver [$iterm getInst]
  }
  if {$driver ne "" && ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} return
  odb::dbNet_destroy $net
  if {$driver eq ""} return
  set upstream [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  if {$upstream ne "NULL"} { scan_remove_dead $upstream }
}

# FLOPS BY DOMAIN AND LEAF
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  dict lappend domains [scan_inst_domain $inst] [list [$leaf getName] $inst]
}

# OLD LINKS
# Every scan input and every chain's tail comes off its net; what that leaves driving
# nothing is removed once the new chains stand.
set loose {}
dict for {domain members} $domains {
  foreach member $members {
    set scan_input [[lindex $member 1] findITerm SI]
    set net [$scan_input getNet]
    if {$net ne "NULL"} { lappend loose [$net getName] }
    $scan_input disconnect
  }
}
for {set chain 0} {$chain < 16} {incr chain} {
  set tail [[$block findInst "scan_out_buffer_$chain"] findITerm A]
  set net [$tail getNet]
  if {$net ne "NULL"} { lappend loose [$net getName] }
  $tail disconnect
}

# CHAINS
set chain 0
set links 0
set leaf_changes 0
set later_links 0
set wire 0
foreach {domain count} $plan_scan_chains {
  # Leaves with their flops, arrival and centre
  set leaves [dict create]
  foreach member [dict get $domains $domain] {
    lassign $member name inst
    dict lappend leaves $name $inst
  }
  set keyed {}
  set total 0
  dict for {name flops} $leaves {
    set pin [get_pins "[[lindex $flops 0] getName]/CLK"]
    set arrival [get_property $pin arrival_max_rise]
    if {[behind_clock_gate [get_nets -of_objects $pin]]} { set arrival [expr {$arrival + $gated_offset}] }
    set xs [lmap flop $flops { lindex [scan_inst_center $flop] 0 }]
    set ys [lmap flop $flops { lindex [scan_inst_center $flop] 1 }]
    set x [expr {[tcl::mathfunc::round [expr {[::tcl::mathop::+ {*}$xs] / double([llength $xs])}]]}]
    set y [expr {[tcl::mathfunc::round [expr {[::tcl::mathop::+ {*}$ys] / double([llength $ys])}]]}]
    lappend keyed [list $x $y $arrival $name $flops]
    incr total [llength $flops]
  }

  # Whole leaves into stripes of equal flop count, west to east
  set keyed [lsort -integer -index 0 $keyed]
  set parts {}
  set part {}
  set filled 0
  set cut 1
  foreach leaf $keyed {
    set size [llength [lindex $leaf 4]]
    set target [expr {double($cut) * $total / $count}]
    if {$cut < $count && [llength $part] && $filled + $size / 2.0 > $target} {
      lappend parts $part
      set part {}
      incr cut
    }
    lappend part $leaf
    incr filled $size
  }
  lappend parts $part
  if {[llength $parts] != $count} { utl::error FLW 951 "scan order: $domain cut into [llength $parts] chains, planned $count" }

  foreach part $parts {
    # Latest arrival first; inside a step, by location in alternate directions
    set stepped {}
    foreach leaf $part {
      lappend stepped [list [expr {int(floor([lindex $leaf 2] / $scan_order_step))}] {*}$leaf]
    }
    set ordered {}
    set direction 1
    foreach step [lsort -integer -decreasing -unique [lmap leaf $stepped { lindex $leaf 0 }]] {
      set group [lmap leaf $stepped { if {[lindex $leaf 0] != $step} continue; set leaf }]
      set group [lsort -integer -index 2 [lsort -integer -index 1 $group]]
      if {$direction < 0} { set group [lreverse $group] }
      lappend ordered {*}$group
      set direction [expr {-$direction}]
    }

    # scan_in buffer, then each leaf's flops
    set head [$block findInst "scan_in_buffer_$chain"]
    set previous [[$head findITerm Y] getNet]
    lassign [scan_inst_center $head] x y
    set flops 0
    set last_arrival ""
    foreach leaf $ordered {
      lassign $leaf step lx ly arrival name members
      if {$last_arrival ne ""} {
        incr leaf_changes
        if {$arrival > $last_arrival + $scan_order_step} { incr later_links }
      }
      foreach flop [scan_leaf_path $members $x $y] {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        lassign [scan_inst_center $flop] fx fy
        set wire [expr {$wire + abs($fx - $x) + abs($fy - $y)}]
        set x $fx
        set y $fy
        incr flops
        incr links
      }
      set last_arrival $arrival
    }
    set tail [$block findInst "scan_out_buffer_$chain"]
    [$tail findITerm A] connect $previous
    lassign [scan_inst_center $tail] tx ty
    set wire [expr {$wire + abs($tx - $x) + abs($ty - $y)}]
    if {$flops > $plan_scan_max_length} { utl::error FLW 952 "scan order: chain $chain holds $flops flops" }
    utl::info FLW 945 "scan: chain $chain in $domain, $flops flops"
    incr chain
  }
}
if {$chain != 16} { utl::error FLW 953 "scan order: $chain chains, the ports have 16" }

set removed [llength [$block getInsts]]
foreach name [lsort -unique $loose] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { scan_remove_dead $net }
}
set removed [expr {$removed - [llength [$block getInsts]]}]
utl::info FLW 954 [format "scan order: %d links, %d leaf changes, %d into a leaf more than %.0f ps later, chain wire %.1f mm, %d buffers removed" \
  $links $leaf_changes $later_links $scan_order_step [expr {$wire / double($dbu) / 1000.0}] $removed]
