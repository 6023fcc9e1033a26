# DRILL: REVISION 0x32 AND OVERRUN ON CONSECUTIVE MESSAGES
# Cluster 35 lies about 10 um from the scheduler's ev_overrun and message_valid registers.
net drill_pair
net drill_one
net drill_overrun_d

# message_valid_last, the spare flop's QN is its inverse
connect spare_35_flop0 D _047957_

# pair = message_valid and message_valid_last, a NOR of the two QN outputs
connect spare_35_nor0 A spare_35_flop0_qn
connect spare_35_nor0 B _002479_
connect spare_35_nor0 Y drill_pair

# new D of ev_overrun = (pair and rst_n) or the old D. The old D is the AND3 _188952_, whose
# input C is a buffer of the core reset.
connect spare_35_tiehi H drill_one
connect spare_35_mux A1 drill_pair
connect spare_35_mux A2 @_188952_/C
connect spare_35_mux B1 _016204_
connect spare_35_mux B2 drill_one
connect spare_35_mux Y drill_overrun_d
move u_scheduler.ev_overrun$_SDFF_PN0_ D drill_overrun_d

# REVISION 0x31 TO 0x32
# Bit 0 goes from its tie-high to its tie-low cell, bit 1 the other way. The nets keep their
# first names.
cut u_regs.u_revision.gen_bit[0].u_high H
connect u_regs.u_revision.gen_bit[0].u_low L u_regs.u_revision.gen_bit[0].high
cut u_regs.u_revision.gen_bit[1].u_low L
connect u_regs.u_revision.gen_bit[1].u_high H u_regs.u_revision.gen_bit[1].low
