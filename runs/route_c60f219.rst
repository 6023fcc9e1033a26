Routing and first full sign-off run of c60f219
==============================================

The build folder was empty at the start. ``make place``, ``make grt`` and ``make gds`` at 12
threads rebuilt the frozen RTL (c60f219) with the flow of a99a2d4. Placement and the tree
gave the figures of runs place_c60f219 and grt_c60f219 again (+1.6 and +2.8 ps), and global
routing, now at 12 threads instead of 6, gave +1.2 ps setup and +8.8 ps hold. Detailed routing, filler,
the final report and the GDS then ran to the end for the first time. ``signoff run`` with
every check and ``--record``, then ``make -f scripts/checks.mk own-checks``, ran on that
GDS and database with the bench of c9f02aa, which is what ``make signoff`` runs. Because the
clock-tree scripts had changed in the checkout by then, the two commands were started by
hand rather than through ``make signoff``.

.. image:: route_c60f219.png

Detailed routing
----------------

Routing converged in five iterations and then kept four markers to the last of its 64
iterations, in 69 minutes:

=========  ==========
iteration  violations
=========  ==========
1          25,847
2          3,394
3          2,401
4          108
5          9
6 to 64    4
=========  ==========

.. code-block:: text

   violation type: Metal Spacing
   	srcs: inst:u_table_banks.u_tab_b1.u_macro net:u_table_banks.u_tab_b0.rd_out\[0\]
   	bbox = (58.8800, 116.6400) - (58.9040, 116.6880) on Layer M4

Each of the four lies between a table bank's ``rd_out[0]`` pin, 48 nm above the bank's lower
edge, and the M4 obstruction of the bank abutted below it. That obstruction is wide metal,
which needs 72 nm from a minimum-width shape, so no wiring can clear it. The banks of a
column now stand 0.96 um (20 M4 tracks) apart (``plan_bank_gap`` in ``flow/plan.tcl``).

Final report
------------

=====================  ==================  ================
figure                 global routing      final (extracted)
=====================  ==================  ================
setup WNS, SS          +1.2 ps             +12.9 ps
hold WNS, FF           +8.8 ps             -4.4 ps, 9 endpoints
wire length            669,330 um (GRT)    502,542 um
vias                                       1,032,909
cell area                                  20,744 um^2, 55%
=====================  ==================  ================

The nine hold misses are scan inputs (``SI``), such as
``u_learning.gen_lane[0].u_lane.b_i_0[4]``. Extraction took up to 13 ps of hold slack from
them against the global-route estimate, more than the 10 ps margin of the repair. The
global-route stage now repairs hold with a 25 ps margin (``flow/global_route_pre.tcl``).

Sign-off run
------------

.. code-block:: text

   SIGNOFF FAIL fedaia_dpd (not signed off): 23 passed; failed: rtl, structure, crossings, routing, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, record
   fail hold/func/FF: -0.004357 ns (at least 0), u_learning.u_fb_fifo.u_sync_wr_ptr.q[1]$_DFF_P_/QN to u_learning.gen_lane[0].u_lane.b_i_0[4]$_DFF_P_/SI; 9 of 23393 endpoints miss, by 0.02449 ns in all
   fail slew/func/TT: 71.258 ps (at most 60), u_learning.u_sweep.gen_lane[1].last_pipe[0]$_SDFF_PP0_/CLK; 19 of 11259 pins over
   fail registers: 2847 of 11218 registers' next states differ from the RTL
   drop/VDD: 1.326 % (at most 3), 8.35 mV at u_table_banks.u_tab_b1.u_macro (67.24, 105.84)

==========  ======  =======================================================================
check       result  figure, cause and what follows
==========  ======  =======================================================================
slack       fail    hold -4.4 ps at FF in func and shift, 9 scan inputs; setup +12.9 ps at
                    SS. Larger hold margin at global routing
clocks      fail    clock slew 71.3 ps at TT against 60 ps at 19 pins of one leaf, which
                    also drove the clock pin of ``u_cap_fb`` 86 um away. SRAM clock pins
                    now have leaf buffers of their own (run cts_skew)
routing     fail    the four M4 spacing markers above; opens and shorts 0 of 110,254 nets
rtl         fail    2,847 of 11,218 registers differ and 288 SRAM inputs, with 478 RTL and
                    324 netlist registers unpaired (re-encoded state registers such as
                    ``u_capture.mode``, and removed or merged carry-save bits)
structure   fail    ``paddr[1:0]`` and ``pprot`` unread, as the interface states. Now listed
                    under ``[[allow]]`` with that reason
crossings   fail    the last reset entry named the synchronizers' ``stage2`` flops, which
                    the second review moved behind two retiming flops. Now ``retime2``
others      pass    lock, design, bench, coverage, mutants, gatesim (24 of 24 on both
                    netlists), size, equiv, placement, macros, grid, power (81.3 mW at SS),
                    ir (1.33% VDD, 1.16% VSS), drc (0 beyond the stock rules, 87 of 435
                    windows), lvs, corners, parasitics, electrical, sdc, constrained,
                    exceptions, goals, faults (3 of 3)
==========  ======  =======================================================================

``signoff run --only crossings,structure`` on the same database with the two corrected
entries passed both (12 of 12 and 7 of 7). The other four misses went into
``signoff/pending`` with these figures, and the routing and clock-slew rows left it again
after run route_effbf4f passed both checks. ``runs/signoff.csv`` holds the figures of this run.

The project's own checks passed on ``6_final.odb``: the scan shift through all 16 chains,
the four-state reset run (1,565 reset bits of 395 registers), the floorplan and scan check,
SLVT 8.9% and utilization 55.1%. The clk skew with extracted parasitics is 62 ps (insertion
363 to 425 ps) against 40 ps, and stays open under ``clock_skew_clk``.

Hold ECO trial
--------------

A scripted ECO on the routed database was tried on a copy at 4 threads: extraction in a
session of its own, then ``repair_timing -hold`` on that SPEF, legalization, incremental
global routing and detailed routing of the touched nets. The repair met hold at FF with 5
buffers and one resized cell (+10.0 ps with the 10 ps margin), but detailed routing stopped
both times, ten minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin u_regs.fb_timeout\[4\]$_SDFFE_PN0P_/SE does not have access point

The first trial let legalization move 1,658 nets' worth of cells; the second locked every
unchanged cell and still touched 758 nets, so the repair changed about 375 cells beyond
those it reports. A third, with every existing cell ``dont_touch``, stopped in the repair
(RSZ-3009). The ECO stage is therefore not in the flow yet, and the hold misses are taken
back to the global-route repair instead.

The rtl check was then run alone on the synthesized netlist (``1_synth.odb``, through a
copy of the configuration that was not kept): 2,859 of 11,227 registers differ there too,
and 2,989 after a synthesis with ``-nofsm``. The differences come from synthesis, not from
layout, and FSM extraction is not their cause.

Not checked: detailed routing with the bank gap, the new clock tree (run cts_skew) and the
25 ps hold margin together (run route_effbf4f has the first two); what in synthesis leaves
the rtl check's registers unpaired; the DRC deck outside the 87 windows it sampled.
