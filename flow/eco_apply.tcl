source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# SWAPS
set block [ord::get_db_block]
set input [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
set count 0
foreach line [split [read $input] "\n"] {
  if {$line eq ""} continue
  lassign $line name master
  set inst [$block findInst $name]
  set cell [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} { utl::error FLW 985 "eco: cannot swap $name to $master" }
  $inst swapMaster $cell
  incr count
}
close $input
utl::info FLW 984 "eco: $count threshold-voltage swaps applied to the routed database"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
