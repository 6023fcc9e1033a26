Trial of the spare cells and revision pairs (a70c7b7)
=====================================================

The flow with spare clusters and the metal-programmable revision was run once from synthesis to GDS in a
development build folder (``make synth``, ``make cts``, ``make gds``, each stage at its pinned thread count), to
judge the spare plan at placement and global routing and to give the drill a routed database before any release
build. It is a trial, not a sign-off run of the block. Its flow is that of commit a70c7b7 with one difference: the
trial's spare step set dont_touch on each cell as it was made, so the supplies of all 1,622 spare and revision
cells were left open (``global_connect`` skips dont_touch cells, design review row 56). A one-off script lifted
the marks on the tree database, ran ``global_connect`` and set them again (0 open supply pins after it), and the
stages from global routing on ran from there. Commit a70c7b7 does the same inside the spare step.

Two earlier attempts stopped at the first global placement: the spare step could not read its tables (ORFS
sources the hook inside a procedure) and used the placement status FIXED, which OpenDB calls FIRM. A third was
stopped after global placement, because the 146 spare flops on the root net of ``scan_en`` gave::

   timing: slow setup worst slack -755.1 ps at spare_46_flop0/SE
   timing: 11307 setup and 114 hold endpoints failing

Each spare flop now takes the scan enable of its nearest scan flop (design review row 57).

Spares and revision pairs
-------------------------

.. code-block:: text

   [INFO FLW-0903] die: 16 revision cells kept
   [INFO RSZ-0042] Inserted 31 tie TIELOx1_ASAP7_75t_L instances.   (the same 31 and 19 as release 1.1)
   [INFO FLW-0955] spares: 73 clusters (39 on the lattice), 1606 cells, 190.5 um2, flops by clock clk 70 fb_clk 2 pclk 1
   [INFO FLW-0945] scan: chain 14 in fb_clk, 530 flops
   [INFO FLW-0945] scan: chain 15 in pclk, 92 flops

The project's own checks on the routed database (``make -f scripts/checks.mk own-checks``):

.. code-block:: text

   spare_reach: ok   clusters: 73 complete (00 to 72), 22 cells each
   spare_reach: ok   area: 1606 spare cells, 190.5 um2, 1.36% of 13988.2 um2 of standard cells, aim 137 to 275 um2
   spare_reach: ok   reach: worst 24.62 um at (125.01, 20.66) in ROW_68_1 from cluster 07, 433971 samples on 1971 rows, limit 25.0 um
   revision: read 0x31, expected 0x31
   targets: ok   clock_skew_clk clk: insertion 397 to 433 ps over 10764 flops, skew 36 ps, limit 40 ps
   targets: ok   clock_skew_fb_clk fb_clk: insertion 201 to 209 ps over 538 flops, skew 8 ps, limit 40 ps
   targets: ok   slvt_share 6.7% SLVT (7336 of 108916 cells), limit 28%
   targets: ok   utilization 55.5% of the core in 6_final.odb
   check_floorplan: ok   scan: 16 chains, 11377 flops   (largest chain 786)
   scan_shift: PASS 16 chains
   four_state: PASS control outputs and their registers are known after reset

The distance map (``runs/trial_a70c7b7_spare_reach.png``) shows the lattice diamonds and the clusters that the
fill step added along the north and south edges and beside the macros. The worst point, 24.6 um from cluster 07,
leaves 0.4 um of margin. The layout picture of the final database (``runs/trial_a70c7b7.png``) frames the
clusters in magenta and the revision pairs, all eight beside the register file's read logic, in black.

Stages against release 1.1
--------------------------

====================================  ==============================  ==============================
figure                                release 1.1 (route_2d93b5b)     trial of a70c7b7
====================================  ==============================  ==============================
placement, setup at SS                -13.4 ps, 33 endpoints          -4.1 ps, 1 endpoint
tree stage, clk spread (estimate)     33.7 ps, mean 368.4 ps          34.7 ps, mean 391.1 ps
leaf delays                           292 leaves delayed              593 leaves delayed
hold buffers, tree + global route     1,513 + 418                     1,374 + 427
global route, setup at SS             -8.3 ps, 9 endpoints            -0.7 ps, 1 endpoint
global route overflow                 0                               0 (M2 36.6%, M3 32.2%)
detailed route                        0 markers                       0 markers, 519,525 um of wire
ECO threshold-voltage swaps           45 (clock balance)              15 (12 clock leaf, 3 setup)
final, setup and hold (flow's report) +14.0, +16.7 SS, +3.2 FF ps     +10.4, +9.7 SS, +1.1 FF ps
clk skew and insertion (own check)    35 ps, 381 to 416 ps            36 ps, 397 to 433 ps
standard-cell area                    13,737.9 um^2                   13,988.2 um^2 (+250.3)
cells (own count, no fill or taps)    106,870 placed                  108,916
====================================  ==============================  ==============================

The clk tree came out about 16 ps later at every leaf. Before the leaf delays its leaves ran from 369.1 to
433.6 ps, against 362.5 to 411.3 ps in release 1.1, so the target rose to 421.6 ps and 593 of 613 leaves were
delayed. The latest registers are functional (the solver's, at 432.5 ps), and the spare flops lie between 396.9
and 432.5 ps, inside the spread of their leaves. The skew met its 40 ps with 4 ps to spare. The extra leaf delay
buffers cost power, which the drill's sign-off run measures.

Sign-off checks on the placed database
--------------------------------------

``signoff run`` with ``--only rtl,equiv,gatesim`` on a copy of the configuration whose ``files.odb`` named the
placed database with spares:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 148 s
   PASS  gatesim      24 of 24 items passed, 1652 s
   PASS  rtl          7 of 7 items passed, 2926 s
         note: not a full proof: 3 of 35519 compare points rest on 20000 random cycles (u_apb.bus_addr[11], u_apb.hold_addr[11], u_learning.u_solver.me_index[0][0])

The spare flops appear in neither check's list of open points: with ``scan_en`` held at 0 they load their tied D
and drive only the next flop's scan input, which nothing compares. No full sign-off run was made on the trial's
routed database. The drill's sign-off run reads its ECO database, which differs from it in 13 nets.
