# CLOCK WIRES
# The trunk routes on M5 and M6, at their resistance (15 ohm/um on average), but with about
# 0.12 fF/um where the platform's layer table has 0.17. That table fits dense signal
# routing; the extracted trunk of run route_effbf4f has less coupling. With 0.17 the tree
# built the register trunk 20 ps too slow against the gated branches.
set_wire_rc -clock -resistance 0.0152 -capacitance 0.120

# SRAM CLOCKS
source $::env(DESIGN_DIR)/sram_clocks.tcl
detach_sram_clocks
