# ONE CORNER
# The libraries of one corner (stem SS or FF), the database, the functional constraints and the
# parasitics, with the clocks propagated: one corner a session, so that the fast corner is never
# timed with slow clock arrivals. Sourced with kit, stem, database and spef set.
source $kit/liberty_suppressions.tcl
foreach library [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${stem}_*.lib*]] {
  read_liberty $library
}
foreach macro {fakeram7_128x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty $kit/lib/NLDM/$macro.lib
}
read_db $database
read_sdc constraints/func.sdc
read_spef $spef
set_propagated_clock [all_clocks]
