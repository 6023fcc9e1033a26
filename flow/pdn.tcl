# POWER GRID
# Rails on M1 and M2 and straps on M9, which are also the block's supply pins. M3 to M7 are
# left to signals. The rails and the SRAMs' M4 supply pins reach M9 through via stacks.
# There are no M8 straps: running along the rails, each would cut the stacks of the rails
# of the other net beneath it.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M9 pitch puts a strap of each net across the 8.36 um coefficient RAM wherever it
# stands. Via stacks keep a cut pitch of 0.114 um on every cut layer, which the V6 and V8
# spacing rules need.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 2.04 -pitch 6.48 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
define_pdn_grid -name sram -macro -cells {fakeram7_128x64 fakeram_256x128 fakeram7_256x32} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.114 0.114}
