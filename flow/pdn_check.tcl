[[ord::get_db_tech] findLayer M8] setDirection HORIZONTAL

# SUPPLY CHECK
# Every supply net must reach its M9 pins from every rail, tap and SRAM.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
