# Hand-written bad input for the spare reach check. The cluster whose nearest neighbour is
# farthest away is moved onto the cluster farthest from it, so that every cluster stays whole
# and a hole opens where it stood.
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/flow/results/asap7/fedaia_dpd/base"}]
set database $results/3_place.odb
if {[file exists $results/6_final.odb]} { set database $results/6_final.odb }
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLUSTERS
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} { dict lappend members $index $inst }
}
if {[dict size $members] < 2} { error "spare_far: fewer than two spare clusters in $database" }

set centres [dict create]
dict for {index insts} $members {
  set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
  dict set centres $index [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
proc distance {a b} {
  lassign [dict get $::centres $a] ax ay
  lassign [dict get $::centres $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# MOVE
set moved ""
set gap -1
foreach index [dict keys $centres] {
  set nearest [tcl::mathfunc::min {*}[lmap other [dict keys $centres] {
    expr {$other eq $index ? 1e18 : [distance $index $other]}
  }]]
  if {$nearest > $gap} {
    set moved $index
    set gap $nearest
  }
}
set target ""
set farthest -1
foreach other [dict keys $centres] {
  if {[distance $moved $other] > $farthest} {
    set target $other
    set farthest [distance $moved $other]
  }
}

# By the vector between the two tie-low cells, which keeps the rows' orientation. Neither
# a fixed nor a dont_touch cell can be moved, so both are lifted for the move.
lassign [[$block findInst spare_${moved}_tielo] getLocation] from_x from_y
lassign [[$block findInst spare_${target}_tielo] getLocation] to_x to_y
foreach inst [dict get $members $moved] {
  set kept [$inst isDoNotTouch]
  set status [$inst getPlacementStatus]
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $to_x - $from_x}] [expr {$y + $to_y - $from_y}]
  $inst setPlacementStatus $status
  $inst setDoNotTouch $kept
}
puts [format "spare_far: cluster %s (nearest neighbour %.1f um) moved onto cluster %s, %.1f um away, in %s" \
  $moved [expr {double($gap) / $dbu}] $target [expr {double($farthest) / $dbu}] $database]
write_db $database
