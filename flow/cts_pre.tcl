# CLOCK WIRES
# Clock nets route on M5 and above (MIN_CLK_ROUTING_LAYER), so the tree is sized for M5
# and M6 wire, not for the platform's average of 51 ohm/um.
set_wire_rc -clock -layers {M5 M6}

# SRAM CLOCKS
source $::env(DESIGN_DIR)/sram_clocks.tcl
detach_sram_clocks
