# SCAN CHAINS
# The scan flops of each clock domain are cut into that domain's chains by location: the
# domain is split into vertical stripes of equal flop count, and each chain runs down the
# west half of its stripe and back up the east half, so that both its ends are near the
# scan ports on the north edge. Each port gets its own buffer.
source $::env(FLOW_PLAN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {5.0 * $dbu}]

proc clock_name {inst} {
  set clocks [lmap clock [get_property [get_pins "[$inst getName]/CLK"] clocks] { get_name $clock }]
  if {[llength $clocks] != 1} { utl::error FLW 940 "scan: [$inst getName] is clocked by {$clocks}" }
  return [lindex $clocks 0]
}

# The flops in snake order over bands of rows, from the top down or from the bottom up
proc snake {flops downward} {
  upvar band band
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int($y / $band)}]
    if {$downward} { set row [expr {-$row}] }
    lappend keyed [list $row [expr {($row % 2) ? -$x : $x}] $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc new_buffer {name location} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc new_net {name} { return [odb::dbNet_create [ord::get_db_block] $name] }

# A net that drives nothing goes, with its driver, back through buffers to the tie cell
proc remove_dead {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { return }
  }
  if {[llength [$net getBTerms]]} return
  odb::dbNet_destroy $net
  if {$driver eq ""} return
  set input [$driver findITerm A]
  set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  odb::dbInst_destroy $driver
  if {$upstream ne "NULL"} { remove_dead $upstream }
}

proc port_location {port} {
  set box [$port getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FLOPS BY DOMAIN
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  foreach pattern $plan_scan_exclude {
    if {[string match $pattern [$inst getName]]} { utl::error FLW 941 "scan: [$inst getName] should have kept its plain flop" }
  }
  dict lappend domains [clock_name $inst] $inst
}
foreach domain [dict keys $domains] {
  if {![dict exists $plan_scan_chains $domain]} { utl::error FLW 942 "scan: no chains planned for clock $domain" }
}

# CHAINS
set chain 0
foreach {domain count} $plan_scan_chains {
  if {![dict exists $domains $domain]} { utl::error FLW 943 "scan: no scan flops in clock $domain" }
  set flops [lsort -integer -index 0 [lmap flop [dict get $domains $domain] {
    list [lindex [$flop getLocation] 0] $flop
  }]]
  set flops [lmap item $flops { lindex $item 1 }]
  set total [llength $flops]
  if {$total > $count * $plan_scan_max_length} {
    utl::warn FLW 944 "scan: $total flops in $domain do not fit $count chains of $plan_scan_max_length; the chains run longer"
  }

  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set order [concat [snake [lrange $stripe 0 [expr {$half - 1}]] 1] [snake [lrange $stripe $half end] 0]]

    # scan_in, through its buffer, to the head
    set port [$block findBTerm "scan_in\[$chain\]"]
    set input [$port getNet]
    if {$input eq "NULL"} {
      set input [new_net "scan_in\[$chain\]"]
      $port connect $input
    }
    set buffer [new_buffer "scan_in_buffer_$chain" [port_location $port]]
    [$buffer findITerm A] connect $input
    set previous [new_net "scan_in_$chain"]
    [$buffer findITerm Y] connect $previous

    foreach flop $order {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # tail, through its buffer, to scan_out; whatever tied the port low goes
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    set output [new_net "scan_out_$chain"]
    $port connect $output
    if {$tied ne "NULL"} { remove_dead $tied }
    set buffer [new_buffer "scan_out_buffer_$chain" [port_location $port]]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output

    utl::info FLW 945 "scan: chain $chain in $domain, [llength $order] flops"
    incr chain
  }
}
if {$chain != 16} { utl::error FLW 946 "scan: $chain chains stitched, the ports have 16" }
