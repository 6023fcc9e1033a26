Run trial_9bf7ce8_first: the shallower clk tree without its tail step
======================================================================

A trial of the release 1.4 tree stage: the flow of commit 9bf7ce8 without its tail step (the
working tree just before that commit), built from the placement of run route_de7831a (the
placement stages' keys were unchanged, so its results were reused) through the tree, global
routing, detailed routing, the ECO stage and GDS at the pinned thread counts. No sign-off run
and none of the project's own checks except ``scripts/targets.tcl`` were run on it. It measured
the gated-leaf offsets of the new tree, and its latest leaves led to the tail step of 9bf7ce8.

Tree stage
----------

.. code-block:: text

   [INFO FLW-0974] spare leaves: 9 spare flops of clknet_leaf_284_clk_regs to clknet_leaf_280_clk_regs (33.2 um), ... (67.8 um), ... and clkbuf_leaf_284_clk_regs removed
   [INFO FLW-0974] spare leaves: 14 spare flops joined functional leaves, 2 spare leaves gone
   [INFO FLW-0967] clock gates: 30 in place of their branch roots as ICGx8DC_ASAP7_75t_L, 0 moved beside them (reach 5.0 um)
   [INFO FLW-0976] balance buffers: 2 on the register trunk, median leaves gated 344.5 ps, registers 387.9 ps
   [INFO FLW-0976] balance buffers: delaybuf_16_clk removed, median leaves gated 344.5 ps, registers 363.4 ps
   [INFO FLW-0976] balance buffers: delaybuf_15_clk removed, median leaves gated 346.2 ps, registers 341.7 ps
   [INFO FLW-0972] tree buffers: 10 moved among their loads (reach 20.0 um)
   [INFO FLW-0963] leaf delays: 619 leaves of clk from 270.7 to 374.0 ps
   [INFO FLW-0965] leaf delays: 428 delay buffers (...), leaves of clk from 344.5 to 374.0 ps
   [INFO RSZ-0032] Inserted 1361 hold buffers.          (tree stage; 395 more at global routing)

The 30 gates of clk that drove only their branch root now stand in its place as ICGx8DC (the
ICGx1 of the RVT flavor before), and both balance buffers of the register trunk went. The two
leaf nets of spare flops alone are gone, but their 14 spare flops joined leaves up to 67.8 um
away, and those leaves became the latest.

Extracted tree (``scripts/tree_levels.tcl`` on 6_final.odb with the flow's SPEF)
-----------------------------------------------------------------------------------

.. code-block:: text

   tree_levels: insertion 342.3 to 380.3 ps, mean 360.6 ps, skew 38.0 ps
   depth  flops  ungated  gated  delayed not delayed   arrival min / mean / max
       8   1655        0   1655      192       1463   346.5 / 353.2 / 374.1
       9   2968     1323   1645     1210       1758   342.3 / 360.4 / 379.7
      10   6091     4975   1116     5839        252   349.6 / 362.5 / 380.3
      11     50        0     50       50          0   369.5 / 370.7 / 372.2
   leaves' latest register without the delay buffers, by share of leaves: 0% 307.9, 10% 328.5,
     25% 333.5, 50% 342.5, 75% 351.8, 90% 357.5, 95% 362.8, 98% 370.2, 100% 379.7
   clkbuf_leaf_280_clk_regs  BUFx8_ASAP7_75t_L  register tree, depth 9, 25 registers (5 spare),
     359.8 to 379.7 ps, leaf net 112.5 um; leaf buffer 47.6 ps, 22.3 ps after the mean of its level

Release 1.3 had depths 10 to 12 and insertion 396 to 430 ps (run tree_0e5eb48 for release 1.2's
levels). The latest register leaf holds 20 functional registers and 5 spare flops on 112.5 um of
leaf net: the spare flops of the removed leaf ``clkbuf_leaf_284_clk_regs`` made it the bar, 5.6 ps
after the next leaf (``scripts/targets.tcl``: clk 342 to 380 ps, skew 38 ps).

Gated-leaf offsets
------------------

``scripts/leaf_arrivals.tcl`` and ``scripts/leaf_compare.py`` as in run record trial_a3e8a12 (tree
database with the global-route masters, global-route database with a fresh global route,
router's database before the ECO's swaps with the ECO stage's SPEF):

.. code-block:: text

   tree estimate against extracted
   leaves                   count        estimate       extracted error mean    sd           range  at driver    sd
   gated, delayed             167  343.1 to 364.8  348.2 to 380.3        9.4   3.4    2.1 to  18.9        8.8   3.2
   gated, ordinary            136  342.8 to 360.0  347.7 to 374.1        7.9   4.7    0.8 to  24.8        7.1   3.9
   register, delayed          249  356.5 to 365.2  354.3 to 379.4        1.0   4.8   -6.9 to  15.2        0.4   4.6
   register, ordinary          67  348.1 to 374.2  345.4 to 379.7        3.9   4.6   -6.8 to  14.8        4.1   3.5

   global-route estimate against extracted
   gated, delayed             167  345.7 to 373.1  348.2 to 380.3        3.0   3.1   -2.8 to  12.1        3.6   2.8
   gated, ordinary            136  347.3 to 368.4  347.7 to 374.1        1.6   4.4   -5.6 to  16.7        2.5   3.6
   register, delayed          249  366.2 to 376.3  354.3 to 379.4       -8.6   4.9  -15.1 to   5.4       -7.6   4.6
   register, ordinary          67  357.5 to 386.1  345.4 to 379.7       -5.4   4.7  -14.8 to   4.7       -3.7   3.7

At the leaf drivers' inputs, over all leaves of each kind, the tree estimate read the gated leaves
8.0 ps and the register leaves 1.2 ps early (offset 6.9 ps, 5.3 ps committed before), and the
global-route estimate read the gated leaves 3.1 ps early and the register leaves 6.8 ps late
(offset 9.9 ps, 9.5 ps before). Both were committed in 75ee9b9.

SRAM pins (``scripts/sram_pins.tcl`` on 6_final.odb with the flow's SPEF)
---------------------------------------------------------------------------

SRAM clock against the mean arrival of the registers of clk that launch into it and capture from
it, and the worst slack at its inputs (setup, hold) and of the paths from its outputs:

.. code-block:: text

   corner and figure            release 1.3 (route_de7831a)   this trial
   SS, SRAM clock               374.0 to 395.7 ps             327.5 to 348.3 ps
   SS, launch mean - clock      11.6 to 35.1 ps               10.7 to 29.0 ps
   SS, worst input setup, hold  24.3 ps, 71.8 ps              37.4 ps, 68.8 ps
   SS, worst output setup       238.6 ps                      220.1 ps
   FF, worst input hold         8.4 ps                        8.0 ps
   hold buffers at SRAM inputs  201                           95

The release 1.3 figures were taken the same way on its build (6_final.odb with the flow's SPEF).

ECO stage and block timing
--------------------------

.. code-block:: text

   [INFO FLW-0980] eco before: slow setup worst slack -6.0 ps at u_learning.gen_lane[0].u_lane.digits_q[16]$_DFF_P_/D
   [INFO FLW-0980] eco before: fast hold worst slack 2.3 ps at u_learning.u_basis.keep$_DFF_P_/D
   [INFO FLW-0980] eco after: slow setup worst slack 15.1 ps at u_learning.u_sweep.source_i[16]$_DFFE_PP_/D
   [INFO FLW-0983] eco: 2 cells at another threshold voltage (0 clock leaf swaps, 2 for setup and hold) in 356 s
   [INFO FLW-0989] eco slew: 0 swaps, 0 pins over 304 ps after:
   targets: ok   slvt_share 8.1% SLVT (8832 of 108509 cells), limit 28%
   targets: ok   utilization 55.5% of the core in 6_final.odb
   targets: ok   clock_skew_clk clk: insertion 342 to 380 ps over 10764 flops, skew 38 ps, limit 40 ps

Two endpoints of a lane failed setup before the ECO; two swaps cleared them and left +15.1 ps,
so the ECO's setup swaps now work to 16 ps (75ee9b9) against the goal of +15 ps.

What it decided
---------------

The latest leaves, the spread's tail, held spare flops on long leaf nets (leaves 280, 226, 290,
283 and 291, 55 to 113 um, behind a BUFx8) or sat last in the solver's lane-gate branches. A what-if
on this trial's tree database (faster leaf drivers, one master step a round for the leaves within
6 ps of the latest) brought the latest leaf from 374.2 to 360.7 ps in three rounds, and a fourth
round made it later again through the parents' larger loads. That became the tail step of
9bf7ce8, tried in run trial_49b1e02.
