set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/flow/results/asap7/fedaia_dpd/base"}]
set kit build/kit/asap7
set slvt_limit 0.28
set skew_limit_ps 40.0
set clocks {clk fb_clk pclk}

# A miss whose key stands in signoff/pending is open, any other fails the script.
source scripts/pending_keys.tcl

set failures 0
proc miss {key text} {
  set row [format "%-28s %s" $key $text]
  if {$key in $::pending_keys} {
    puts "targets: OPEN $row"
  } else {
    puts "targets: FAIL $row"
    incr ::failures
  }
}

# DATABASE
# The routed database once it exists, else the placed one.
set database ""
foreach stage {6_final 3_place} {
  if {[file exists $results/$stage.odb]} {
    set database $results/$stage.odb
    break
  }
}
if {$database eq ""} {
  puts "targets: FAIL no 6_final.odb or 3_place.odb in $results"
  exit 1
}
puts "targets: reading $database"
read_db $database
set block [ord::get_db_block]

# CELLS AND VT
# Macros and cells without a function (fill, decap, taps) are not counted.
set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock] || [$master getType] in $physical} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set share [expr {double($slvt) / $cells}]
set figure [format "%.1f%% SLVT (%d of %d cells), limit %.0f%%" [expr {100 * $share}] $slvt $cells [expr {100 * $slvt_limit}]]
if {$share > $slvt_limit} {
  miss slvt_share "$figure ([file tail $database])"
} else {
  puts "targets: ok   slvt_share $figure"
}

# UTILIZATION
# Cells, taps and macros over the core, as at the floorplan, where the plan starts at 52%.
set core [$block getCoreArea]
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
puts [format "targets: ok   utilization %.1f%% of the core in %s" [expr {100 * $utilization}] [file tail $database]]

# CLOCK TREES
# Insertion delay and skew are the late arrivals at the clock pins of the flops of each
# clock, at SS with the functional constraints. Macro clock pins are left out.
# The routed database is judged on its extracted parasitics only: without its SPEF the
# clock trees are not measured, and the check fails.
source scripts/slow_corner.tcl
set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {[file tail $database] eq "6_final.odb"} {
  puts "targets: FAIL clock_trees                  no extracted parasitics: [file tail $spef] is missing beside [file tail $database]"
  puts "targets: [incr failures] failures"
  exit 1
} else {
  # Clocks are propagated first, so that the tree's nets get wire, and wire is estimated
  # as the flow estimates it.
  set_propagated_clock [all_clocks]
  set ::env(PLATFORM_DIR) $kit
  source flow/wire_rc.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set untreed {}
foreach clock $clocks {
  set port_net [[$block findBTerm $clock] getNet]
  set arrivals {}
  set on_port 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    if {[$iterm getNet] eq $port_net} { incr on_port }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    miss clock_tree "no flop found on $clock"
    continue
  }
  if {$on_port} {
    lappend untreed "$on_port of $clock"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$latest - $earliest}]
  set figure [format "%s: insertion %.0f to %.0f ps over %d flops, skew %.0f ps, limit %.0f ps" \
    $clock $earliest $latest [llength $arrivals] $skew $skew_limit_ps]
  if {$skew > $skew_limit_ps} {
    miss clock_skew_$clock "$figure ([file tail $database])"
  } else {
    puts "targets: ok   clock_skew_$clock $figure"
  }
}
if {[llength $untreed]} {
  miss clock_tree "no clock tree in [file tail $database]: flops on the clock port nets ([join $untreed {, }])"
}

if {$failures} {
  puts "targets: $failures failures"
  exit 1
}
puts "targets: passed"
