# CLOCK TREES
# For each clock: its registers, their mean arrival and spread at each corner, and the box
# that its registers span, which shows whether a tree stayed in its domain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach clock {clk fb_clk pclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals [dict create]
  set xs {}
  set ys {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners { dict lappend arrivals $corner $time }
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  dict for {corner times} $arrivals {
    puts [format "tree: %s at %s, %d registers, mean arrival %.1f ps, spread %.1f ps" $clock $corner \
      [llength $times] [expr {[dict get $means $corner] * 1e12}] \
      [expr {([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * 1e12}]]
  }
  puts [format "tree: %s registers span x %.1f to %.1f um, y %.1f to %.1f um" $clock \
    [expr {[tcl::mathfunc::min {*}$xs] / $dbu}] [expr {[tcl::mathfunc::max {*}$xs] / $dbu}] \
    [expr {[tcl::mathfunc::min {*}$ys] / $dbu}] [expr {[tcl::mathfunc::max {*}$ys] / $dbu}]]
}

# SRAM CLOCK PINS
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set vertex [lindex [[get_pins "[$inst getName]/clk"] vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
    dict for {corner time} $corners {
      puts [format "tree: %s clk at %s %.1f ps" [$inst getName] $corner [expr {$time * 1e12}]]
    }
  }
}
