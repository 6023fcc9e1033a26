# Hand-written bad input for the targets script. Every logic cell that has an SLVT twin is
# swapped to it in the database that the script reads, far over the 28% limit. Cells under
# dont_touch (the spare gates and ties, the revision pairs) keep their masters: the database
# refuses to change them (ODB-0368).
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/flow/results/asap7/fedaia_dpd/base"}]
set database $results/3_place.odb
if {[file exists $results/6_final.odb]} { set database $results/6_final.odb }
read_db $database
set db [ord::get_db]

# The SLVT cells are read in when the flow did not use them.
if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library build/kit/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} continue
  if {![regexp {^(\w+_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL" || [$twin getType] ne "CORE"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "slvt_swap: $swapped cells swapped to SLVT in $database"
write_db $database
