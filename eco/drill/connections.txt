# DRILL: REVISION 0x32 AND OVERRUN ON CONSECUTIVE MESSAGES
# Cluster 35 lies about 10 um from the scheduler's ev_overrun and message_valid registers.
net drill_pair
net drill_one
net drill_overrun_d

# message_valid_last, the spare flop's QN is its inverse
connect spare_35_flop0 D _047236_

# pair = message_valid and message_valid_last, a NOR of the two QN outputs
connect spare_35_nor0 A spare_35_flop0_qn
connect spare_35_nor0 B _002492_
connect spare_35_nor0 Y drill_pair

# new D of ev_overrun = (pair and rst_n) or the old D. The old D is the AND3 _188598_, whose
# input C is a buffer of the core reset.
connect spare_35_tiehi H drill_one
connect spare_35_mux A1 drill_pair
connect spare_35_mux A2 @_188598_/C
connect spare_35_mux B1 _016191_
connect spare_35_mux B2 drill_one
connect spare_35_mux Y drill_overrun_d
move u_scheduler.ev_overrun$_SDFF_PN0_ D drill_overrun_d

# REVISION 0x31 TO 0x32
# The two cells of bits 0 and 1 swap nets, so the bit's net goes to the other value and the
# cell that leaves it keeps the open net. A cell left with no net at all would drop out of
# the netlist. The nets keep their first names.
connect u_regs.u_revision.gen_bit[0].u_low L u_regs.u_revision.gen_bit[0].high
connect u_regs.u_revision.gen_bit[0].u_high H u_regs.u_revision.gen_bit[0].low
connect u_regs.u_revision.gen_bit[1].u_high H u_regs.u_revision.gen_bit[1].low
connect u_regs.u_revision.gen_bit[1].u_low L u_regs.u_revision.gen_bit[1].high
