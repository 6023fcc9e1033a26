# Holds the placed design and the flow's settings to the floorplan and scan plan.
# Inputs, each with a default: FLOW_PLAN (flow/plan.tcl), FLOW_CONFIG (flow/config.mk),
# FLOORPLAN_DB (2_floorplan.odb) and PLACED_DB (3_place.odb).
set results build/flow/results/asap7/fedaia_dpd/base
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set plan_file [setting FLOW_PLAN flow/plan.tcl]
set config_file [setting FLOW_CONFIG flow/config.mk]
set floorplan_file [setting FLOORPLAN_DB $results/2_floorplan.odb]
set placed_file [setting PLACED_DB $results/3_place.odb]

# A miss whose key stands in signoff/pending is reported as open and does not fail the check.
source scripts/pending_keys.tcl

set failures 0
proc fail {message {key floorplan}} {
  if {$key ne "floorplan" && $key in $::pending_keys} {
    puts "check_floorplan: OPEN $message (signoff/pending: $key)"
    return
  }
  incr ::failures
  puts "check_floorplan: FAIL $message"
}
proc pass {message} { puts "check_floorplan: ok   $message" }

foreach file [list $plan_file $config_file $floorplan_file $placed_file] {
  if {![file exists $file]} {
    puts "check_floorplan: FAIL $file is missing"
    exit 1
  }
}
source $plan_file

set config [dict create]
set stream [open $config_file]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set config $name $value }
}
close $stream

# UTILIZATION AT FLOORPLAN
# Cells, taps and macros over the core, as in sign-off.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
lassign $plan_utilization_range low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization at floorplan %.1f%%, outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
} else {
  pass [format "utilization at floorplan %.1f%%" [expr {100 * $utilization}]]
}

# PLACED DESIGN
read_db $placed_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die [$block getDieArea]
set tolerance 0.005

# OUTLINE
# The die of the plan, exactly, and the core inside it by the plan's margin.
lassign $plan_die plan_width plan_height
set outline [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set expected [list 0.0 0.0 $plan_width $plan_height]
set margin $plan_core_margin
set core_box [list $core_x0 $core_y0 $core_x1 $core_y1]
set core_expected [list $margin $margin [expr {$plan_width - $margin}] [expr {$plan_height - $margin}]]
set outline_ok 1
foreach value [concat $outline $core_box] want [concat $expected $core_expected] {
  if {abs($value - $want) > $tolerance} { set outline_ok 0 }
}
if {$outline_ok} {
  pass [format "outline: die %.2f x %.2f um, core %.2f x %.2f um" $plan_width $plan_height \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
} else {
  fail [format "outline: die (%s) and core (%s), planned die (%s) and core (%s)" \
    [join [lmap v $outline {format %.3f $v}]] [join [lmap v $core_box {format %.3f $v}]] \
    [join [lmap v $expected {format %.3f $v}]] [join [lmap v $core_expected {format %.3f $v}]]]
}

# MACROS
proc macro_box {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    fail "$pattern matches [llength $found] macros"
    return {}
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  return [list $inst [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Pins are on the west edge of the master, so R0 faces west and MY east.
proc pin_side {orientation} {
  return [dict get {R0 west MY east MX west R180 east} $orientation]
}

set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {$macro_count != [llength $plan_macros] / 3} {
  fail "$macro_count macros placed, [expr {[llength $plan_macros] / 3}] planned"
}
foreach {pattern orientation region} $plan_macros {
  set found [macro_box $pattern]
  if {$found eq ""} continue
  lassign $found inst x0 y0 x1 y1
  set placed [$inst getOrient]
  if {$placed ne $orientation} { fail "$pattern is $placed, planned $orientation" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$pattern is not fixed" }
  switch $region {
    west_third { set inside [expr {$x1 <= $core_x0 + ($core_x1 - $core_x0) / 3.0 + $tolerance}] }
    north_edge { set inside [expr {abs($y1 - $core_y1) <= $tolerance}] }
    south_edge { set inside [expr {abs($y0 - $core_y0) <= $tolerance}] }
    default    { set inside 0 }
  }
  if {!$inside} { fail "$pattern is not in its region ($region)" }
  if {$x0 < $core_x0 - $tolerance || $y0 < $core_y0 - $tolerance || $x1 > $core_x1 + $tolerance || $y1 > $core_y1 + $tolerance} {
    fail "$pattern lies outside the core"
  }
}

foreach {west east} $plan_facing {
  set a [macro_box $west]
  set b [macro_box $east]
  if {$a eq "" || $b eq ""} continue
  if {[pin_side [[lindex $a 0] getOrient]] ne "east" || [pin_side [[lindex $b 0] getOrient]] ne "west"} {
    fail "$west and $east do not face each other"
  }
  set channel [expr {[lindex $b 1] - [lindex $a 3]}]
  if {$channel < $plan_min_channel} { fail [format "%s to %s channel %.2f um" $west $east $channel] }
  if {min([lindex $a 4], [lindex $b 4]) <= max([lindex $a 2], [lindex $b 2])} { fail "$west and $east do not stand side by side" }
}
foreach {west east} $plan_channels {
  set a [macro_box $west]
  set b [macro_box $east]
  if {$a eq "" || $b eq ""} continue
  set channel [expr {[lindex $b 1] - [lindex $a 3]}]
  if {$channel < $plan_min_channel} { fail [format "%s to %s channel %.2f um" $west $east $channel] }
}
if {$failures == 0} { pass "macros: orientation, region and channels" }

# KEEP-OUTS
# Rows beside macros are at least the minimum channel long unless a hard blockage covers them.
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend blocked [[$blockage getBBox] getBox] }
}
set before $failures
foreach row [$block getRows] {
  set box [$row getBBox]
  set length [um [$box dx]]
  if {$length >= $plan_min_channel - $tolerance} continue
  set covered 0
  foreach cover $blocked {
    if {[$cover xMin] <= [$box xMin] && [$cover xMax] >= [$box xMax] && [$cover yMin] <= [$box yMin] && [$cover yMax] >= [$box yMax]} { set covered 1 }
  }
  if {!$covered} { fail [format "row %s is %.2f um long at (%.2f, %.2f)" [$row getName] $length [um [$box xMin]] [um [$box yMin]]] }
}
if {$failures == $before} { pass "rows beside macros" }

# PINS
# The stream edges exactly as in their order files, to 1 nm, with no other pin on those edges.
# The other groups on the planned edge and layer, inside the planned span, in the planned order.
set before $failures
set die_width [um [$die dx]]
set die_height [um [$die dy]]
proc placed_edge {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
proc pin_layer {port} {
  set layer ""
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] { set layer [[$shape getTechLayer] getName] }
  }
  return $layer
}

set planned [dict create]
set ordered [dict create]
foreach {edge file} $plan_pin_files {
  foreach {name layer offset} [plan_pin_order $file] {
    dict set planned $name 1
    dict set ordered $edge $name 1
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { fail "pin $name does not exist"; continue }
    set box [$port getBBox]
    set placed [placed_edge $box]
    if {$placed ne $edge} { fail "pin $name is on the $placed edge, $file puts it on the $edge edge"; continue }
    if {[pin_layer $port] ne $layer} { fail "pin $name is on [pin_layer $port], $file has $layer" }
    if {abs([$box yCenter] - round($offset * $dbu)) > $dbu / 1000} {
      fail [format "pin %s is at %.3f um, %s has %.3f um" $name [um [$box yCenter]] $file $offset]
    }
  }
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set placed [placed_edge [$port getBBox]]
  if {[dict exists $plan_pin_files $placed] && ![dict exists $ordered $placed [$port getName]]} {
    fail "pin [$port getName] is on the $placed edge but not in [dict get $plan_pin_files $placed]"
  }
}

foreach {edge layer span pins} $plan_pins {
  lassign $span low high
  set length [expr {$edge in {west east} ? $die_height : $die_width}]
  set previous -1.0
  foreach name $pins {
    dict set planned $name 1
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { fail "pin $name does not exist"; continue }
    set box [$port getBBox]
    set pin_layer [pin_layer $port]
    switch $edge {
      west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [um [$box yCenter]] }
      east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [um [$box yCenter]] }
      south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [um [$box xCenter]] }
      north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [um [$box xCenter]] }
    }
    if {!$on_edge} { fail "pin $name is not on the $edge edge" }
    if {$pin_layer ne $layer} { fail "pin $name is on $pin_layer, planned $layer" }
    if {$along < $low * $length - 1.0 || $along > $high * $length + 1.0} { fail "pin $name lies outside its span of the $edge edge" }
    if {$along <= $previous} { fail "pin $name is out of order on the $edge edge" }
    set previous $along
  }
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  if {![dict exists $planned [$port getName]]} { fail "pin [$port getName] is not in the plan" }
}
if {$failures == $before} {
  pass "pins: [join [dict values $plan_pin_files] { and }] to 1 nm, other edges, layers and order"
}

# LAYERS
# Signals from the configuration, supply straps only on the planned layers (rails on M1 and
# M2, and the short landing pads of via stacks, aside), supply pins on the top strap layer.
set before $failures
lassign $plan_signal_layers bottom top
foreach {name planned_layer} [list MIN_ROUTING_LAYER $bottom MAX_ROUTING_LAYER $top] {
  if {![dict exists $config $name] || [dict get $config $name] ne $planned_layer} {
    fail "$name is [expr {[dict exists $config $name] ? [dict get $config $name] : {unset}}], planned $planned_layer"
  }
}
set strap_counts [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      set length [um [expr {max([$shape getDX], [$shape getDY])}]]
      if {$layer in {M1 M2}} continue
      if {$layer in $plan_strap_layers} { dict incr strap_counts $layer; continue }
      if {$length > 2.0} { fail [format "supply strap on %s, %.1f um long, in %s" $layer $length [$net getName]] }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne [lindex $plan_strap_layers end]} {
          fail "supply pin of [$net getName] on [[$shape getTechLayer] getName]"
        }
      }
    }
  }
}
if {![dict size $strap_counts]} { fail "no supply straps on $plan_strap_layers" }
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level < [[[$block getTech] findLayer $bottom] getRoutingLevel] || $level > [[[$block getTech] findLayer $top] getRoutingLevel]} {
        fail "pin [$port getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
}
if {$failures == $before} { pass "layers: signals $bottom to $top, straps on $plan_strap_layers" }

# SCAN CHAINS
# Each chain is traced from its scan_in port to its scan_out port through the SI pins.
set before $failures
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach port [$net getBTerms] { return [$port getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# What a net reaches through repeaters: scan inputs of flops, and scan outputs
proc reached {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} { lappend found [list port [$port getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getMTerm] eq "NULL"} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set chained [dict create]
set chain 0
foreach {domain count} $plan_scan_chains {
  for {set part 0} {$part < $count} {incr part} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set length 0
    set clocks {}
    set ended 0
    while {$net ne "NULL" && !$ended} {
      set next [reached $net]
      if {[llength $next] != 1} {
        fail "scan chain $chain branches or breaks after $length flops"
        break
      }
      lassign [lindex $next 0] kind item
      if {$kind eq "port"} {
        if {$item eq "scan_out\[$chain\]"} { set ended 1 } else { fail "scan chain $chain ends on $item" }
        break
      }
      if {[dict exists $chained [$item getName]]} {
        fail "scan chain $chain loops at [$item getName]"
        break
      }
      incr length
      dict set chained [$item getName] $chain
      lappend clocks [clock_port [$item findITerm CLK]]
      foreach pattern $plan_scan_exclude {
        if {[string match $pattern [$item getName]]} { fail "scan chain $chain holds [$item getName]" }
      }
      set net [[$item findITerm QN] getNet]
    }
    if {!$ended} { fail "scan chain $chain does not reach scan_out\[$chain\]" }
    set clocks [lsort -unique $clocks]
    if {$length > $plan_scan_max_length} { fail "scan chain $chain holds $length flops" scan_chain_length }
    if {$clocks ne [list $domain]} { fail "scan chain $chain is clocked by {$clocks}, planned $domain" }
    puts [format "check_floorplan: scan chain %2d  %-6s %4d flops" $chain $domain $length]
    incr chain
  }
}
if {$chain != 16} { fail "$chain chains planned, the design has 16 scan ports" }
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} { incr unchained }
}
if {$unchained} { fail "$unchained scan flops are in no chain" }
if {$failures == $before} { pass "scan: $chain chains, [dict size $chained] flops" }

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
