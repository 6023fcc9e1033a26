# SS LIBRARIES AND FUNCTIONAL CONSTRAINTS
source $kit/liberty_suppressions.tcl
foreach library [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_*.lib*]] {
  read_liberty $library
}
foreach macro {fakeram7_128x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty $kit/lib/NLDM/$macro.lib
}
read_sdc constraints/func.sdc
