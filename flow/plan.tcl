# OUTLINE
# Frozen at RTL freeze: the size that the rule of the specification gave the netlist of that
# commit. Die edges and core height stay on the 2.16 um grid.
set plan_die {280.80 140.40}            ;# width and height (um)

# CORE
set plan_utilization 0.52               ;# cells and macros over the core, at floorplan
set plan_utilization_range {0.50 0.56}
set plan_core_margin 2.16               ;# die edge to core edge
set plan_min_channel 14.0               ;# rows beside a macro are at least this long, or blocked

# MACROS
# Instance pattern, orientation and the edge or region it keeps to. Pins are on the
# west edge in R0, so MY faces east.
set plan_macros {
  *u_tab_a0*  MY west_third
  *u_tab_a1*  MY west_third
  *u_tab_a2*  MY west_third
  *u_tab_b0*  R0 west_third
  *u_tab_b1*  R0 west_third
  *u_tab_b2*  R0 west_third
  *u_coef*    MY north_edge
  *u_cap_ref* MY south_edge
  *u_cap_fb*  R0 south_edge
  *u_neq*     R0 south_edge
}

# Pairs whose pins face each other across a channel, west macro first
set plan_facing {
  *u_tab_a0*  *u_tab_b0*
  *u_tab_a1*  *u_tab_b1*
  *u_tab_a2*  *u_tab_b2*
  *u_cap_ref* *u_cap_fb*
}

# Pairs with a channel of their own between them, west macro first
set plan_channels {
  *u_cap_fb*  *u_neq*
}

# Channel widths (um)
set plan_bank_x 20.0                    ;# core edge to bank column A: input register, squares, root
set plan_bank_channel 20.0              ;# address registers, bank muxes and gain adders of each tap
set plan_lane_channel 32.0              ;# lanes between the capture RAMs
set plan_neq_channel 20.0               ;# solver and sweep control beside the normal-equation RAM
set plan_bank_gap 0.96                  ;# between banks of a column, on the M4 track grid
set plan_lane_center 0.57               ;# lane channel centre, as a fraction of the core width

# PINS
# The stream edges follow their neighbours' buses, so their pins come from order files that
# give each pin's layer and centre, in um from the south end of the edge.
set plan_pin_files {west flow/pins_west.txt east flow/pins_east.txt}

proc plan_pin_order {file} {
  set order {}
  set seen [dict create]
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set header 1
  foreach line $lines {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} continue
    if {$header} {
      if {$line ne "pin layer offset"} { error "$file: header is '$line', not 'pin layer offset'" }
      set header 0
      continue
    }
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} { error "$file: bad line '$line'" }
    lassign $line pin layer offset
    if {[dict exists $seen $pin]} { error "$file: $pin is listed twice" }
    dict set seen $pin 1
    lappend order $pin $layer $offset
  }
  return $order
}

# The other edges: edge, layer, span along the edge as fractions from its low end (south or
# west), and the pins in order from that end.
proc plan_bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

set plan_pins [list \
  south M5 {0.56 0.78} [concat fb_clk fb_rst_n [plan_bus fb_tdata 64] fb_tvalid] \
  north M5 {0.06 0.26} [concat clk rst_n rffe_valid [plan_bus rffe_state 3] [plan_bus rffe_sample 16]] \
  north M5 {0.34 0.74} [concat pclk presetn [plan_bus paddr 12] psel penable pwrite [plan_bus pwdata 32] \
    [plan_bus pstrb 4] [plan_bus pprot 3] [plan_bus prdata 32] pready pslverr irq] \
  north M5 {0.80 0.96} [concat test_mode scan_en [plan_bus scan_in 16] [plan_bus scan_out 16]] \
]

# REVISION CELLS
# A tie-high and a tie-low cell for each bit of the ID register's revision byte
set plan_revision_cells {*u_regs.u_revision.gen_bit*.u_*}

# SPARE CELLS
# Every row point outside the macros' halos is within the reach distance (Manhattan) of a
# whole cluster. The lattice pitch leaves room for the cluster's own extent.
set plan_spare_reach 25.0               ;# um
set plan_spare_pitch 40.0               ;# um

# LAYERS
set plan_signal_layers {M2 M7}
set plan_strap_layers {M8 M9}

# SCAN
# Chains by clock domain, in scan port order. The synchronizers' first stages stay out.
set plan_scan_chains {clk 14 fb_clk 1 pclk 1}
set plan_scan_max_length 800
set plan_scan_exclude {*sync_meta*}
