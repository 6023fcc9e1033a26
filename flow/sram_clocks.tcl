# SRAM CLOCKS ON THE REGISTER TREE
# Left on the clock net, the SRAMs get a macro tree of their own that clocks them well
# ahead of the registers. Their clock pins are taken off before the tree is built
# (detach_sram_clocks, PRE_CTS_TCL). After it, each SRAM gets a leaf buffer of its own
# beside the nearest leaf of its clock's register tree that no clock gate feeds, of the
# same cell and on the same input net (attach_sram_clocks, POST_CTS_TCL). Hung on the
# register leaf itself, the 25 fF clock pin made that leaf about 25 ps later than the rest.

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend pins [$inst findITerm clk] }
  }
  return $pins
}

proc detach_sram_clocks {} {
  global sram_clock_roots
  set sram_clock_roots [dict create]
  foreach pin [sram_clock_pins] {
    dict set sram_clock_roots [[$pin getInst] getName] [[$pin getNet] getName]
    $pin disconnect
  }
  utl::info FLW 960 "sram clocks: [dict size $sram_clock_roots] SRAM clock pins taken off the tree"
}

# The clock port behind a net, through repeaters only; empty behind a clock gate
proc ungated_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] { return [$port getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CLKBUF|HB)} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc attach_sram_clocks {} {
  global sram_clock_roots
  set block [ord::get_db_block]

  # Leaves: nets that clock registers, with their driver's location
  set leaves {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set clocked 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} { set clocked 1 }
    }
    if {!$clocked || $driver eq ""} continue
    set root [ungated_root $net]
    if {$root ne ""} { lappend leaves [list $net $root [$driver getLocation]] }
  }

  set index 0
  dict for {name root} $sram_clock_roots {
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

    # Own leaf buffer beside the register leaf
    set leaf_buffer ""
    foreach iterm [$best getITerms] {
      if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
    }
    set parent [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_sram_$index"]
    set net [odb::dbNet_create $block "clknet_sram_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}[$leaf_buffer getLocation]
    $buffer setPlacementStatus PLACED
    incr index
    utl::info FLW 962 "sram clocks: $name on [$buffer getName], beside [$leaf_buffer getName] on [$parent getName]"
  }
}
