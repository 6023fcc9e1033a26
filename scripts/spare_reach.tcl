set results build/flow/results/asap7/fedaia_dpd/base
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set database [setting SPARE_DB ""]
if {$database eq ""} {
  foreach stage {6_final 3_place} {
    if {[file exists $results/$stage.odb]} {
      set database $results/$stage.odb
      break
    }
  }
}
set work [setting SPARE_WORK build/checks/spare_reach]
set spares_file [setting FLOW_SPARES flow/spares.tcl]
set plan_file [setting FLOW_PLAN flow/plan.tcl]
set reach_limit 25.0                    ;# um, Manhattan
set area_range {137.0 275.0}            ;# um2, 1% and 2% of the 13,737.9 um2 of cells in release 1.1
set pixel 0.25                          ;# um, also the step of the samples along a row

# A miss whose key stands in signoff/pending is open. Reach and cluster content always fail.
source scripts/pending_keys.tcl

set failures 0
proc fail {message} {
  incr ::failures
  puts "spare_reach: FAIL $message"
}
proc pass {message} { puts "spare_reach: ok   $message" }
proc miss {key message} {
  if {$key in $::pending_keys} {
    puts "spare_reach: OPEN $message (signoff/pending: $key)"
  } else {
    fail $message
  }
}

if {$database eq ""} {
  puts "spare_reach: FAIL no 6_final.odb or 3_place.odb in $results"
  exit 1
}
foreach file [list $database $spares_file $plan_file] {
  if {![file exists $file]} {
    puts "spare_reach: FAIL $file is missing"
    exit 1
  }
}

# CLUSTER CONTENT
# The kinds, masters and counts are read from the flow's own list, so that the check follows
# any change to it. Names are spare_NN_KIND for a single cell and spare_NN_KINDi otherwise.
set stream [open $spares_file]
set text [read $stream]
close $stream
if {![regexp {\nset cluster_cells \{([^\}]*)\}} $text -> cluster_cells] || ![llength $cluster_cells] \
    || [llength $cluster_cells] % 3} {
  puts "spare_reach: FAIL no cluster_cells list in $spares_file"
  exit 1
}
set expected [dict create]
foreach {kind master count} $cluster_cells {
  if {![string is integer -strict $count] || $count < 1} {
    puts "spare_reach: FAIL count '$count' of $kind in $spares_file"
    exit 1
  }
  for {set i 0} {$i < $count} {incr i} {
    dict set expected [expr {$count == 1 ? $kind : "$kind$i"}] $master
  }
}

# DATABASE
source $plan_file
set clocks [dict keys $plan_scan_chains]
puts "spare_reach: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc point {x y} { return [format "(%.2f, %.2f)" [um $x] [um $y]] }

# NETS AND PATHS
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc is_open {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])}]
}

# Buffers and inverters that a path may pass through, with their input and output pins
proc repeater {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB|INV)} $name -> kind]} { return "" }
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend input $iterm }
    if {[$iterm isOutputSignal]} { lappend output $iterm }
  }
  if {[llength $input] != 1 || [llength $output] != 1} { return "" }
  return [list [expr {$kind eq "INV"}] $input $output]
}

# What drives a net, back through repeaters: {port NAME inversions} or {pin INST/PIN inversions}
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inversions] }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    if {[llength $drivers] != 1} { return "" }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set stage [repeater $inst]
    if {$stage eq ""} { return [list pin [$inst getName]/[[$driver getMTerm] getName] $inversions] }
    lassign $stage inverting input
    incr inversions $inverting
    set net [$input getNet]
  }
  return ""
}

# Whether a net reaches the scan input of another flop or a scan_out port, through repeaters
proc reaches_chain {net flop} {
  set pending [list $net]
  for {set visited 0} {[llength $pending] && $visited < 200} {incr visited} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return 1 }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {$inst ne $flop && [[$iterm getMTerm] getName] eq "SI"} { return 1 }
      set stage [repeater $inst]
      if {$stage ne "" && [[lindex $stage 2] getNet] ne "NULL"} { lappend pending [[lindex $stage 2] getNet] }
    }
  }
  return 0
}

# SPARE CELLS
set clusters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_(\d{2,})_([a-z]+\d*)$} $name -> index suffix]} {
    fail "$name is not named spare_NN_KIND"
    continue
  }
  dict set clusters $index $suffix $inst
}
if {![dict size $clusters]} {
  puts "spare_reach: FAIL no spare cells (spare_NN_KIND) in [file tail $database]"
  exit 1
}
set indices [lsort -dictionary [dict keys $clusters]]
scan [lindex $indices end] %d last
for {set number 0} {$number <= $last} {incr number} {
  if {![dict exists $clusters [format %02d $number]]} { fail [format "cluster %02d is missing (clusters 00 to %s)" $number [lindex $indices end]] }
}

# COMPLETENESS
# Every cell is fixed (FIXED, FIRM or LOCKED, which no placer moves). Gates, buffers and
# ties are dont_touch, with every input on the cluster's tie net and outputs open. Flops
# must not be dont_touch, because the stitch and the tree builder rewire them.
set complete {}
set flops_by_clock [dict create]
set cluster_rows {}
foreach index $indices {
  set cells [dict get $clusters $index]
  set problems {}
  foreach suffix [dict keys $expected] {
    if {![dict exists $cells $suffix]} { lappend problems "no $suffix" }
  }
  set tie [$block findNet spare_${index}_tie]
  set clock ""
  dict for {suffix inst} $cells {
    set name [$inst getName]
    if {![dict exists $expected $suffix]} {
      lappend problems "$name is not in the list"
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $expected $suffix]} { lappend problems "$name is $master" }
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} { lappend problems "$name is [$inst getPlacementStatus]" }
    set flop [string match flop* $suffix]
    if {[$inst isDoNotTouch] == $flop} {
      lappend problems "$name is [expr {$flop ? {} : {not }}]dont_touch"
    }

    if {$flop} {
      set output [pin_net $inst QN]
      if {$output eq "NULL" || [$output getName] ne "${name}_qn"} { lappend problems "$name/QN is not on ${name}_qn" }
      if {$tie eq "NULL" || [pin_net $inst D] ne $tie} { lappend problems "$name/D is not on the tie net" }
      if {[source_of [pin_net $inst SE]] ne {port scan_en 0}} { lappend problems "$name/SE is not on scan_en" }
      set clock_source [source_of [pin_net $inst CLK]]
      if {[lindex $clock_source 0] eq "port" && [lindex $clock_source 1] in $clocks} {
        set clock [lindex $clock_source 1]
        dict incr flops_by_clock $clock
      } else {
        lappend problems "$name/CLK is not on a clock"
      }
      set scan_source [source_of [pin_net $inst SI]]
      set chained [expr {[lindex $scan_source 0] eq "port" ? [string match scan_in* [lindex $scan_source 1]] \
        : [regexp {/QN$} [lindex $scan_source 1]] && [lindex $scan_source 1] ne "$name/QN"}]
      if {!$chained || $output eq "NULL" || ![reaches_chain $output $inst]} { lappend problems "$name is not on a scan chain" }
      continue
    }

    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$suffix eq "tielo" && $pin eq "L"} {
        if {$tie eq "NULL" || [$iterm getNet] ne $tie} { lappend problems "$name/L is not on spare_${index}_tie" }
      } elseif {[$iterm isInputSignal]} {
        if {$tie eq "NULL" || [$iterm getNet] ne $tie} { lappend problems "$name/$pin is not on the tie net" }
      } elseif {[$iterm isOutputSignal] && ![is_open $iterm]} {
        lappend problems "$name/$pin is not open"
      }
    }
  }

  set xs {}
  set ys {}
  foreach inst [dict values $cells] {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lappend cluster_rows [list $index [expr {![llength $problems]}] $centre_x $centre_y [dict size $cells] $clock [join $problems "; "]]
  if {[llength $problems]} {
    fail "cluster $index at [point $centre_x $centre_y] is incomplete: [join $problems {, }]"
    continue
  }

  # The distance to the farthest cell is the largest of four linear forms, so each cluster
  # keeps the extremes of its cell centres along the two diagonals.
  set plus [lmap x $xs y $ys { expr {$x + $y} }]
  set minus [lmap x $xs y $ys { expr {$x - $y} }]
  lappend complete [list $index [expr {-[tcl::mathfunc::min {*}$plus]}] [expr {-[tcl::mathfunc::min {*}$minus]}] \
    [tcl::mathfunc::max {*}$minus] [tcl::mathfunc::max {*}$plus]]
}
if {[llength $complete] == [llength $indices]} {
  pass "clusters: [llength $indices] complete ([lindex $indices 0] to [lindex $indices end]), [dict size $expected] cells each"
}

# AREA
# Standard cells without fill, decap, taps and end caps; macros are left out.
set cell_area 0.0
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_cells
  }
}
set share [expr {100.0 * $spare_area / $cell_area}]
lassign $area_range area_low area_high
set figure [format "area: %d spare cells, %.1f um2, %.2f%% of %.1f um2 of standard cells, aim %.0f to %.0f um2" \
  $spare_cells $spare_area $share $cell_area $area_low $area_high]
if {$spare_area < $area_low || $spare_area > $area_high} {
  miss spare_area $figure
} else {
  pass $figure
}

set clock_list [lmap clock [lsort [dict keys $flops_by_clock]] { format "%s %d" $clock [dict get $flops_by_clock $clock] }]
pass "flops by clock: [join $clock_list {, }]"

# DISTANCE ON THE ROWS
# Samples lie on each row's centre line, at both row ends and at every pixel column of the
# map between them. Along one row a cluster's distance is m + |x - p|, so the nearest cluster
# is found by one sweep each way over the clusters sorted by p.
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y1 [$die yMax]
set step [expr {$pixel * $dbu}]
set limit [expr {$reach_limit * $dbu}]
set far 1e18
set worst -1.0
set worst_at ""
set beyond 0
set samples 0
set row_height ""
set row_maps [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {$row_height eq ""} { set row_height [$box dy] }
  set vees {}
  foreach cluster $complete {
    lassign $cluster index plus_plus plus_minus minus_plus minus_minus
    set right [expr {max($y + $plus_plus, $plus_minus - $y)}]
    set left [expr {max($y + $minus_plus, $minus_minus - $y)}]
    lappend vees [list [expr {($left - $right) / 2}] [expr {($left + $right) / 2}]]
  }
  set vees [lsort -real -index 0 $vees]
  set first [expr {int(ceil(($x0 - $die_x0) / $step - 0.5))}]
  set last [expr {int(floor(($x1 - $die_x0) / $step - 0.5))}]
  set xs [list $x0]
  for {set column $first} {$column <= $last} {incr column} { lappend xs [expr {$die_x0 + ($column + 0.5) * $step}] }
  lappend xs $x1

  # clusters to the west, then to the east
  set forward {}
  set best $far
  set next 0
  foreach x $xs {
    while {$next < [llength $vees] && [lindex $vees $next 0] <= $x} {
      lassign [lindex $vees $next] p m
      set best [expr {min($best, $m - $p)}]
      incr next
    }
    lappend forward [expr {$x + $best}]
  }
  set distances {}
  set best $far
  set next [expr {[llength $vees] - 1}]
  foreach x [lreverse $xs] west [lreverse $forward] {
    while {$next >= 0 && [lindex $vees $next 0] >= $x} {
      lassign [lindex $vees $next] p m
      set best [expr {min($best, $m + $p)}]
      incr next -1
    }
    lappend distances [expr {min($west, $best - $x)}]
  }
  set distances [lreverse $distances]

  foreach x $xs nearest $distances {
    if {$nearest > $worst} {
      set worst $nearest
      set worst_at [list $x $y [$row getName]]
    }
    if {$nearest > $limit} { incr beyond }
  }
  incr samples [llength $xs]
  dict lappend row_maps [$box yMin] [list $first [lrange $distances 1 end-1]]
}
if {![dict size $row_maps]} {
  puts "spare_reach: FAIL no rows in [file tail $database]"
  exit 1
}

lassign $worst_at worst_x worst_y worst_row
set nearest_index ""
set nearest $far
foreach cluster $complete {
  lassign $cluster index plus_plus plus_minus minus_plus minus_minus
  set distance [expr {max($worst_x + $worst_y + $plus_plus, $worst_x - $worst_y + $plus_minus, \
    $minus_plus - $worst_x + $worst_y, $minus_minus - $worst_x - $worst_y)}]
  if {$distance < $nearest} {
    set nearest $distance
    set nearest_index $index
  }
}
if {![llength $complete]} {
  fail "reach: no complete cluster, so no row point is within $reach_limit um"
} elseif {$beyond} {
  fail [format "reach: %.2f um at %s in %s from cluster %s, %d of %d samples beyond %.1f um" \
    [um $worst] [point $worst_x $worst_y] $worst_row $nearest_index $beyond $samples $reach_limit]
} else {
  pass [format "reach: worst %.2f um at %s in %s from cluster %s, %d samples on %d rows, limit %.1f um" \
    [um $worst] [point $worst_x $worst_y] $worst_row $nearest_index $samples [llength [$block getRows]] $reach_limit]
}

# FIGURES
file mkdir $work
set stream [open $work/spare_reach.csv w]
puts $stream "figure,value,unit"
puts $stream "database,[file tail $database],"
puts $stream "clusters,[llength $indices],"
puts $stream "complete_clusters,[llength $complete],"
puts $stream "spare_cells,$spare_cells,"
puts $stream [format "spare_area,%.3f,um2" $spare_area]
puts $stream [format "cell_area,%.3f,um2" $cell_area]
puts $stream [format "spare_share,%.3f,%%" $share]
puts $stream [format "worst_distance,%.3f,um" [um $worst]]
puts $stream [format "worst_x,%.3f,um" [um $worst_x]]
puts $stream [format "worst_y,%.3f,um" [um $worst_y]]
puts $stream "samples,$samples,"
puts $stream "samples_beyond,$beyond,"
foreach clock [lsort [dict keys $flops_by_clock]] { puts $stream "flops_$clock,[dict get $flops_by_clock $clock]," }
close $stream

set stream [open $work/spare_clusters.csv w]
puts $stream "cluster,complete,x_um,y_um,cells,clock,problems"
foreach item $cluster_rows {
  lassign $item index whole x y cells clock problems
  puts $stream [format "%s,%d,%.3f,%.3f,%d,%s,\"%s\"" $index $whole [um $x] [um $y] $cells $clock $problems]
}
close $stream

# DISTANCE MAP
# An indexed PNG: 101 steps of distance from 0 to the limit, then red beyond it, and the
# colours of the drawing.
set levels 100
set colour_beyond 101
set colour_paper 102
set colour_core 103
set colour_macro 104
set colour_ink 105
set colour_incomplete 106
set colour_white 107
set stops {{0 68 1 84} {0.25 59 82 139} {0.5 33 145 140} {0.75 94 201 98} {1.0 253 231 37}}
set palette {}
for {set level 0} {$level <= $levels} {incr level} {
  set fraction [expr {double($level) / $levels}]
  foreach low [lrange $stops 0 end-1] high [lrange $stops 1 end] {
    if {$fraction <= [lindex $high 0]} break
  }
  set t [expr {($fraction - [lindex $low 0]) / ([lindex $high 0] - [lindex $low 0])}]
  foreach channel {1 2 3} {
    lappend palette [expr {round([lindex $low $channel] + $t * ([lindex $high $channel] - [lindex $low $channel]))}]
  }
}
lappend palette 215 25 28  255 255 255  225 225 225  90 90 90  0 0 0  230 0 230  255 255 255

set map_width [expr {int(ceil([$die dx] / $step))}]
set map_height [expr {int(ceil([$die dy] / $step))}]
set legend_height 44
set width $map_width
set height [expr {$map_height + $legend_height}]
set image [lrepeat $height [lrepeat $width $colour_paper]]

proc paint {x0 y0 x1 y1 colour} {
  global image width height
  for {set y [expr {max(0, $y0)}]} {$y < min($height, $y1)} {incr y} {
    for {set x [expr {max(0, $x0)}]} {$x < min($width, $x1)} {incr x} { lset image $y $x $colour }
  }
}

proc frame {x0 y0 x1 y1 colour} {
  paint $x0 $y0 $x1 [expr {$y0 + 1}] $colour
  paint $x0 [expr {$y1 - 1}] $x1 $y1 $colour
  paint $x0 $y0 [expr {$x0 + 1}] $y1 $colour
  paint [expr {$x1 - 1}] $y0 $x1 $y1 $colour
}

# Pixel box of a database box, with y downwards
proc pixels {box} {
  global die_x0 die_y1 step
  return [list [expr {int(floor(([$box xMin] - $die_x0) / $step))}] [expr {int(floor(($die_y1 - [$box yMax]) / $step))}] \
    [expr {int(ceil(([$box xMax] - $die_x0) / $step))}] [expr {int(ceil(($die_y1 - [$box yMin]) / $step))}]]
}

paint {*}[pixels [$block getCoreArea]] $colour_core
set row_base [tcl::mathfunc::min {*}[dict keys $row_maps]]
for {set line 0} {$line < $map_height} {incr line} {
  set y [expr {$die_y1 - ($line + 0.5) * $step}]
  set key [expr {$row_base + int(floor(($y - $row_base) / $row_height)) * $row_height}]
  if {![dict exists $row_maps $key]} continue
  foreach segment [dict get $row_maps $key] {
    lassign $segment column distances
    foreach distance $distances {
      if {$column >= 0 && $column < $width} {
        set level [expr {$distance > $limit ? $colour_beyond : min($levels, int($distance / $limit * $levels))}]
        lset image $line $column $level
      }
      incr column
    }
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [pixels [$inst getBBox]] x0 y0 x1 y1
  paint $x0 $y0 $x1 $y1 $colour_macro
  frame $x0 $y0 $x1 $y1 $colour_ink
}
frame {*}[pixels [$block getCoreArea]] $colour_ink
frame {*}[pixels $die] $colour_ink

# clusters as crosses at their centres, incomplete ones in magenta
foreach item $cluster_rows {
  lassign $item index whole x y
  set column [expr {int(($x - $die_x0) / $step)}]
  set line [expr {int(($die_y1 - $y) / $step)}]
  set colour [expr {$whole ? $colour_ink : $colour_incomplete}]
  paint [expr {$column - 6}] [expr {$line - 1}] [expr {$column + 7}] [expr {$line + 2}] $colour
  paint [expr {$column - 1}] [expr {$line - 6}] [expr {$column + 2}] [expr {$line + 7}] $colour
}

# worst point in a double ring
set column [expr {int(($worst_x - $die_x0) / $step)}]
set line [expr {int(($die_y1 - $worst_y) / $step)}]
frame [expr {$column - 9}] [expr {$line - 9}] [expr {$column + 10}] [expr {$line + 10}] $colour_ink
frame [expr {$column - 8}] [expr {$line - 8}] [expr {$column + 9}] [expr {$line + 9}] $colour_white
frame [expr {$column - 7}] [expr {$line - 7}] [expr {$column + 8}] [expr {$line + 8}] $colour_ink

# COLOUR SCALE
# Three-by-five digits, drawn twice their size, under ticks every 5 um.
set glyphs {
  0 {111 101 101 101 111} 1 {010 110 010 010 111} 2 {111 001 111 100 111} 3 {111 001 111 001 111}
  4 {101 101 111 001 001} 5 {111 100 111 001 111} 6 {111 100 111 101 111} 7 {111 001 001 001 001}
  8 {111 101 111 101 111} 9 {111 101 111 001 111} > {100 010 001 010 100}
}
proc lettering {x y string} {
  global glyphs colour_ink
  foreach character [split $string ""] {
    set line $y
    foreach bits [dict get $glyphs $character] {
      set column $x
      foreach bit [split $bits ""] {
        if {$bit} { paint $column $line [expr {$column + 2}] [expr {$line + 2}] $colour_ink }
        incr column 2
      }
      incr line 2
    }
    incr x 8
  }
}

set bar_x 16
set bar_y [expr {$map_height + 8}]
set bar_scale 4
for {set level 0} {$level <= $levels} {incr level} {
  set x [expr {$bar_x + $level * $bar_scale}]
  paint $x $bar_y [expr {$x + $bar_scale}] [expr {$bar_y + 12}] $level
}
set beyond_x [expr {$bar_x + ($levels + 1) * $bar_scale + 12}]
paint $beyond_x $bar_y [expr {$beyond_x + 32}] [expr {$bar_y + 12}] $colour_beyond
frame [expr {$bar_x - 1}] [expr {$bar_y - 1}] [expr {$bar_x + ($levels + 1) * $bar_scale + 1}] [expr {$bar_y + 13}] $colour_ink
frame [expr {$beyond_x - 1}] [expr {$bar_y - 1}] [expr {$beyond_x + 33}] [expr {$bar_y + 13}] $colour_ink
for {set tick 0} {$tick <= $reach_limit} {incr tick 5} {
  set x [expr {$bar_x + int($tick / $reach_limit * $levels) * $bar_scale}]
  paint $x [expr {$bar_y + 12}] [expr {$x + 1}] [expr {$bar_y + 17}] $colour_ink
  lettering [expr {$x - 4 * [string length $tick] + 1}] [expr {$bar_y + 20}] $tick
}
lettering [expr {$beyond_x + 4}] [expr {$bar_y + 20}] >[expr {int($reach_limit)}]

proc chunk {kind data} {
  return [binary format I [string length $data]]$kind$data[binary format I [zlib crc32 $kind$data]]
}
set raw ""
foreach line $image { append raw \x00 [binary format c* $line] }
set stream [open $work/spare_reach.png wb]
puts -nonewline $stream "\x89PNG\r\n\x1a\n"
puts -nonewline $stream [chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
puts -nonewline $stream [chunk PLTE [binary format c* $palette]]
puts -nonewline $stream [chunk IDAT [zlib compress $raw 9]]
puts -nonewline $stream [chunk IEND ""]
close $stream
puts "spare_reach: map in $work/spare_reach.png, figures in $work/spare_reach.csv and $work/spare_clusters.csv"

if {$failures} {
  puts "spare_reach: [expr {$failures == 1 ? "1 failure" : "$failures failures"}]"
  exit 1
}
puts "spare_reach: passed"
