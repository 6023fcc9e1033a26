set kit build/kit/asap7
set database $::env(LEAF_DB)
set model $::env(LEAF_MODEL)
if {![file exists $database]} {
  puts "leaf_arrivals: FAIL no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# CLOCK BUFFER MASTERS
# LEAF_MASTERS names a later database whose clock buffers lend their masters, so that an
# earlier stage is timed with the threshold-voltage swaps made after it.
if {[info exists ::env(LEAF_MASTERS)]} {
  set later [odb::dbDatabase_create]
  odb::read_db $later $::env(LEAF_MASTERS)
  set swaps 0
  foreach inst [[[$later getChip] getBlock] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set own [$block findInst [$inst getName]]
    if {$own eq "NULL" || [[$own getMaster] getName] eq [[$inst getMaster] getName]} continue
    $own swapMaster [[ord::get_db] findMaster [[$inst getMaster] getName]]
    incr swaps
  }
  odb::dbDatabase_destroy $later
  puts "leaf_arrivals: $swaps clock buffer masters taken from $::env(LEAF_MASTERS)"
}

# LIBRARIES AND CONSTRAINTS
# Late arrivals at SS with the functional constraints, as scripts/targets.tcl measures skew
source scripts/slow_corner.tcl

# PARASITICS
# tree: the placement estimate of the tree stage (flow/cts_pre.tcl)
# global: a fresh global route with the balance step's M5 and M6 (flow/clock_balance.tcl)
# spef: extracted, from LEAF_SPEF
set ::env(PLATFORM_DIR) $kit
switch $model {
  tree {
    set_propagated_clock [all_clocks]
    source flow/wire_rc.tcl
    set_wire_rc -clock -resistance 0.0152 -capacitance 0.120
    estimate_parasitics -placement
  }
  global {
    set_propagated_clock [all_clocks]
    set ::env(MIN_ROUTING_LAYER) M2
    set ::env(MAX_ROUTING_LAYER) M7
    set ::env(MIN_CLK_ROUTING_LAYER) M5
    source $kit/fastroute.tcl
    global_route
    source $kit/setRC.tcl
    set_layer_rc -layer M5 -resistance 0.0193 -capacitance 0.111
    set_layer_rc -layer M6 -resistance 0.0119 -capacitance 0.129
    estimate_parasitics -global_routing
  }
  spef {
    read_spef $::env(LEAF_SPEF)
    set_propagated_clock [all_clocks]
  }
  default {
    puts "leaf_arrivals: FAIL unknown model $model"
    exit 1
  }
}

# CLOCK ARRIVALS
# Insertion and skew per clock over the flops, then one line per leaf of clk: whether a
# clock gate feeds it, whether a delay buffer drives it, its latest flop and the input of
# its driver.
source flow/clock_leaves.tcl
set output [open $::env(LEAF_OUT) w]
foreach clock {clk fb_clk pclk} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts $output [format "clock %s %d %.1f %.1f %.1f" $clock [llength $arrivals] $earliest $latest [expr {$latest - $earliest}]]
}
dict for {name leaf} [clock_leaves] {
  lassign $leaf early late driver net
  set kind [expr {[behind_clock_gate $net] ? "gated" : "register"}]
  set delayed [expr {[regexp {^clkbuf_(early|delay)_} [$driver getName]] ? "delayed" : "ordinary"}]
  set input [get_property [get_pins "[$driver getName]/A"] arrival_max_rise]
  puts $output [format "leaf %s %s %s %.2f %.2f %s" $name $kind $delayed $late $input [[$driver getMaster] getName]]
}
close $output
puts "leaf_arrivals: wrote $::env(LEAF_OUT) ($model)"
