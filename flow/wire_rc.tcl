source $::env(PLATFORM_DIR)/setRC.tcl

# SIGNAL WIRE
# Horizontal and vertical wire take the length-weighted RC of the layers that global routing
# gave the signal nets in run route_effbf4f (M2 38%, M3 44%, M4 to M7 17%), in place of the
# platform's one figure for both directions (32 ohm/um, 0.173 fF/um).
set_wire_rc -signal -h_resistance 0.0385 -h_capacitance 0.1843 -v_resistance 0.0350 -v_capacitance 0.1552

# CLOCK WIRE
# Clock nets route on M5 and above (MIN_CLK_ROUTING_LAYER).
set_wire_rc -clock -layers {M5 M6}
