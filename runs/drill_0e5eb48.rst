The drill on release 1.2's build (drill_0e5eb48): SIGNOFF PASS
==============================================================

``make drill FLOW_THREADS=5 ECO_THREADS=5 DRILL_ARGS=--record`` ran on the checkout of release 1.2
(commit 61e5d20) and the build of run route_0e5eb48, beside the release's ``--release`` run. The drill
is not shipped: it sets the revision to 0x32 and makes two RFFE messages in consecutive cycles set
OVERRUN, with spare cluster 35 (one spare flop, one NOR2, one AO22 as a mux, the tie-high) and the
revision pairs of bits 0 and 1 (``eco/drill``). Timeline: synthesis of the patched RTL 20:10 to
20:12, the metal-only ECO stage 20:12 to 20:23 (664 s to its report), the project's checks, then
``signoff run signoff/drill.toml -j 5`` to 21:03: 53 minutes in all.

Sign-off of the drill
---------------------

.. code-block:: text

   PASS  frozen       5 of 5 items passed   (base layers, pins, pin order, outline, clock tree: 0 changes)
           figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=14
   PASS  equiv        6 of 6 items passed   (against the resynthesized patched RTL)
   PASS  rtl          7 of 7 items passed, 2228 s
           registers: 11771 of 11774 registers' next states proved equal to the RTL
           random: 0 differences from the RTL in 64 random runs of 20000 cycles
   PASS  bench        17 of 17 items passed (the patched testbench)
   PASS  gatesim      24 of 24 items passed
   PASS  slack        45 of 45 items passed (setup +15.1 ps at SS, hold +6.8 ps at SS, +2.8 ps at FF)
   PASS  electrical   13 of 13 items passed (worst slew 318.3 ps at SS on _165013_/B)
   PASS  routing      6 of 6 items passed   (0 opens of 108393 signal nets, 0 shorts, 0 rule violations)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed   (0 of 108395 nets open, 0 shorts)
   PASS  clocks       22 of 22 items passed (register skew 35.9 ps at SS, as released)
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS drill: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The other checks passed as well: lock, placement, size, structure, grid, design, parasitics,
corners, crossings, power, constrained, exceptions, sdc, macros, ir, coverage, mutants, goals.
``faults`` has nothing to judge in the drill's configuration (the release run catches the planted
faults), and the first ``--record`` of the drill writes its figures without comparing them.

The metal-only ECO stage
------------------------

From the stage's report (``scripts/metal_eco_report.py``):

.. code-block:: text

   steps: 18 (3 net, 0 cut, 14 connect, 1 move)
   
   nets touched by the description (pin set changed): 14
   neighbours routed again to clear DRC markers with touched nets: 5 (_005937_ _012152_ _046951_ _048080_ _066827_)
   nets whose wiring changed: 15, all of them touched or released: yes
   touched nets with the same wiring as before (no wire to route): spare_35_one u_regs.u_revision.gen_bit\[0\].low u_regs.u_revision.gen_bit\[1\].high
   untouched nets bit-identical in the DEF: 108376 of 108376 (clock nets 1461 of 1461)
   instances identical (name, master, status, location, orientation): 258089 of 258089; added 0
   ports identical: yes; supply nets identical: yes

   wire length of the touched nets: 80.244 um before, 159.216 um after, +78.972 um
     net                                                 before um   after um     change
     _002479_                                               13.050     26.625    +13.575
     _016204_                                                6.918     21.084    +14.166
     _047957_                                                5.979     17.736    +11.757
     drill_one                                               0.000      4.134     +4.134
     drill_overrun_d                                         0.000     13.548    +13.548
     drill_pair                                              0.000      1.806     +1.806
     net11950                                               43.659     63.831    +20.172
     spare_35_flop0_qn                                       1.440      1.926     +0.486
     spare_35_one                                            0.000      0.000     +0.000
     spare_35_tie                                            8.640      7.932     -0.708
     u_regs.u_revision.gen_bit\[0\].high                     0.270      0.162     -0.108
     u_regs.u_revision.gen_bit\[0\].low                      0.000      0.000     +0.000
     u_regs.u_revision.gen_bit\[1\].high                     0.000      0.000     +0.000
     u_regs.u_revision.gen_bit\[1\].low                      0.288      0.432     +0.144
   
   DRC of the merged database (check_drc around the input's box and the touched nets):
     round 1: 7 new markers on touched nets, 0 new among untouched nets alone, 31 of the input, 14.2 s, box (107.068 103.837) - (152.942 140.400) um
       touched   Corner Spacing/M2: _046951_ net11950 at (112.3070, 121.3920) - (112.3100, 121.4100) um
       touched   Corner Spacing/M2: _048080_ net11950 at (112.7030, 122.7420) - (112.7060, 122.7600) um
       touched   Corner Spacing/M2: _012152_ net11950 at (116.0920, 120.8880) - (116.0950, 120.9060) um
       touched   Corner Spacing/M2: _005937_ net11950 at (114.0400, 121.9320) - (114.0430, 121.9500) um
       touched   Corner Spacing/M2: _066827_ net11950 at (119.6560, 122.7060) - (119.6590, 122.7240) um
       touched   Corner Spacing/M3: _016204_ _030785_ at (121.8780, 130.5410) - (121.8960, 130.5440) um
       touched   Corner Spacing/M3: _047957_ clknet_3_1__leaf_pclk at (127.3860, 131.9330) - (127.4040, 131.9350) um
     round 2: 1 new markers on touched nets, 0 new among untouched nets alone, 35 of the input, 15.8 s, box (107.068 103.837) - (152.942 140.400) um
       touched   Corner Spacing/M3: _005937_ _046913_ at (113.6700, 121.9010) - (113.6880, 121.9010) um
     round 3: 0 new markers on touched nets, 0 new among untouched nets alone, 35 of the input, 16.9 s, box (107.068 103.837) - (152.942 140.400) um
     final: 0 new markers on touched nets, 0 new among untouched nets alone, 35 of the input
   GDS: build/eco/drill/flow/results/asap7/fedaia_dpd/base/6_final.gds, 139,686,578 bytes, +0.008% against the input's 139,674,744
   run time:
     apply (read, check, patch, write)            23.7 s
       of which DRC of the input                  14.6 s
     route, last round (session from DEF)         80.3 s
       of which holding the nets                  19.7 s
       of which global route                       1.0 s
       of which detailed route                    56.3 s
     merge, last round                             2.6 s
     DRC of the merged database, all rounds       46.9 s
     final report (ORFS do-6_report)             313.0 s
     GDS (ORFS do-gds)                            13.0 s
     whole stage, to this report                 664.0 s
   
   RESULT: PASS

The stage's report counts 15 nets whose wiring changed (11 of the 14 touched, the other three need no
wire, and 4 of the 5 released neighbours); sign-off's ``frozen`` counts 14 nets rerouted. The five
released neighbours are signal nets beside the drill's reset net (``net11950``), whose first-round
markers lay at that net's pin access; the M3 markers of ``_016204_`` and of a pclk leaf net got
obstructions, and the clock net kept its wiring.

The project's checks on the ECO database
----------------------------------------

.. code-block:: text

   targets: ok   slvt_share 6.6% SLVT (7243 of 108923 cells), limit 28%
   targets: ok   utilization 55.5% of the core in 6_final.odb
   targets: ok   clock_skew_clk clk: insertion 401 to 436 ps over 10764 flops, skew 35 ps, limit 40 ps
   targets: ok   clock_skew_fb_clk fb_clk: insertion 205 to 214 ps over 538 flops, skew 9 ps, limit 40 ps
   targets: ok   clock_skew_pclk pclk: insertion 90 to 94 ps over 98 flops, skew 4 ps, limit 40 ps
   revision: reading build/eco/drill/6_final.odb
   revision: read 0x32, expected 0x32
   revision: passed
   eco_paths: ok   slow setup _002479_                                   242.7 ps to u_table_builder.issuing$_SDFF_PP0_/D
   eco_paths: ok   slow hold  _002479_                                    72.4 ps to u_scheduler.wait_sample[1][15]$_DFFE_PP_/SI
   eco_paths: ok   slow setup _016204_                                   143.7 ps to u_scheduler.ev_overrun$_SDFF_PN0_/D
   eco_paths: ok   slow hold  _016204_                                   144.3 ps to u_scheduler.ev_overrun$_SDFF_PN0_/D
   eco_paths: ok   slow setup _047957_                                   242.7 ps to u_table_builder.issuing$_SDFF_PP0_/D
   eco_paths: ok   slow hold  _047957_                                   116.4 ps to spare_35_flop0/D
   eco_paths: ok   slow setup drill_overrun_d                            143.7 ps to u_scheduler.ev_overrun$_SDFF_PN0_/D
   eco_paths: ok   slow hold  drill_overrun_d                             89.2 ps to u_scheduler.ev_overrun$_SDFF_PN0_/D
   eco_paths: ok   slow setup drill_pair                                 697.3 ps to u_scheduler.ev_overrun$_SDFF_PN0_/D
   eco_paths: ok   slow hold  drill_pair                                  89.2 ps to u_scheduler.ev_overrun$_SDFF_PN0_/D
   eco_paths: ok   slow setup net11950                                    49.4 ps to u_scheduler.late_after[1]$_SDFF_PN0_/D
   eco_paths: ok   slow hold  net11950                                   470.9 ps to u_actuator.index_number[10]$_SDFFE_PN1P_/D
   eco_paths: ok   slow setup spare_35_flop0_qn                          742.9 ps to u_scheduler.ev_overrun$_SDFF_PN0_/D
   eco_paths: ok   slow hold  spare_35_flop0_qn                           41.4 ps to u_regs.next_age[5]$_SDFF_PN0_/SI
   eco_paths: ok   slow setup _046951_                                   688.3 ps to u_actuator.index_number[1]$_SDFFE_PN1P_/D
   eco_paths: ok   slow hold  _046951_                                    91.3 ps to u_actuator.index_number[1]$_SDFFE_PN1P_/D
   eco_paths: ok   slow setup _048080_                                   360.5 ps to u_scheduler.swap_sample[7]$_SDFFE_PN0P_/D
   eco_paths: ok   slow hold  _048080_                                   113.0 ps to u_scheduler.swap_sample[7]$_SDFFE_PN0P_/D
   eco_paths: ok   slow setup _012152_                                   217.6 ps to u_actuator.index_number[6]$_SDFFE_PN1P_/D
   eco_paths: ok   slow hold  _012152_                                   100.5 ps to u_actuator.index_number[6]$_SDFFE_PN1P_/D
   eco_paths: ok   slow setup _005937_                                   239.9 ps to u_table_banks.g_read[1].cross_term[14]$_SDFF_PN0_/D
   eco_paths: ok   slow hold  _005937_                                    50.2 ps to u_scheduler.swap_sample[6]$_SDFFE_PN0P_/SI
   eco_paths: ok   slow setup _066827_                                   275.2 ps to u_learning.u_capture.sample_number[13]$_SDFFE_PN0P_/D
   eco_paths: ok   slow hold  _066827_                                   124.6 ps to u_learning.u_capture.sample_number[13]$_SDFFE_PN0P_/D
   eco_paths: ok   fast hold  _002479_                                    31.6 ps to u_scheduler.wait_sample[1][15]$_DFFE_PP_/SI
   eco_paths: ok   fast hold  _016204_                                    65.6 ps to u_scheduler.ev_overrun$_SDFF_PN0_/D
   eco_paths: ok   fast hold  _047957_                                    56.3 ps to spare_35_flop0/D
   eco_paths: ok   fast hold  drill_overrun_d                             39.2 ps to u_scheduler.ev_overrun$_SDFF_PN0_/D
   eco_paths: ok   fast hold  drill_pair                                  39.2 ps to u_scheduler.ev_overrun$_SDFF_PN0_/D
   eco_paths: ok   fast hold  net11950                                   271.3 ps to u_actuator.index_number[13]$_SDFFE_PN1P_/D
   eco_paths: ok   fast hold  spare_35_flop0_qn                           14.5 ps to u_regs.next_age[5]$_SDFF_PN0_/SI
   eco_paths: ok   fast hold  _046951_                                    43.0 ps to u_actuator.index_number[1]$_SDFFE_PN1P_/D
   eco_paths: ok   fast hold  _048080_                                    49.4 ps to u_scheduler.swap_sample[7]$_SDFFE_PN0P_/D
   eco_paths: ok   fast hold  _012152_                                    43.8 ps to u_actuator.index_number[6]$_SDFFE_PN1P_/D
   eco_paths: ok   fast hold  _005937_                                    19.1 ps to u_scheduler.swap_sample[6]$_SDFFE_PN0P_/SI
   eco_paths: ok   fast hold  _066827_                                    55.6 ps to u_learning.u_capture.sample_number[13]$_SDFFE_PN0P_/D
   eco_paths: passed

Changed paths: the worst setup slack through a touched or released net at SS is +49.4 ps (through
the reset net ``net11950``), and the worst hold at FF is +14.5 ps (the spare flop's QN into the
next scan flop). The clk skew stays 35 ps (401 to 436 ps), as released. The drill met timing from
the spares that it reaches: cluster 35 is about 10 um from the scheduler's registers.
