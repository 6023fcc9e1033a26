# SUPPLY CHECK
# Every supply net must reach its M9 pins from every rail, tap and SRAM.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
