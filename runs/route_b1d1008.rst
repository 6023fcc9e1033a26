Clean rebuild of b1d1008 for release 1.2 (route_b1d1008): SIGNOFF FAIL
=====================================================================

Commit b1d1008 (the code of 729c0c8: spare clusters, revision pairs, the metal-only ECO stage and
the drill, with the high-fanout repair of 7619a4c) was cloned afresh and built from an empty
build folder with one ``make signoff FLOW_THREADS=13 SIGNOFF_ARGS=--record``, with an empty home
folder, at the pinned thread count of each stage. It was meant as the sign-off run of release 1.2.
The verdict was SIGNOFF FAIL on ``electrical`` and ``faults``; every project check passed. The
figures that ``--record`` wrote into that clone's ``runs/signoff.csv`` were not taken into the
repository, since the run did not sign off.

Stages (times from the flow's log files)
----------------------------------------

=====================  =========  ==================================================
stage                  time       result
=====================  =========  ==================================================
synthesis              3 min      106,220 cells (the figure ``synth_cells``)
floorplan, placement   9 min      spare clusters and revision pairs placed
clock trees            8 min      1 clock gate moved 5.9 um, 593 leaves delayed,
                                  671 scan leaf changes, 1,366 hold buffers
global routing         11 min     683,654 um; 439 hold buffers; setup -0.1 ps
                                  (1 endpoint), hold +20.1 ps at SS, +8.5 ps at FF
detailed routing       18 min     0 violations
ECO                    7 min      16 threshold-voltage swaps (12 clock leaves);
                                  setup +15.1 ps, hold +10.5 ps SS, +2.8 ps FF
final report and GDS   6 min      108,923 cells, 55.5% of the core
views, sign-off, own   about 25   SIGNOFF FAIL: electrical, faults
=====================  =========  ==================================================

Flow log lines
--------------

.. code-block:: text

   [INFO FLW-0966] clock gates: u_learning.u_solver.u_bank_gate.u_icg moved 5.9 um to beside clkbuf_0_u_learning.u_solver.bank_clk
   [INFO FLW-0965] leaf delays: 593 leaves delayed (...), leaves of clk from 405.0 to 434.9 ps
   [INFO FLW-0954] scan order: 11377 links, 671 leaf changes, 0 into a leaf more than 2 ps later, chain wire 38.7 mm, 32 buffers removed
   [INFO RSZ-0032] Inserted 1366 hold buffers.
   [INFO GRT-0018] Total wirelength: 683654 um
   [INFO RSZ-0032] Inserted 439 hold buffers.
   [INFO FLW-0971] clock balance: 4 swaps, leaves of clk from 413.6 to 441.3 ps
   timing: slow setup worst slack -0.1 ps at u_learning.u_solver.take_i[22]$_DFFE_PP_/D   (global routing)
   timing: fast hold worst slack 8.5 ps at u_actuator.u_index.index[5]$_SDFF_PP1_/D        (global routing)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0980] eco before: slow setup worst slack -8.4 ps at u_learning.gen_lane[0].u_lane.digits_q[7]$_DFF_P_/D
   [INFO FLW-0980] eco after: slow setup worst slack 15.1 ps at u_learning.gen_lane[0].u_lane.save_re[13]$_DFF_P_/D
   [INFO FLW-0980] eco after: slow hold worst slack 10.5 ps at u_learning.u_basis.z12[2][18]$_DFF_P_/SI
   [INFO FLW-0980] eco after: fast hold worst slack 2.8 ps at u_learning.u_neq.u_macro/addr_in[6]
   [INFO FLW-0983] eco: 16 cells at another threshold voltage (12 clock leaf swaps, 4 for setup and hold) in 375 s

Sign-off
--------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 294 s
           fail slew/func/SS: 1 pins over; worst u_learning.u_solver.g_set[0].g_lane[1].u_v_gate.u_icg/ENA 0.3562 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_learning.u_solver.g_set[0].g_lane[1].u_v_gate.u_icg/ENA 0.3562 ns (at most 0.32)
   PASS  slack        45 of 45 items passed, 301 s
   PASS  drc          3 of 3 items passed, 867 s
   PASS  lvs          7 of 7 items passed, 342 s
   PASS  routing      6 of 6 items passed, 871 s
   PASS  rtl          7 of 7 items passed, 1348 s
           note: not a full proof: 3 of 35492 compare points rest on 20000 random cycles (u_apb.bus_addr[11], u_apb.hold_addr[11], u_learning.u_solver.me_index[0][0])
   ERROR faults       8 of 9 items passed, 494 s
           error slvt_over_share: the fault's build failed, which is no catch (...): [ERROR ODB-0368] Attempt to change master of dont_touch instance spare_04_inv3
   figures: ... cell_area_um2=13984 wire_length_um=5.2014e+05 power_mw=82.886 setup_slack_ns=0.015091 hold_slack_ns=0.002811 ...
   SIGNOFF FAIL fedaia_dpd (not signed off): 27 passed; failed: electrical, faults; not applicable: frozen, antenna, rebuilt, levels, record

The other 21 checks passed (lock, placement, size, structure, grid, design, bench, crossings,
coverage, equiv, parasitics, corners, macros, clocks, constrained, sdc, exceptions, power,
gatesim, ir, mutants, goals).

The project's own checks all passed::

   targets: ok   slvt_share 6.6% SLVT (7243 of 108923 cells), limit 28%
   targets: ok   utilization 55.5% of the core in 6_final.odb
   targets: ok   clock_skew_clk clk: insertion 401 to 436 ps over 10764 flops, skew 35 ps, limit 40 ps
   targets: ok   clock_skew_fb_clk fb_clk: insertion 205 to 214 ps over 538 flops, skew 9 ps, limit 40 ps
   targets: ok   clock_skew_pclk pclk: insertion 90 to 94 ps over 98 flops, skew 4 ps, limit 40 ps
   check_floorplan: ok   scan: 16 chains, 11377 flops (largest 785)
   scan_shift: PASS 16 chains
   spare_reach: ok   area: 1606 spare cells, 190.5 um2, 1.36% of 13984.4 um2 of standard cells, aim 137 to 275 um2
   spare_reach: ok   reach: worst 24.62 um at (125.01, 20.66) in ROW_68_1 from cluster 07, limit 25.0 um
   revision: read 0x31, expected 0x31
   four_state: PASS control outputs and their registers are known after reset

Causes
------

``electrical``: read on the final database with the SS libraries and the final SPEF. The enable
net of ``u_learning.u_solver.g_set[0].g_lane[1].u_v_gate`` has one load, the clock gate at
(202, 33) um, and its driver ``_189188_`` (NOR2x1_ASAP7_75t_R) stands at (195, 113) um: 80 um
of wire, 21.3 fF routed, 346 ps of slew at the driver and 356 ps at ENA. The path itself has
448 ps of setup slack. The repairs at the tree and at global routing judge slew on the placement
and global-route estimates and left this net alone; no step after detailed routing repairs slew
(the flow's ECO stage swaps threshold voltages only). Not fixed in this session: the next run
needs a slew margin in the repair at global routing, or a slew repair in the ECO stage, and
the placement of that clock gate 80 um from its enable logic read from the placed database.

``faults``: the planted fault ``slvt_over_share`` swaps every logic cell to its SLVT twin, and
the database refuses a new master for a cell under dont_touch (the spares). Fixed in b324e2f:
the fault's input skips cells under dont_touch. On this run's final database the fixed input
swapped 100,170 cells and ``targets`` failed ``slvt_share`` at 98.6%, as the fault expects.

The drill on this build
-----------------------

``make drill FLOW_THREADS=8 ECO_THREADS=8 DRILL_ARGS=--record`` ran on this build and stopped in
the metal-only ECO stage, before its sign-off run:

.. code-block:: text

   [INFO FLW-1109] metal eco: patched database and 14 touched nets written to build/eco/drill/work in 25.0 s
   [INFO FLW-1124] metal eco route: 108264 nets held as special wiring (1461 clock nets, 1840285 shapes), 14 touched nets to route
   [INFO FLW-1129] metal eco route: 14 touched nets routed, 0 markers, 0 antenna violations, 77.4 s
   [INFO FLW-1158] metal eco: DRC round 1 of 4: 7 new markers on touched nets, 0 new among untouched nets alone, 31 of the input, 14.7 s
   [INFO FLW-1131] metal eco route: round 2, 7 routing obstructions from the DRC of the merged database
   [ERROR FLW-1127] metal eco route: detailed routing left 2 DRC markers (build/eco/drill/work/drc.rpt)

Both markers of round 2 are shorts on M2 between the touched net ``net11950`` (the reset net of
the drill's register) and the obstructions that round 1's markers had placed, at (112.71, 122.72)
and (119.62, 122.67) um: an obstruction over a marker that lies on a touched net's own pin access
cannot be routed around. The stage's retry needs obstructions that leave the touched nets' pin
shapes clear, or a rip-up of the neighbour's side instead. Open; no drill record was made.

The layout picture of this run's final database is ``runs/route_b1d1008.png`` (from
``scripts/layout_png.py``).
