proc setting {name {default ""}} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc fail {message} {
  puts "tree_levels: FAIL $message"
  exit 1
}

set database_file [setting TREE_DB]
set spef_file [setting TREE_SPEF]
set output [setting TREE_OUT]
foreach {name file} [list TREE_DB $database_file TREE_SPEF $spef_file] {
  if {$file eq ""} { fail "$name is not set" }
  if {![file isfile $file]} { fail "$file is missing" }
}
if {$output eq ""} { fail "TREE_OUT is not set" }
if {![file exists constraints/func.sdc]} { fail "run from the repository: constraints/func.sdc is missing" }
file mkdir $output
set started [clock seconds]

# LIBRARIES
# Sign-off reads copies of the flop libraries without the when conditions of the clock gates'
# arcs. A copy in TREE_LIBERTY replaces the kit's file of the same name, so that the gates
# time as in sign-off.
set kit [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]/lib/NLDM
set copies [setting TREE_LIBERTY]
suppress_message STA 1212
foreach library [lsort [glob $kit/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_SS_*.lib*]] {
  set copy $copies/[string map {.gz {}} [file tail $library]]
  if {$copies ne "" && [file isfile $copy]} { set library $copy }
  read_liberty $library
}
foreach macro {fakeram7_128x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty $kit/$macro.lib
}

# DATABASE AND PARASITICS
read_db $database_file
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /

# CONSTRAINTS
foreach {name value} {SIGNOFF_CORNER SS SIGNOFF_ROLE slow SIGNOFF_MODE func} {
  set ::env($name) $value
}
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
set loaded [expr {[clock seconds] - $started}]

set report [open $output/tree_levels.txt w]
proc say {args} {
  set text [expr {[llength $args] == 1 ? [lindex $args 0] : [format {*}$args]}]
  puts $text
  puts $::report $text
}

# Count, mean and spread
proc stats {values} {
  if {![llength $values]} { return {0 0.0 0.0 0.0 0.0} }
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  set square 0.0
  foreach value $values { set square [expr {$square + ($value - $mean) ** 2}] }
  return [list $count $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {sqrt($square / $count)}]]
}

proc mean {values} {
  return [lindex [stats $values] 1]
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc cell {name key} {
  return [dict get $::cells $name $key]
}

# One decoder serves every net, because one deleted by hand was freed again at exit.
set decoder [odb::dbWireDecoder]

# Routed length by layer
proc routed_length {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $lengths }
  set decoder $::decoder
  $decoder begin $wire
  set previous ""
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code == $odb::dbWireDecoder_PATH || $code == $odb::dbWireDecoder_VWIRE} {
      set previous ""
    } elseif {$code == $odb::dbWireDecoder_JUNCTION || $code == $odb::dbWireDecoder_SHORT} {
      set previous [lrange [$decoder getPoint] 0 1]
    } elseif {$code == $odb::dbWireDecoder_POINT || $code == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        lassign $previous x y
        dict incr lengths [[$decoder getLayer] getName] [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      }
      set previous $point
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [dict map {layer length} $lengths { expr {double($length) / $dbu} }]
}

proc total {lengths} {
  return [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
}

# TREE OF CLK
# Levels count the cells from the port, so a register's depth is the level of its driver.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm clk]
set port_net [$port getNet]
set port_box [$port getBBox]
set port_x [expr {[$port_box xCenter] / double($dbu)}]
set port_y [expr {[$port_box yCenter] / double($dbu)}]

# Walk from the port
set order {}
set cells [dict create]
set registers {}
set srams {}
set others {}
set dummies {}
set queue [list [list $port_net "" 0 ""]]
for {set i 0} {$i < [llength $queue]} {incr i} {
  lassign [lindex $queue $i] net parent level gate
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set terminal [[$iterm getMTerm] getName]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      lappend srams [list $name $parent [sta::find_pin [$iterm getName]]]
      continue
    }
    if {[regexp {^(DFF|SDF)} $master] && $terminal eq "CLK"} {
      lappend registers [list $name $parent [sta::find_pin [$iterm getName]]]
      continue
    }
    if {[string match ICG* $master] && $terminal eq "CLK"} {
      set out [$inst findITerm GCLK]
      set below $name
    } elseif {[regexp {^(BUF|HB|CLKBUF|INV|CKINV)} $master]} {
      set out [$inst findITerm Y]
      set below $gate
    } else {
      lappend others "$name/$terminal ($master)"
      continue
    }
    if {[$out getNet] eq "NULL"} {
      lappend dummies [list $name $master $parent]
      continue
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      lappend others "$name/$terminal ($master, an inverter in the tree, not followed)"
      continue
    }
    lassign [$inst getLocation] x y
    dict set cells $name [dict create master $master level [expr {$level + 1}] parent $parent gate $gate \
      in [sta::find_pin [$iterm getName]] out [sta::find_pin [$out getName]] net [$out getNet] \
      x [expr {double($x) / $dbu}] y [expr {double($y) / $dbu}] children {} direct 0 flops 0 sinks 0 gates 0]
    if {$parent ne ""} { dict set cells $parent children [concat [cell $parent children] [list $name]] }
    lappend order $name
    lappend queue [list [$out getNet] $name [expr {$level + 1}] $below]
  }
}
if {![llength $registers]} { fail "no register clock pin found below the port clk" }

# Registers the timer sees
set clocked 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { incr clocked }
}

# SUBTREES
# Counts below each cell
proc bump {name key {by 1}} {
  dict set ::cells $name $key [expr {[cell $name $key] + $by}]
}

foreach sink $registers {
  foreach key {direct flops sinks} { bump [lindex $sink 1] $key }
}
foreach sink $srams {
  bump [lindex $sink 1] sinks
}
foreach name [lreverse $order] {
  if {[string match ICG* [cell $name master]]} { bump $name gates }
  set parent [cell $name parent]
  if {$parent eq ""} continue
  foreach key {flops sinks gates} { bump $parent $key [cell $name $key] }
}
set sink_count [expr {[llength $registers] + [llength $srams]}]

# KINDS
# Balance buffers are the tree builder's own delay buffers, which match the clock gates'
# tree to the register tree. A leaf drives registers or the delay buffer in front of them.
foreach name $order {
  set master [cell $name master]
  set children [cell $name children]
  if {[string match ICG* $master]} {
    set kind gate
  } elseif {[string match clkbuf_delay_* $name]} {
    set kind delay
  } elseif {[string match clkbuf_sram_* $name]} {
    set kind sram
  } elseif {[string match delaybuf_* $name]} {
    set kind balance
  } elseif {[cell $name sinks] == $sink_count} {
    set kind trunk
  } elseif {[cell $name direct] > 0 || [llength [lsearch -all -inline $children clkbuf_delay_*]] > 0} {
    set kind leaf
  } elseif {[cell $name gate] ne ""} {
    set kind "gated tree"
  } elseif {[cell $name gates] > 0} {
    set kind "gate feed"
  } else {
    set kind "register tree"
  }
  dict set cells $name kind $kind
}
set kinds {trunk balance "gate feed" "register tree" gate "gated tree" leaf delay sram}

# TIMES
foreach name $order {
  dict set cells $name at_in [arrival [cell $name in]]
  dict set cells $name at_out [arrival [cell $name out]]
}
# Wire and cell delay
foreach name $order {
  set parent [cell $name parent]
  set from [expr {$parent eq "" ? 0.0 : [cell $parent at_out]}]
  dict set cells $name wire_delay [expr {[cell $name at_in] - $from}]
  dict set cells $name cell_delay [expr {[cell $name at_out] - [cell $name at_in]}]
}
# Clock pins
set sink_times [dict create]
set sink_wires [dict create]
foreach sink [concat $registers $srams] {
  lassign $sink name driver pin
  dict set sink_times $name [arrival $pin]
  dict set sink_wires $name [expr {[dict get $sink_times $name] - [cell $driver at_out]}]
}

# WIRES
set port_lengths [routed_length $port_net]
foreach name $order {
  dict set cells $name lengths [routed_length [cell $name net]]
}

# PATHS
proc path_of {name} {
  set path {}
  while {$name ne ""} {
    set path [linsert $path 0 $name]
    set name [cell $name parent]
  }
  return $path
}

# Placed distance from the port
proc path_distance {path} {
  set x $::port_x
  set y $::port_y
  set distance 0.0
  foreach name $path {
    set distance [expr {$distance + abs([cell $name x] - $x) + abs([cell $name y] - $y)}]
    set x [cell $name x]
    set y [cell $name y]
  }
  return $distance
}

# One row per register
set flop_rows {}
foreach sink $registers {
  lassign $sink name driver pin
  set path [path_of $driver]
  set delayed [string match clkbuf_delay_* $driver]
  set leaf [expr {$delayed ? [cell $driver parent] : $driver}]
  set parts [dict create]
  foreach kind $kinds { dict set parts $kind 0.0 }
  foreach step $path {
    dict set parts [cell $step kind] [expr {[dict get $parts [cell $step kind]] + [cell $step wire_delay] + [cell $step cell_delay]}]
  }
  dict set parts "flop wire" [dict get $sink_wires $name]
  lappend flop_rows [dict create name $name pin $pin driver $driver leaf $leaf delayed $delayed gate [cell $driver gate] \
    depth [cell $driver level] arrival [dict get $sink_times $name] parts $parts path $path spare [string match spare_* $name]]
}
# Registers by driver
set by_driver [dict create]
foreach row $flop_rows {
  dict lappend by_driver [dict get $row driver] $row
}
# Earliest and latest
set arrivals [lmap row $flop_rows { dict get $row arrival }]
lassign [stats $arrivals] count mean earliest latest
set latest_row [lindex $flop_rows [lsearch -exact -real $arrivals $latest]]
set earliest_row [lindex $flop_rows [lsearch -exact -real $arrivals $earliest]]

# SUMMARY
say "tree_levels: [file tail $database_file] with [file tail $spef_file], clk at SS, late rise arrivals in ps"
say "tree_levels: %d register clock pins (all_registers of clk: %d), %d SRAM clock pins, %d buffers and gates, loaded in %d s" \
  [llength $registers] $clocked [llength $srams] [llength $order] $loaded
set dummy_counts [dict create]
foreach dummy $dummies {
  dict incr dummy_counts [regsub {_ASAP7_75t_.*} [lindex $dummy 1] {}]
}
say "tree_levels: %d dummy loads (cells with open outputs) on the tree: %s" [llength $dummies] \
  [join [lmap {master number} $dummy_counts { set _ "$number $master" }] {, }]
if {[llength $others]} { say "tree_levels: other loads on the tree: [join $others {, }]" }
say "tree_levels: insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $earliest $latest $mean [expr {$latest - $earliest}]

# DEPTHS
say ""
say "DEPTHS"
say "Cells from the port to each register clock pin (buffers and gates)."
say [format "%5s %6s %8s %6s %8s %10s   %s" depth flops ungated gated delayed "not delayed" "arrival min / mean / max"]
set depths [lsort -integer -unique [lmap row $flop_rows { dict get $row depth }]]
foreach depth $depths {
  set rows [lmap row $flop_rows { if {[dict get $row depth] != $depth} continue; set row }]
  set gated [llength [lmap row $rows { if {[dict get $row gate] eq ""} continue; set row }]]
  set delayed [llength [lmap row $rows { if {![dict get $row delayed]} continue; set row }]]
  lassign [stats [lmap row $rows { dict get $row arrival }]] count average low high
  say "%5d %6d %8d %6d %8d %10d   %.1f / %.1f / %.1f" $depth $count [expr {$count - $gated}] $gated $delayed \
    [expr {$count - $delayed}] $low $average $high
}

# LEVELS
say ""
say "LEVELS"
say "Cells at each level from the port, their masters and kinds, the routed wire of the nets"
say "they drive, cell delay, wire delay from their outputs to each load, and mean arrival at"
say "their outputs. Level 0 is the port."
set port_loads [lmap name $order { if {[cell $name parent] ne ""} continue; cell $name wire_delay }]
lassign [stats $port_loads] count average low high
say "level 0: port clk, wire %.1f um, wire delay %.1f ps" [total $port_lengths] $average
set levels [lsort -integer -unique [lmap name $order { cell $name level }]]
foreach level $levels {
  set names [lmap name $order { if {[cell $name level] != $level} continue; set name }]
  set masters [dict create]
  set level_kinds [dict create]
  set wire 0.0
  set loads {}
  foreach name $names {
    dict incr masters [cell $name master]
    dict incr level_kinds [cell $name kind]
    set wire [expr {$wire + [total [cell $name lengths]]}]
    foreach child [cell $name children] { lappend loads [cell $child wire_delay] }
  }
  foreach sink [concat $registers $srams] {
    lassign $sink name driver
    if {[cell $driver level] == $level} { lappend loads [dict get $sink_wires $name] }
  }
  lassign [stats [lmap name $names { cell $name cell_delay }]] count cell_mean cell_low cell_high
  lassign [stats $loads] load_count wire_mean wire_low wire_high
  set out_mean [mean [lmap name $names { cell $name at_out }]]
  say "level %d: %d cells, wire %.1f um, cell %.1f (%.1f to %.1f) ps, wire %.1f (%.1f to %.1f) ps over %d loads, out at %.1f ps" \
    $level $count $wire $cell_mean $cell_low $cell_high $wire_mean $wire_low $wire_high $load_count $out_mean
  say "  masters: [join [lmap {master number} [lsort -stride 2 -index 1 -integer -decreasing $masters] { set _ "$number $master" }] {, }]"
  say "  kinds: [join [lmap {kind number} $level_kinds { set _ "$number $kind" }] {, }]"
  set dummy_masters [lmap dummy $dummies { if {[cell [lindex $dummy 2] level] != $level} continue; lindex $dummy 1 }]
  if {[llength $dummy_masters]} { say "  dummy loads on their nets: [llength $dummy_masters]" }
}

# KINDS
say ""
say "KINDS"
say "Cells, routed wire and delay by kind; delay is the wire into each cell and the cell itself."
say [format "%-14s %6s %10s %28s %28s" kind cells "wire um" "cell ps mean (min to max)" "wire in ps mean (min to max)"]
foreach kind $kinds {
  set names [lmap name $order { if {[cell $name kind] ne $kind} continue; set name }]
  if {![llength $names]} continue
  set wire [tcl::mathop::+ 0.0 {*}[lmap name $names { total [cell $name lengths] }]]
  lassign [stats [lmap name $names { cell $name cell_delay }]] count cell_mean cell_low cell_high
  lassign [stats [lmap name $names { cell $name wire_delay }]] count wire_mean wire_low wire_high
  say [format "%-14s %6d %10.1f %10.1f (%5.1f to %5.1f) %10.1f (%5.1f to %5.1f)" $kind $count $wire \
    $cell_mean $cell_low $cell_high $wire_mean $wire_low $wire_high]
}

# INSERTION BY KIND
say ""
say "INSERTION BY KIND"
say "Each register's arrival split by the kind of the stages on its path (wire into a cell and"
say "the cell), plus the last wire to the clock pin; mean over each group of registers."
set parts_order [concat $kinds {"flop wire"}]
set groups [list all $flop_rows \
  ungated [lmap row $flop_rows { if {[dict get $row gate] ne ""} continue; set row }] \
  gated [lmap row $flop_rows { if {[dict get $row gate] eq ""} continue; set row }] \
  "ungated, delayed" [lmap row $flop_rows { if {[dict get $row gate] ne "" || ![dict get $row delayed]} continue; set row }] \
  "ungated, not delayed" [lmap row $flop_rows { if {[dict get $row gate] ne "" || [dict get $row delayed]} continue; set row }] \
  "gated, delayed" [lmap row $flop_rows { if {[dict get $row gate] eq "" || ![dict get $row delayed]} continue; set row }] \
  "gated, not delayed" [lmap row $flop_rows { if {[dict get $row gate] eq "" || [dict get $row delayed]} continue; set row }] \
  earliest [list $earliest_row] latest [list $latest_row]]
say [format "%-22s %6s %7s %s %8s" group flops depth [join [lmap part $parts_order { format %9s [lindex $part 0] }] ""] arrival]
say [format "%-22s %6s %7s %s" "" "" "" [join [lmap part $parts_order { format %9s [lrange $part 1 end] }] ""]]
foreach {group rows} $groups {
  if {![llength $rows]} continue
  set line [format "%-22s %6d %7.2f" $group [llength $rows] [mean [lmap row $rows { dict get $row depth }]]]
  foreach part $parts_order {
    append line [format %9.1f [mean [lmap row $rows { dict get $row parts $part }]]]
  }
  append line [format %9.1f [mean [lmap row $rows { dict get $row arrival }]]]
  say $line
}
say "earliest: [dict get $earliest_row name], latest: [dict get $latest_row name]"

# INSERTION BY LEVEL
say ""
say "INSERTION BY LEVEL"
say "The stage at each level of the registers' paths (wire into the cell and the cell), its mean"
say "output arrival and its most common kind, over the registers whose path reaches that level."
foreach {group rows} [lrange $groups 2 5] {
  set stages [dict create]
  foreach row $rows {
    foreach step [dict get $row path] {
      dict lappend stages [cell $step level] $step
    }
  }
  say "$group, [llength $rows] registers:"
  foreach level [lsort -integer [dict keys $stages]] {
    set steps [dict get $stages $level]
    set kind_counts [dict create]
    foreach step $steps { dict incr kind_counts [cell $step kind] }
    set kind [lindex [lsort -stride 2 -index 1 -integer -decreasing $kind_counts] 0]
    say [format "    level %2d %6d registers  stage %5.1f ps (wire %4.1f, cell %5.1f)  out %6.1f ps  %s" $level [llength $steps] \
      [mean [lmap step $steps { expr {[cell $step wire_delay] + [cell $step cell_delay]} }]] \
      [mean [lmap step $steps { cell $step wire_delay }]] [mean [lmap step $steps { cell $step cell_delay }]] \
      [mean [lmap step $steps { cell $step at_out }]] $kind]
  }
  say [format "    last wire %.1f ps, arrival %.1f ps" [mean [lmap row $rows { dict get $row parts "flop wire" }]] \
    [mean [lmap row $rows { dict get $row arrival }]]]
}

# TRUNK
say ""
say "TRUNK"
say "The cells every sink shares and the levels below them down to level 6, with the wire of"
say "each net they drive."
say "port clk at (%.1f, %.1f), net %.1f um" $port_x $port_y [total $port_lengths]
foreach name $order {
  if {[cell $name level] > 6} break
  set lengths [cell $name lengths]
  set upper [expr {([dict exists $lengths M5] ? [dict get $lengths M5] : 0.0) + ([dict exists $lengths M6] ? [dict get $lengths M6] : 0.0)}]
  say "%-2d %-44s %-20s %-13s (%6.1f, %6.1f) fanout %3d, net %6.1f um (M5/M6 %6.1f), wire %5.1f, cell %5.1f, out %6.1f ps" \
    [cell $name level] $name [cell $name master] [cell $name kind] [cell $name x] [cell $name y] \
    [expr {[llength [cell $name children]] + [cell $name direct]}] [total $lengths] $upper \
    [cell $name wire_delay] [cell $name cell_delay] [cell $name at_out]
}

# LEAVES
# One row per leaf
set leaf_rows {}
foreach name $order {
  if {[cell $name direct] == 0} continue
  set times {}
  set spares 0
  foreach row [dict get $by_driver $name] {
    lappend times [dict get $row arrival]
    incr spares [dict get $row spare]
  }
  set delayed [string match clkbuf_delay_* $name]
  set leaf [expr {$delayed ? [cell $name parent] : $name}]
  lappend leaf_rows [dict create driver $name leaf $leaf delayed $delayed gate [cell $name gate] \
    early [tcl::mathfunc::min {*}$times] late [tcl::mathfunc::max {*}$times] flops [llength $times] \
    spares $spares net [total [cell $name lengths]] flop_names [lmap row [dict get $by_driver $name] { dict get $row name }]]
}
# Latest first
set leaf_rows [lsort -decreasing -command {apply {{a b} {
  expr {[dict get $a late] < [dict get $b late] ? -1 : [dict get $a late] > [dict get $b late]}
}}} $leaf_rows]
set plain [lmap row $leaf_rows { if {[dict get $row delayed]} continue; set row }]
set delayed_rows [lmap row $leaf_rows { if {![dict get $row delayed]} continue; set row }]
set tail [lmap row $plain { dict get $row leaf }]
say "%d leaves: %d delayed, %d not" [llength $leaf_rows] [llength $delayed_rows] [llength $plain]
lassign [stats [lmap row $delayed_rows { dict get $row late }]] count average low high
say "delayed leaves' latest register: %.1f to %.1f ps, mean %.1f" $low $high $average
lassign [stats [lmap row $plain { dict get $row late }]] count average low high
say "leaves not delayed, latest register: %.1f to %.1f ps, mean %.1f" $low $high $average

# Reference outputs by level
set reference [dict create]
foreach name $order {
  dict lappend reference [list [cell $name kind] [cell $name level]] [cell $name at_out]
}
set reference [dict map {key times} $reference { mean $times }]
proc ahead {name} {
  return [expr {[cell $name at_out] - [dict get $::reference [list [cell $name kind] [cell $name level]]]}]
}

# WITHOUT LEAF DELAYS
# Each delay buffer takes its leaf buffer's master, and its registers are read as if it stood
# in the leaf buffer's place. Its input slew is sharper than the leaf buffer's, so the figures
# may be a few ps early.
proc without_delays {} {
  set times [dict create]
  foreach row $::flop_rows {
    set driver [dict get $row driver]
    set time [arrival [dict get $row pin]]
    if {[dict get $row delayed]} {
      set time [expr {$time - [arrival [cell $driver in]] + [arrival [cell [cell $driver parent] in]]}]
    }
    dict set times [dict get $row name] $time
  }
  return $times
}

# Swap, returning the old masters
proc swap_masters {changes} {
  set old [dict create]
  dict for {name master} $changes {
    set inst [$::block findInst $name]
    dict set old $name [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  return $old
}

# Latest register per leaf
proc leaf_latest {times} {
  set latest [dict create]
  foreach row $::leaf_rows {
    dict set latest [dict get $row leaf] [tcl::mathfunc::max {*}[lmap flop [dict get $row flop_names] { dict get $times $flop }]]
  }
  return $latest
}

# Delay buffers as leaf buffers
set delay_names [lmap name $order { if {[cell $name kind] ne "delay"} continue; set name }]
set delay_masters [swap_masters [dict create {*}[join [lmap name $delay_names { list $name [cell [cell $name parent] master] }]]]]
set without [without_delays]
set latest_without [leaf_latest $without]

# FASTER TAIL
# The undelayed leaves set the bar. Their leaf buffers go to a larger low-threshold cell, and
# a parent of two or more of them to a low-threshold BUFx24, with the wires as routed.
set faster [dict create]
foreach leaf $tail {
  set size [regsub {_ASAP7_75t_.*} [cell $leaf master] {}]
  dict set faster $leaf [expr {$size eq "BUFx24" ? "BUFx24_ASAP7_75t_SL" : "BUFx16f_ASAP7_75t_SL"}]
}
# Shared parents
set parents [dict create]
foreach leaf $tail {
  dict incr parents [cell $leaf parent]
}
dict for {parent count} $parents {
  if {$count >= 2 && [cell $parent kind] in {"register tree" "gated tree"}} { dict set faster $parent BUFx24_ASAP7_75t_SL }
}
# Tail timed again
set tail_masters [swap_masters $faster]
set faster_without [without_delays]
set faster_latest [leaf_latest $faster_without]
# Masters restored
swap_masters $tail_masters
swap_masters $delay_masters
set restored [tcl::mathfunc::max {*}[lmap row $flop_rows { arrival [dict get $row pin] }]]
if {abs($restored - $latest) > 0.01} { fail [format "masters not restored: latest %.2f ps against %.2f" $restored $latest] }

say ""
say "LEAF DELAYS"
say "What each delay buffer adds: the wire from its leaf buffer and its own delay."
# Added delay by master
set added [dict create]
foreach name $delay_names {
  dict lappend added [cell $name master] [expr {[cell $name at_out] - [cell [cell $name parent] at_out]}]
  dict lappend added all [expr {[cell $name at_out] - [cell [cell $name parent] at_out]}]
}
say [format "%-22s %6s %26s %6s" master buffers "added ps mean (min to max)" sd]
foreach master [concat [lsort [lsearch -all -inline -not [dict keys $added] all]] all] {
  lassign [stats [dict get $added $master]] count average low high deviation
  say [format "%-22s %6d %10.1f (%5.1f to %5.1f) %6.1f" $master $count $average $low $high $deviation]
}
lassign [stats [lmap name $delay_names { cell $name cell_delay }]] count average low high
say "delay buffers' own cell delay %.1f ps mean (%.1f to %.1f), wire into them %.1f ps mean, their output nets %.1f um" \
  $average $low $high [mean [lmap name $delay_names { cell $name wire_delay }]] \
  [tcl::mathop::+ 0.0 {*}[lmap name $delay_names { total [cell $name lengths] }]]
lassign [stats [lmap name $delay_names { cell [cell $name parent] cell_delay }]] count average low high
say "their leaf buffers, driving one pin: cell %.1f ps mean (%.1f to %.1f)" $average $low $high
lassign [stats [lmap name $tail { cell $name cell_delay }]] count average low high
say "leaf buffers of the leaves not delayed: cell %.1f ps mean (%.1f to %.1f) over %d" $average $low $high $count
set delayed_flops [lmap row $flop_rows { if {![dict get $row delayed]} continue; set row }]
set behind [mean [lmap row $delayed_flops { dict get $row arrival }]]
set before [mean [lmap row $delayed_flops { dict get $without [dict get $row name] }]]
say "registers behind delay buffers: %d, mean arrival %.1f ps, %.1f ps without the buffers, so they add %.1f ps" \
  [llength $delayed_flops] $behind $before [expr {$behind - $before}]
lassign [stats [dict values $without]] count average low high
say "insertion without the delay buffers: %.1f to %.1f ps, mean %.1f, skew %.1f (with them %.1f to %.1f, mean %.1f, skew %.1f)" \
  $low $high $average [expr {$high - $low}] $earliest $latest $mean [expr {$latest - $earliest}]
# Shares of leaves
set sorted [lsort -real [dict values $latest_without]]
set quantiles {}
foreach share {0.0 0.1 0.25 0.5 0.75 0.9 0.95 0.98 1.0} {
  lappend quantiles [format "%.0f%% %.1f" [expr {100 * $share}] [lindex $sorted [expr {int(round($share * ([llength $sorted] - 1)))}]]]
}
say "leaves' latest register without the delay buffers, by share of leaves: [join $quantiles {, }]"

# LEAVES NOT DELAYED
say ""
say "LEAVES NOT DELAYED"
say "Each leaf that the tree stage left without a delay buffer, latest first: branch, depth,"
say "registers (spare flops among them), placed distance from the port along the path, the"
say "leaf net's wire, the parent's delay and how far its output stands after the mean output"
say "of its kind and level, then the wire into the leaf buffer, its delay and its lead."
foreach row $plain {
  set name [dict get $row driver]
  set parent [cell $name parent]
  set branch [expr {[cell $name gate] eq "" ? "register tree" : "behind [cell $name gate]"}]
  say "%-34s %-20s %s, depth %d, %2d registers (%d spare), %.1f to %.1f ps, path %.0f um, leaf net %.1f um" \
    [string range $name 0 33] [cell $name master] $branch [cell $name level] [dict get $row flops] [dict get $row spares] \
    [dict get $row early] [dict get $row late] [path_distance [path_of $name]] [dict get $row net]
  say "    parent %s (%s, fanout %d, net %.1f um): cell %.1f ps, out %.1f (%+.1f); leaf: wire %.1f, cell %.1f, out %.1f (%+.1f)" \
    $parent [cell $parent master] [expr {[llength [cell $parent children]] + [cell $parent direct]}] [total [cell $parent lengths]] \
    [cell $parent cell_delay] [cell $parent at_out] [ahead $parent] [cell $name wire_delay] [cell $name cell_delay] \
    [cell $name at_out] [ahead $name]
}
# Distance of all leaves
set register_leaves [lsort -unique [lmap row $leaf_rows { if {[dict get $row gate] ne ""} continue; dict get $row leaf }]]
lassign [stats [lmap name $register_leaves { path_distance [path_of $name] }]] count average low high
say "placed path from the port over all %d register leaves: %.0f um mean (%.0f to %.0f)" $count $average $low $high
# Paths of the latest
foreach {label test} {register "" gated x} {
  set first [lsearch -inline -exact -index 0 [lmap row $plain { list [expr {[cell [dict get $row driver] gate] eq "" ? "" : "x"}] [dict get $row driver] }] $test]
  if {$first eq ""} continue
  say "path of the latest $label leaf not delayed, [lindex $first 1] (wire + cell = out, lead on its kind and level):"
  foreach step [path_of [lindex $first 1]] {
    say [format "    %2d %-46s %-20s %-13s +%4.1f +%4.1f = %5.1f (%+.1f)" [cell $step level] [string range $step 0 45] \
      [cell $step master] [cell $step kind] [cell $step wire_delay] [cell $step cell_delay] [cell $step at_out] [ahead $step]]
  }
}

# REGISTER TREE ABOVE THE LEAVES
say ""
say "REGISTER TREE ABOVE THE LEAVES"
say "The buffers that drive the leaves of the register tree, latest output first: fanout, net,"
say "delay, output and its lead on the level's mean, leaves not delayed and spare flops below."
set feeders [lsort -unique [lmap row $leaf_rows { if {[dict get $row gate] ne ""} continue; cell [dict get $row leaf] parent }]]
set feeders [lsort -decreasing -command {apply {{a b} {
  expr {[cell $a at_out] < [cell $b at_out] ? -1 : [cell $a at_out] > [cell $b at_out]}
}}} $feeders]
say [format "%-26s %-20s %6s %8s %7s %7s %7s %8s %7s" buffer master fanout "net um" "cell" out lead "tail" spares]
foreach name $feeders {
  set below [lmap row $leaf_rows { if {[cell [dict get $row leaf] parent] ne $name} continue; set row }]
  set tail_count [llength [lmap row $below { if {[dict get $row delayed]} continue; set row }]]
  set spare_count [tcl::mathop::+ 0 {*}[lmap row $below { dict get $row spares }]]
  if {$tail_count == 0 && [lsearch -exact $feeders $name] >= 6} continue
  say [format "%-26s %-20s %6d %8.1f %7.1f %7.1f %+7.1f %8d %7d" $name [cell $name master] \
    [expr {[llength [cell $name children]] + [cell $name direct]}] [total [cell $name lengths]] \
    [cell $name cell_delay] [cell $name at_out] [ahead $name] $tail_count $spare_count]
}
lassign [stats [lmap name $feeders { cell $name cell_delay }]] count average low high
say "all %d: cell %.1f ps mean (%.1f to %.1f), net %.1f um mean" $count $average $low $high \
  [mean [lmap name $feeders { total [cell $name lengths] }]]

# SPARE FLOPS
say ""
say "SPARE FLOPS"
say "Leaves of the register tree with and without spare flops: leaf net, leaf buffer delay, and"
say "the latest register without the delay buffers."
set spare_total [llength [lmap row $flop_rows { if {![dict get $row spare]} continue; set row }]]
say "%d spare flops on clk, in %d leaves" $spare_total [llength [lmap row $leaf_rows { if {[dict get $row spares] == 0} continue; set row }]]
foreach {label low high} {"no spare flop" 0 0 "some spare flops" 1 19 "only spare flops" 20 20} {
  set rows [lmap row $leaf_rows {
    set share [expr {[dict get $row spares] == 0 ? 0 : ([dict get $row spares] == [dict get $row flops] ? 20 : 1)}]
    if {[dict get $row gate] ne "" || $share < $low || $share > $high} continue
    set row
  }]
  if {![llength $rows]} continue
  lassign [stats [lmap row $rows { dict get $latest_without [dict get $row leaf] }]] count average lowest highest
  say [format "%-18s %4d leaves, %5.1f registers, net %5.1f um, leaf buffer %5.1f ps, latest without delays %.1f ps mean, %.1f max, %d not delayed" \
    $label $count [mean [lmap row $rows { dict get $row flops }]] [mean [lmap row $rows { dict get $row net }]] \
    [mean [lmap row $rows { cell [dict get $row leaf] cell_delay }]] $average $highest \
    [llength [lmap row $rows { if {[dict get $row delayed]} continue; set row }]]]
}

# GATED BRANCHES
say ""
say "GATED BRANCHES"
say "Each clock gate of clk: level, arrival at its clock pin, wire into it, its delay, and the"
say "registers behind it with their depth and arrival, against the register tree."
say [format "%-56s %5s %7s %6s %6s %6s %6s %7s %s" gate level "at CLK" wire gate flops depth leaves "arrival min / mean / max, delayed leaves"]
foreach name $order {
  if {[cell $name kind] ne "gate"} continue
  set rows [lmap row $flop_rows { if {[dict get $row gate] ne $name} continue; set row }]
  set branch_leaves [lmap row $leaf_rows { if {[dict get $row gate] ne $name} continue; set row }]
  set branch_delayed [llength [lmap row $branch_leaves { if {![dict get $row delayed]} continue; set row }]]
  lassign [stats [lmap row $rows { dict get $row arrival }]] count average low high
  say [format "%-56s %5d %7.1f %6.1f %6.1f %6d %6.2f %7d %.1f / %.1f / %.1f, %d" $name [cell $name level] [cell $name at_in] \
    [cell $name wire_delay] [cell $name cell_delay] $count [mean [lmap row $rows { dict get $row depth }]] \
    [llength $branch_leaves] $low $average $high $branch_delayed]
}
foreach group {"register tree" "all gated"} {
  set rows [lmap row $flop_rows { if {([dict get $row gate] eq "") != ($group eq "register tree")} continue; set row }]
  lassign [stats [lmap row $rows { dict get $row arrival }]] count average low high
  say [format "%-56s %5s %7s %6s %6s %6d %6.2f %7s %.1f / %.1f / %.1f" $group "" "" "" "" $count \
    [mean [lmap row $rows { dict get $row depth }]] "" $low $average $high]
}

# SRAM CLOCK PINS
say ""
say "SRAM CLOCK PINS"
say "Each SRAM's leaf buffer: level, arrival at its input, its delay, the arrival at the macro's"
say "clock pin, and the registers of the leaves beside it on the same parent."
foreach sink $srams {
  lassign $sink name driver
  set parent [cell $driver parent]
  set siblings [lmap child [cell $parent children] { if {[cell $child kind] ne "leaf"} continue; set child }]
  set sibling_times [lmap row $flop_rows { if {[dict get $row leaf] ni $siblings} continue; dict get $row arrival }]
  lassign [stats $sibling_times] count average low high
  say "%-32s %-14s %-18s level %d, at A %.1f, cell %.1f, pin %.1f ps; beside %d leaves of %s: %d registers at %.1f to %.1f ps" \
    $name $driver [cell $driver master] [cell $driver level] [cell $driver at_in] [cell $driver cell_delay] \
    [dict get $sink_times $name] [llength $siblings] $parent $count $low $high
}

# FASTER TAIL
say ""
say "FASTER TAIL"
say "The undelayed leaves timed again with faster masters, the delay buffers taken out as above:"
dict for {name master} $faster {
  say "    %-46s %s to %s" [string range $name 0 45] [cell $name master] $master
}
foreach row $plain {
  set leaf [dict get $row leaf]
  say "    %-46s %.1f to %.1f ps" [string range $leaf 0 45] [dict get $latest_without $leaf] [dict get $faster_latest $leaf]
}

# BAR AND DELAY BUFFERS
# As in the tree stage, a leaf more than leaf_window before the bar lands leaf_target before
# it with its own spread. Where spare-flop leaves are left out of the bar, they keep their
# arrival.
set leaf_window 24.0
set leaf_target 12.0
proc against_bar {latest_by_leaf times bar} {
  set delayed 0
  set added {}
  set arrivals {}
  foreach row $::leaf_rows {
    set late [dict get $latest_by_leaf [dict get $row leaf]]
    set shift 0.0
    if {$late < $bar - $::leaf_window} {
      set shift [expr {$bar - $::leaf_target - $late}]
      incr delayed
      lappend added $shift
    }
    foreach flop [dict get $row flop_names] { lappend arrivals [expr {[dict get $times $flop] + $shift}] }
  }
  lassign [stats $arrivals] count average low high
  return [list $delayed [mean $added] $low $average $high]
}

# Bar without spare flops
set spare_leaves [lmap row $leaf_rows { if {[dict get $row spares] == 0} continue; dict get $row leaf }]
proc latest_without_spares {latest_by_leaf} {
  return [tcl::mathfunc::max {*}[dict values [dict remove $latest_by_leaf {*}$::spare_leaves]]]
}
say ""
say "BAR AND DELAY BUFFERS"
say "The leaf delay rule applied to the extracted arrivals without delay buffers (window $leaf_window ps,"
say "target $leaf_target ps before the bar): leaves delayed, delay added, and the registers' insertion."
say [format "%-52s %7s %7s %9s %24s" case bar leaves "added ps" "insertion min / mean / max"]
say [format "%-52s %7s %7d %9s %24s" "as built, with its delay buffers" "" [llength $delay_names] \
  [format %.1f [expr {$behind - $before}]] [format "%.1f / %.1f / %.1f" $earliest $mean $latest]]
set cases [list \
  "as built" $latest_without $without [tcl::mathfunc::max {*}[dict values $latest_without]] \
  "as built, bar without spare-flop leaves" $latest_without $without [latest_without_spares $latest_without] \
  "faster tail" $faster_latest $faster_without [tcl::mathfunc::max {*}[dict values $faster_latest]] \
  "faster tail, bar without spare-flop leaves" $faster_latest $faster_without [latest_without_spares $faster_latest]]
set case_counts [dict create]
foreach {label latest_by_leaf times bar} $cases {
  lassign [against_bar $latest_by_leaf $times $bar] delayed added low average high
  dict set case_counts $label $delayed
  say [format "%-52s %7.1f %7d %9.1f %24s" $label $bar $delayed $added [format "%.1f / %.1f / %.1f" $low $average $high]]
}

# POWER
# TREE_POWER names the sign-off's instance power table, whose names carry no escapes. Without
# a delay buffer its leaf buffer would switch the same registers, so the buffer's own cost is
# its internal and leakage power and the switching of the net from its leaf buffer.
set power_file [setting TREE_POWER]
if {$power_file ne "" && [file isfile $power_file]} {
  set table [open $power_file]
  gets $table header
  set columns [split $header \t]
  set power [dict create]
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    dict set power [lindex $fields 0] [lrange $fields 2 5]
  }
  close $table
  say ""
  say "POWER"
  say "From [file tail $power_file] ([join [lrange $columns 2 5] {, }]), in mW:"
  set delay_leaves [lsort -unique [lmap name $delay_names { cell $name parent }]]
  # By kind
  foreach kind $kinds {
    set sums {0.0 0.0 0.0 0.0}
    set names [lmap name $order { if {[cell $name kind] ne $kind} continue; set name }]
    foreach name $names {
      set key [string map {\\ {}} $name]
      if {![dict exists $power $key]} continue
      set sums [lmap sum $sums value [dict get $power $key] { expr {$sum + $value} }]
    }
    say [format "    %-14s %5d cells %s" $kind [llength $names] [join [lmap sum $sums { format %8.3f [expr {$sum * 1e3}] }] ""]]
  }
  # Delay buffers' own cost
  set own 0.0
  foreach name $delay_names {
    lassign [dict get $power [string map {\\ {}} $name]] internal switching leakage
    set own [expr {$own + $internal + $leakage}]
  }
  foreach name $delay_leaves {
    set own [expr {$own + [lindex [dict get $power [string map {\\ {}} $name]] 1]}]
  }
  set each [expr {$own / [llength $delay_names]}]
  say [format "delay buffers' own cost: %.3f mW, %.2f uW each (internal, leakage and the net from the leaf buffer)" \
    [expr {$own * 1e3}] [expr {$each * 1e6}]]
  foreach {label latest_by_leaf times bar} $cases {
    set change [expr {[dict get $case_counts $label] - [llength $delay_names]}]
    say [format "    %-52s %+5d buffers, %+.2f mW" $label $change [expr {$change * $each * 1e3}]]
  }
}

# TABLES
set file [open $output/flops.tsv w]
puts $file [join [concat {register driver leaf delayed gate depth arrival without_delays faster_tail} \
  [lmap part $parts_order { string map {" " _} "ps $part" }]] \t]
foreach row $flop_rows {
  set name [dict get $row name]
  puts $file [join [concat [list $name [dict get $row driver] [dict get $row leaf] [dict get $row delayed] [dict get $row gate] \
    [dict get $row depth] [format %.2f [dict get $row arrival]] [format %.2f [dict get $without $name]] \
    [format %.2f [dict get $faster_without $name]]] [lmap part $parts_order { format %.2f [dict get $row parts $part] }]] \t]
}
close $file
set file [open $output/cells.tsv w]
puts $file [join {cell master kind level parent gate x y fanout registers wire_um wire_delay cell_delay arrival_in arrival_out} \t]
foreach name $order {
  puts $file [join [list $name [cell $name master] [cell $name kind] [cell $name level] [cell $name parent] [cell $name gate] \
    [format %.2f [cell $name x]] [format %.2f [cell $name y]] [expr {[llength [cell $name children]] + [cell $name direct]}] \
    [cell $name flops] [format %.2f [total [cell $name lengths]]] [format %.2f [cell $name wire_delay]] \
    [format %.2f [cell $name cell_delay]] [format %.2f [cell $name at_in]] [format %.2f [cell $name at_out]]] \t]
}
close $file

say ""
say "tree_levels: wrote $output/tree_levels.txt, flops.tsv and cells.tsv in [expr {[clock seconds] - $started}] s"
close $report
