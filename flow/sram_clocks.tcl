# SRAM CLOCKS ON THE REGISTER TREE
# Left on the clock net, the SRAMs get a macro tree of their own that clocks them well
# ahead of the registers. Each SRAM is clocked through a clock gate of its own (u_clock_gate
# of its RAM wrapper), and the gate's clock pin is taken off before the tree is built
# (detach_sram_clocks, PRE_CTS_TCL), so that the tree sees the registers alone. After it,
# each gate gets a buffer of its own, of the leaf buffers' cell, beside the buffer that feeds
# the nearest leaf of its clock's register tree that no clock gate feeds, and on that
# buffer's input net (attach_sram_clocks, POST_CTS_TCL). The gate takes the place of the
# leaf level, so the SRAM is clocked about when the registers are.
#
# The gate stands beside the SRAM's clock pin, so that only its short output wire is gated
# and the enable net stays beside the RAM's own ce_in pin. An ICGx1 would drive the 25 fF
# clock pin in about 130 ps at SS, so the gate is resized to an ICGx8DC (about 30 ps).

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend pins [$inst findITerm clk] }
  }
  return $pins
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc detach_sram_clocks {} {
  global sram_clock_roots
  set sram_clock_roots [dict create]
  foreach pin [sram_clock_pins] {
    set gate [net_driver [$pin getNet]]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 968 "sram clocks: [[$pin getInst] getName] is not clocked through a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    dict set sram_clock_roots [[$pin getInst] getName] [list [[$gate_clock getNet] getName] [$gate getName]]
    $gate_clock disconnect
  }
  utl::info FLW 960 "sram clocks: [dict size $sram_clock_roots] SRAM clock gates taken off the tree"
}

# The clock port behind a net, through repeaters only; empty behind a clock gate
proc ungated_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] { return [$port getName] }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CLKBUF|HB)} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc attach_sram_clocks {} {
  global sram_clock_roots
  set gate_master ICGx8DC_ASAP7_75t_L
  set gate_reach 5.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Leaves: nets that clock registers, with their driver's location
  set leaves {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} { set clocked 1 }
    }
    set driver [net_driver $net]
    if {!$clocked || $driver eq ""} continue
    set root [ungated_root $net]
    if {$root ne ""} { lappend leaves [list $net $root [$driver getLocation]] }
  }

  set index 0
  dict for {name entry} $sram_clock_roots {
    lassign $entry root gate_name
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set distance 0
    foreach leaf $leaves {
      lassign $leaf net leaf_root location
      if {$leaf_root ne $root} continue
      set d [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$best eq "" || $d < $distance} {
        set best $net
        set distance $d
      }
    }
    if {$best eq ""} { utl::error FLW 961 "sram clocks: no leaf of $root for $name" }

    # Own buffer one level above the leaf
    set leaf_buffer [net_driver $best]
    set above [net_driver [[$leaf_buffer findITerm A] getNet]]
    if {$above eq "" || ![regexp {^(BUF|CLKBUF)} [[$above getMaster] getName]]} { set above $leaf_buffer }
    set parent [[$above findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_sram_$index"]
    set net [odb::dbNet_create $block "clknet_sram_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$above getLocation]
    $buffer setPlacementStatus PLACED

    # Gate beside the clock pin
    set gate [$block findInst $gate_name]
    [$gate findITerm CLK] connect $net
    $gate swapMaster [[ord::get_db] findMaster $gate_master]
    lassign [$gate getLocation] gate_x gate_y
    set gate_distance [expr {double(abs($gate_x - $x) + abs($gate_y - $y)) / $dbu}]
    if {$gate_distance > $gate_reach} {
      $gate setLocation [expr {int($x)}] [expr {int($y)}]
      $gate setPlacementStatus PLACED
    }
    incr index
    utl::info FLW 962 [format "sram clocks: %s through %s (%.1f um from its pin) on %s, beside %s on %s" \
      $name $gate_name $gate_distance [$buffer getName] [$above getName] [$parent getName]]
  }
}

# The clock port behind a net, through repeaters and clock gates
proc clock_source {net} {
  global clock_sources
  set name [$net getName]
  if {[info exists clock_sources] && [dict exists $clock_sources $name]} { return [dict get $clock_sources $name] }
  set port ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set found [$net getBTerms]
    if {[llength $found]} {
      set port [[lindex $found 0] getName]
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CLKBUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  dict set clock_sources $name $port
  return $port
}

# SRAM CLOCKS AGAINST THEIR REGISTERS
# For each SRAM: the latest arrival at its clock pin, and the mean arrival at the clock pins
# of the registers that launch into its inputs and of those that capture from its outputs.
proc sram_register_arrivals {{only ""}} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {$only ne "" && $name ne $only} continue
    set clock [get_property [get_pins $name/clk] arrival_max_rise]
    set inputs [get_pins $name/* -filter "direction==input"]
    set inputs [lsearch -all -inline -not -exact [lmap pin $inputs { get_full_name $pin }] $name/clk]
    set outputs [get_pins $name/* -filter "direction==output"]
    set port [clock_source [[$inst findITerm clk] getNet]]
    set launch {}
    foreach pin [get_fanin -to [get_pins $inputs] -startpoints_only -flat] {
      if {[get_property $pin lib_pin_name] ne "CLK"} continue
      if {![regexp {^(DFF|SDF)} [get_property [$pin instance] ref_name]]} continue
      if {[clock_source [[sta::sta_to_db_pin $pin] getNet]] ne $port} continue
      lappend launch [get_property $pin arrival_max_rise]
    }
    set capture {}
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      set cell [$pin instance]
      if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
      if {[clock_source [[[sta::sta_to_db_inst $cell] findITerm CLK] getNet]] ne $port} continue
      lappend capture [get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise]
    }
    set mean_launch [expr {[llength $launch] ? [tcl::mathop::+ {*}$launch] / [llength $launch] : 0.0}]
    set mean_capture [expr {[llength $capture] ? [tcl::mathop::+ {*}$capture] / [llength $capture] : 0.0}]
    dict set result $name [list $clock $mean_launch [llength $launch] $mean_capture [llength $capture]]
  }
  return $result
}
