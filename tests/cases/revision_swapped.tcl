# Hand-written bad input for the revision check. The net of revision bit 0 is moved to the
# other tie cell of its pair, as a metal change on the wrong cell would leave it.
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/flow/results/asap7/fedaia_dpd/base"}]
set database $results/3_place.odb
if {[file exists $results/6_final.odb]} { set database $results/6_final.odb }
read_db $database
set block [ord::get_db_block]

set high ""
set low ""
foreach inst [$block getInsts] {
  if {[regexp {u_revision\.gen_bit\\?\[0\\?\]\.u_(high|low)$} [$inst getName] -> side]} { set $side $inst }
}
if {$high eq "" || $low eq ""} { error "revision_swapped: bit 0 has no pair of tie cells in $database" }

set from [$high findITerm H]
set to [$low findITerm L]
if {[$from getNet] eq "NULL"} {
  set from [$low findITerm L]
  set to [$high findITerm H]
}
set net [$from getNet]
if {$net eq "NULL"} { error "revision_swapped: bit 0 has no net in $database" }

# Neither the cells nor their nets can be rewired while they are dont_touch. The open cell
# may sit on a net of its own, which goes.
set net_kept [$net isDoNotTouch]
$net setDoNotTouch 0
foreach inst [list $high $low] { $inst setDoNotTouch 0 }
set dangling [$to getNet]
if {$dangling ne "NULL"} {
  $dangling setDoNotTouch 0
  $to disconnect
  if {![llength [$dangling getITerms]] && ![llength [$dangling getBTerms]]} { odb::dbNet_destroy $dangling }
}
$from disconnect
$to connect $net
foreach inst [list $high $low] { $inst setDoNotTouch 1 }
$net setDoNotTouch $net_kept
puts "revision_swapped: net [$net getName] moved from [[$from getInst] getName] to [[$to getInst] getName] in $database"
write_db $database
