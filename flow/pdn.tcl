# POWER GRID
# Rails on M1 and M2, straps on M8 and M9, and the M9 straps are also the block's supply
# pins. M3 to M7 are left to signals. The rails and the SRAMs' M4 supply pins reach M8
# through via stacks.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M8 straps are drawn upright, each under the M9 strap of its net and joined to it over
# its whole length. Run along its preferred direction, an M8 strap would lie over rails of
# both nets and cut the stacks of the other net's rails beneath it (PDN-0179). The layer's
# direction is turned back after pdngen (flow/pdn_check.tcl).
[[ord::get_db_tech] findLayer M8] setDirection VERTICAL

# CORE GRID
# The strap pitch puts a strap of each net across the 8.36 um coefficient RAM wherever it
# stands. Stacks keep a cut pitch of 0.114 um on every cut layer, which the V6 and V8
# spacing rules need. Stacks are two cuts wide, because at the strap's full width their
# pads block M3, M5 and M7 for vertical wires over a third of the core.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 2.04 -pitch 6.48 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 2.04 -pitch 6.48 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M8} -cut_pitch {0.114 0.114} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
define_pdn_grid -name sram -macro -cells {fakeram7_128x64 fakeram_256x128 fakeram7_256x32} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M8} -cut_pitch {0.114 0.114} -max_columns 2
