# MACRO PLACEMENT
# Table banks in two facing columns in the west third, tap 0 at the top, each column
# flush with the north edge. The coefficient RAM abuts bank column B and faces east, to
# the table builder. The capture RAMs stand in the middle, flush with the south edge and
# facing the lane channel between them. The normal-equation RAM faces them from the east
# across a channel of its own.
source $::env(FLOW_PLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { utl::error FLW 930 "macros: $pattern matches [llength $found] macros" }
  return [lindex $found 0]
}

proc macro_size {pattern} {
  set master [[find_macro $pattern] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

lassign [macro_size *u_tab_a0*] bank_width bank_height
lassign [macro_size *u_coef*] coef_width coef_height
lassign [macro_size *u_cap_ref*] capture_width capture_height

# Locations (lower left, um)
set column_a [expr {$core_x0 + $plan_bank_x}]
set column_b [expr {$column_a + $bank_width + $plan_bank_channel}]

# Banks of a column stand a small gap apart. Abutted, each bank's lowest read-data pin on M4
# lies 48 nm from the M4 obstruction of the bank below, inside the 72 nm that wide metal
# needs, and the router cannot clear it (run route_c60f219).
set bank_step [expr {$bank_height + $plan_bank_gap}]
foreach tap {0 1 2} {
  set top [expr {$core_y1 - $tap * $bank_step}]
  set location(*u_tab_a$tap*) [list $column_a [expr {$top - $bank_height}]]
  set location(*u_tab_b$tap*) [list $column_b [expr {$top - $bank_height}]]
}
set location(*u_coef*) [list [expr {$column_b + $bank_width}] [expr {$core_y1 - $coef_height}]]

# Rows stop this far short of a macro (MACRO_ROWS_HALO_X and _Y, which the tap cell step uses)
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# The reference capture RAM keeps a full channel of rows from the coefficient RAM.
set lane_center [expr {$core_x0 + $plan_lane_center * $core_width}]
set capture_ref [expr {max($lane_center - $plan_lane_channel / 2.0 - $capture_width, \
  [lindex $location(*u_coef*) 0] + $coef_width + $plan_min_channel + 2 * $halo_x)}]
set capture_fb [expr {$capture_ref + $capture_width + $plan_lane_channel}]
set location(*u_cap_ref*) [list $capture_ref $core_y0]
set location(*u_cap_fb*) [list $capture_fb $core_y0]
set location(*u_neq*) [list [expr {$capture_fb + $capture_width + $plan_neq_channel}] $core_y0]

foreach {pattern orientation region} $plan_macros {
  set inst [find_macro $pattern]
  place_macro -macro_name [$inst getName] -location $location($pattern) -orientation $orientation
  $inst setPlacementStatus FIRM
}

# LEGALITY
# Inside the core and no overlap. Rows stop at each macro's halo, so every run of rows
# between two halos, or between a halo and the core edge, must be closed or long enough
# for taps.
set boxes {}
foreach {pattern orientation region} $plan_macros {
  set box [[find_macro $pattern] getBBox]
  lappend boxes [list $pattern [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set tolerance 0.005
foreach box $boxes {
  lassign $box pattern x0 y0 x1 y1
  if {$x0 < $core_x0 - $tolerance || $y0 < $core_y0 - $tolerance || $x1 > $core_x1 + $tolerance || $y1 > $core_y1 + $tolerance} {
    utl::error FLW 931 "macros: $pattern lies outside the core"
  }
  set edge_gaps [list [expr {$x0 - $halo_x - $core_x0}] [expr {$core_x1 - $x1 - $halo_x}] \
    [expr {$y0 - $halo_y - $core_y0}] [expr {$core_y1 - $y1 - $halo_y}]]
  foreach gap $edge_gaps {
    if {$gap > $tolerance && $gap < $plan_min_channel} {
      utl::error FLW 932 "macros: $pattern leaves [format %.2f $gap] um of rows to the core edge"
    }
  }
  foreach other $boxes {
    lassign $other name u0 v0 u1 v1
    if {$name eq $pattern} continue
    if {min($x1, $u1) - max($x0, $u0) > $tolerance && min($y1, $v1) - max($y0, $v0) > $tolerance} {
      utl::error FLW 933 "macros: $pattern overlaps $name"
    }
    set rows_x [expr {max($u0 - $x1, $x0 - $u1) - 2 * $halo_x}]
    set rows_y [expr {max($v0 - $y1, $y0 - $v1) - 2 * $halo_y}]
    if {$rows_y < 0 && $rows_x > $tolerance && $rows_x < $plan_min_channel} {
      utl::error FLW 934 "macros: $pattern and $name leave [format %.2f $rows_x] um of rows between them"
    }
    if {$rows_x < 0 && $rows_y > $tolerance && $rows_y < $plan_min_channel} {
      utl::error FLW 934 "macros: $pattern and $name leave [format %.2f $rows_y] um of rows between them"
    }
  }
}
