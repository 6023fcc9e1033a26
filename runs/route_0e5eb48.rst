Clean rebuild of 0e5eb48 for release 1.2 (route_0e5eb48): SIGNOFF PASS
======================================================================

Commit 0e5eb48 (the code of route_b1d1008 with the slew pass in the flow's ECO stage and the fixed
planted fault ``slvt_over_share``) was cloned afresh and built from an empty build folder with one
``make signoff FLOW_THREADS=13 SIGNOFF_ARGS=--record``, with an empty home folder, at the pinned
thread count of each stage. The run took 1 h 50 min (18:03 to 19:53), with a scratch build of the
same commit running beside it for part of that time. The verdict was SIGNOFF PASS with 29 checks
passed, and the project's own checks all passed. The figures that ``--record`` wrote into the
clone's ``runs/signoff.csv`` are the repository's record.

Up to detailed routing the run repeats route_b1d1008 exactly (same cells, hold buffers, wire
length and router result), as the pinned thread counts give. Only the ECO stage differs.

Stages (times from the flow's log files)
----------------------------------------

=====================  ==================================================
stage                  result
=====================  ==================================================
synthesis              106,217 cells (the figure ``synth_cells``)
floorplan, placement   73 spare clusters and 8 revision pairs placed
clock trees            1,366 hold buffers
global routing         683,654 um; 439 hold buffers; setup -0.1 ps
                       (1 endpoint), hold +20.1 ps at SS, +8.5 ps at FF
detailed routing       0 violations
ECO                    17 threshold-voltage swaps (12 clock leaves, 4 for
                       setup and hold, 1 for slew); setup +15.1 ps,
                       hold +10.5 ps SS, +2.8 ps FF
final report and GDS   108,923 cells, 55.5% of the core
=====================  ==================================================

Flow log lines
--------------

.. code-block:: text

   [INFO RSZ-0032] Inserted 1366 hold buffers.
   [INFO GRT-0018] Total wirelength: 683654 um
   [INFO RSZ-0032] Inserted 439 hold buffers.
   [INFO FLW-0971] clock balance: 4 swaps, leaves of clk from 413.6 to 441.3 ps
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0980] eco before: slow setup worst slack -8.4 ps at u_learning.gen_lane[0].u_lane.digits_q[7]$_DFF_P_/D
   [INFO FLW-0989] eco slew: 1 pins over their slew limit before: {u_learning.u_solver.g_set[0].g_lane[1].u_v_gate.u_icg/ENA}
   [INFO FLW-0989] eco slew: round 1, 1 drivers one flavor faster, 0 pins over their limit
   [INFO FLW-0980] eco after: slow setup worst slack 15.1 ps at u_learning.gen_lane[0].u_lane.save_re[13]$_DFF_P_/D
   [INFO FLW-0980] eco after: slow hold worst slack 10.5 ps at u_learning.u_basis.z12[2][18]$_DFF_P_/SI
   [INFO FLW-0980] eco after: fast hold worst slack 2.8 ps at u_learning.u_neq.u_macro/addr_in[6]
   [INFO FLW-0983] eco: 17 cells at another threshold voltage (12 clock leaf swaps, 4 for setup and hold) in 444 s

The log line FLW-0983 counts the slew swap among the 17 cells but names only the clock-leaf and
timing swaps.

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 302 s
           slew/func/SS 0 pins over; worst _165013_/B 0.3183 ns (at most 0.32)
   PASS  slack        45 of 45 items passed, 304 s
           setup/func/SS 0.015091 ns, u_learning.gen_lane[0].u_lane.b_q_0[3]$_DFF_P_/QN to u_learning.gen_lane[0].u_lane.save_re[13]$_DFF_P_/D
           hold/func/SS 0.006845 ns, scan_in[8] to u_learning.u_basis.z12[2][18]$_DFF_P_/SI
           hold at FF 0.002811 ns (the figure hold_slack_ns)
   PASS  clocks       22 of 22 items passed, 678 s   (register skew 35.9 ps, mean clk arrival 393.2 ps at SS, clock slew 47.8 ps)
   PASS  ir           2 of 2 items passed, 731 s     (VDD 1.17%, VSS 1.07%)
   PASS  routing      6 of 6 items passed, 739 s     (0 opens, 0 shorts, 0 rule violations)
   PASS  drc          3 of 3 items passed, 826 s
   PASS  lvs          7 of 7 items passed, 320 s
   PASS  rtl          7 of 7 items passed, 1358 s
           note: not a full proof: 3 of 35492 compare points rest on 20000 random cycles (u_apb.bus_addr[11], u_apb.hold_addr[11], u_learning.u_solver.me_index[0][0])
   PASS  faults       9 of 9 items passed, 482 s   (slvt_over_share: 'targets: FAIL slvt_share')
   figures: cell_area_um2=13984.4 wire_length_um=520144 power_mw=82.886 leakage_power_mw=2.285
            clock_power_mw=6.787 setup_slack_ns=0.015091 hold_slack_ns=0.002811 placed_cells=108923
   SIGNOFF PASS fedaia_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The other checks passed as well: lock, design, bench, coverage, mutants, gatesim, size, equiv,
structure, crossings, placement, macros, grid, power, corners, parasitics, sdc, constrained,
exceptions, goals.

The worst slew left at SS is 318.3 ps against 320 ps on ``_165013_/B``: it passes with 1.7 ps,
and the slew pass of the ECO stage acts only on pins over the limit, so a small change in the
routing can bring a violation back. It is listed as a weakness (design review row 63).

The project's own checks all passed::

   targets: ok   slvt_share 6.6% SLVT (7243 of 108923 cells), limit 28%
   targets: ok   utilization 55.5% of the core in 6_final.odb
   targets: ok   clock_skew_clk clk: insertion 401 to 436 ps over 10764 flops, skew 35 ps, limit 40 ps
   targets: ok   clock_skew_fb_clk fb_clk: insertion 205 to 214 ps over 538 flops, skew 9 ps, limit 40 ps
   targets: ok   clock_skew_pclk pclk: insertion 90 to 94 ps over 98 flops, skew 4 ps, limit 40 ps
   check_floorplan: ok   utilization at floorplan 52.6%
   check_floorplan: ok   scan: 16 chains, 11377 flops (the largest of the 16 chain lines: 785)
   scan_shift: PASS 16 chains
   spare_reach: ok   clusters: 73 complete (00 to 72), 22 cells each
   spare_reach: ok   area: 1606 spare cells, 190.5 um2, 1.36% of 13984.4 um2 of standard cells, aim 137 to 275 um2
   spare_reach: ok   flops by clock: clk 140, fb_clk 4, pclk 2
   spare_reach: ok   reach: worst 24.62 um at (125.01, 20.66) in ROW_68_1 from cluster 07, limit 25.0 um
   revision: read 0x31, expected 0x31
   four_state: PASS control outputs and their registers are known after reset

The layout picture of this run's final database is ``runs/route_0e5eb48.png`` (from
``scripts/layout_png.py``): spare clusters framed in magenta, the revision tie pairs in black.
