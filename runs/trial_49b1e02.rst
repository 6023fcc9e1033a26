Run trial_49b1e02: the shallower clk tree with its tail step
============================================================

The trial of the release 1.4 tree stage as committed in 9bf7ce8 and 49b1e02 (spare flops on
functional leaves, clock gates of clk in place of their branch roots, the register trunk's
balance buffers taken out, tree buffers at their loads' centroid, the tail step, a 26 ps leaf
window, SRAM clocks set against their registers, the constraints read again after the leaf
delays), with the gated-leaf offsets committed before it (5.3 and 9.5 ps) and the ECO stage of
75ee9b9 (setup swaps to 16 ps). It was built from the placement of run route_de7831a (the
placement stages' keys were unchanged) through the tree, global routing, detailed routing, the
ECO stage and GDS at the pinned thread counts, beside run trial_9bf7ce8_first. No sign-off run
was made on it; ``scripts/targets.tcl``, ``scripts/tree_levels.tcl``, ``scripts/sram_pins.tcl``
and the leaf comparison were.

Tree stage
----------

.. code-block:: text

   [INFO FLW-0974] spare leaves: 14 spare flops joined functional leaves, 2 spare leaves gone
   [INFO FLW-0967] clock gates: 30 in place of their branch roots as ICGx8DC_ASAP7_75t_L, 0 moved beside them (reach 5.0 um)
   [INFO FLW-0976] balance buffers: delaybuf_16_clk removed, median leaves gated 344.5 ps, registers 363.4 ps
   [INFO FLW-0976] balance buffers: delaybuf_15_clk removed, median leaves gated 346.2 ps, registers 341.7 ps
   [INFO FLW-0963] leaf delays: 619 leaves of clk from 270.7 to 374.0 ps
   [INFO FLW-0969] leaf delays: tail round 1, 2 leaf drivers faster, leaves of clk from 270.7 to 367.7 ps
   [INFO FLW-0969] leaf delays: tail round 2, 17 leaf drivers faster, leaves of clk from 270.7 to 362.2 ps
   [INFO FLW-0969] leaf delays: tail round 3, 36 leaf drivers faster, leaves of clk from 270.7 to 360.7 ps
   [INFO FLW-0969] leaf delays: tail round 4, 34 leaf drivers faster, leaves of clk from 270.7 to 364.0 ps
   [INFO FLW-0969] leaf delays: tail round 4 taken back
   [INFO FLW-0965] leaf delays: 55 delay buffers (28 BUFx12_ASAP7_75t_SL, 12 BUFx4f_ASAP7_75t_R, 4 BUFx8_ASAP7_75t_R, 11 BUFx8_ASAP7_75t_SL), leaves of clk from 332.1 to 360.7 ps
   [INFO FLW-0977] sram clocks: 6 SRAM clock buffers raised one level
   tree: clk at slow, 10764 registers, mean arrival 321.2 ps, spread 33.1 ps      (release 1.3: 379.7 ps, 36.7 ps)
   [INFO RSZ-0032] Inserted 1161 hold buffers.                                   (release 1.3: 1,573)
   [INFO RSZ-0032] Inserted 435 hold buffers.          (global routing;           release 1.3: 422)
   [INFO FLW-0971] clock balance: 50 swaps, leaves of clk from 344.2 to 374.8 ps

The tail step brought the bar from 374.0 to 360.7 ps with 55 faster leaf drivers, and the leaf
delays then needed 55 buffers, against 428 in run trial_9bf7ce8_first and 608 in release 1.3.

Extracted tree (``scripts/tree_levels.tcl`` on 6_final.odb with the flow's SPEF)
-----------------------------------------------------------------------------------

.. code-block:: text

   tree_levels: insertion 335.3 to 369.6 ps, mean 350.9 ps, skew 34.2 ps
   depth  flops  ungated  gated  delayed not delayed   arrival min / mean / max
       7    183        0    183        0        183   340.9 / 344.6 / 348.0
       8   2618        0   2618        9       2609   343.6 / 353.4 / 369.6
       9   7190     6058   1132      264       6926   335.3 / 349.8 / 368.9
      10    773      240    533      471        302   346.7 / 354.7 / 368.1
   leaves' latest register without the delay buffers, by share of leaves: 0% 304.4, 10% 339.6,
     25% 345.9, 50% 351.0, 75% 355.9, 90% 360.5, 95% 363.0, 98% 365.9, 100% 369.6
   clkbuf_leaf_42_u_learning.gen_lane  BUFx8_ASAP7_75t_SL  behind u_learning.u_lanes_gate.u_icg,
     depth 8, 2 registers (0 spare), 369.1 to 369.6 ps, leaf net 9.0 um
   clkbuf_leaf_288_clk_regs  BUFx8_ASAP7_75t_L  register tree, depth 9, 20 registers (2 spare),
     365.0 to 368.9 ps, leaf net 22.7 um

Depths 7 to 10 against 10 to 12 in release 1.3. The latest leaf holds two functional registers of
lane 1 at the far end of the lanes' gate branch (150 um of parent net); no spare flop is in the
latest leaf, and the latest leaf with spare flops holds 18 functional registers and 2 spare flops.

Gated-leaf offsets
------------------

``scripts/leaf_arrivals.tcl`` and ``scripts/leaf_compare.py`` as in run record trial_a3e8a12:

.. code-block:: text

   tree estimate against extracted
   leaves                   count        estimate       extracted error mean    sd           range  at driver    sd
   gated, delayed              41  333.4 to 349.9  342.8 to 362.5        9.2   2.4    2.3 to  15.6        8.6   2.1
   gated, ordinary            262  331.0 to 355.4  335.0 to 378.7       10.2   5.3    1.3 to  29.4        9.3   4.6
   register, delayed           12  349.1 to 351.4  347.8 to 352.3        0.2   1.2   -1.3 to   2.6       -0.8   0.8
   register, ordinary         304  336.8 to 362.0  335.6 to 370.1        2.4   4.7   -5.2 to  17.7        1.9   3.9

   global-route estimate against extracted
   gated, delayed              41  342.6 to 355.8  342.8 to 362.5        2.5   2.5   -2.5 to  10.9        3.4   2.2
   gated, ordinary            262  336.4 to 364.1  335.0 to 378.7        3.7   4.6   -5.4 to  21.0        4.6   3.9
   register, delayed           12  357.9 to 361.1  347.8 to 352.3       -9.4   0.8  -10.7 to  -7.5       -8.8   0.5
   register, ordinary         304  346.2 to 374.6  335.6 to 370.1       -7.2   4.7  -14.4 to   6.1       -5.7   3.8

At the leaf drivers' inputs the tree estimate read the gated leaves 9.2 ps and the register
leaves 1.8 ps early (7.4 ps apart), and the global-route estimate read the gated leaves 4.4 ps
early and the register leaves 5.8 ps late (10.3 ps apart), each within 0.5 ps of the 6.9 and
9.9 ps committed in 75ee9b9 from run trial_9bf7ce8_first. Before the ECO's balance the extracted
leaves spread from 333.0 to 378.7 ps (45.7 ps); the latest was a gated leaf that the tree
estimate read 29.4 ps early. The ECO's balance (52 threshold-voltage swaps of leaf buffers)
brought them to 335.3 to 369.6 ps.

SRAM pins (``scripts/sram_pins.tcl`` on 6_final.odb with the flow's SPEF)
---------------------------------------------------------------------------

.. code-block:: text

   corner and figure            release 1.3 (route_de7831a)   this trial
   SS, SRAM clock               374.0 to 395.7 ps             313.0 to 351.6 ps
   SS, launch mean - clock      11.6 to 35.1 ps               -7.0 to 34.9 ps
   SS, worst input setup, hold  24.3 ps, 71.8 ps              23.5 ps, 67.1 ps
   SS, worst output setup       238.6 ps                      210.4 ps
   FF, worst input hold         8.4 ps                        3.2 ps (u_coef, addr_in[7])
   hold buffers at SRAM inputs  201                           110 (94 cap_ref, 16 neq)

The six table banks were raised one level (their clock now 28 to 35 ps before the registers that
launch into them, and no hold buffer at their inputs, against 106 in release 1.3). The
coefficient RAM kept its level: one level higher would have put it 36.5 ps before its registers
against the 19 ps aimed at, and it now clocks 7 ps after its launching registers at SS, which
leaves 3.2 ps of hold at FF on ``addr_in[7]`` after the ECO (1.0 ps before it).

ECO stage and block timing
--------------------------

.. code-block:: text

   [INFO FLW-0980] eco before: slow setup worst slack 2.9 ps at u_learning.gen_lane[2].u_lane.digits_i[16]$_DFF_P_/D
   [INFO FLW-0980] eco before: fast hold worst slack 1.0 ps at u_coef.u_macro/addr_in[7]
   [INFO FLW-0987] eco clock balance: 52 swaps, leaves of clk from 335.3 to 369.6 ps
   [INFO FLW-0980] eco after: slow setup worst slack 16.2 ps at u_learning.u_sweep.source_i[16]$_DFFE_PP_/D
   [INFO FLW-0980] eco after: slow hold worst slack 20.7 ps at u_learning.gen_lane[0].u_lane.carry_im[22]$_DFF_P_/SI
   [INFO FLW-0980] eco after: fast hold worst slack 3.2 ps at u_coef.u_macro/addr_in[7]
   [INFO FLW-0983] eco: 61 cells at another threshold voltage (52 clock leaf swaps, 9 for setup and hold) in 444 s
   [INFO FLW-0989] eco slew: 0 swaps, 0 pins over 304 ps after:
   targets: ok   slvt_share 8.0% SLVT (8691 of 107980 cells), limit 28%
   targets: ok   utilization 55.2% of the core in 6_final.odb
   targets: ok   clock_skew_clk clk: insertion 335 to 370 ps over 10764 flops, skew 34 ps, limit 40 ps
   targets: ok   clock_skew_fb_clk fb_clk: insertion 194 to 205 ps over 538 flops, skew 11 ps, limit 40 ps
   targets: ok   clock_skew_pclk pclk: insertion 87 to 91 ps over 98 flops, skew 4 ps, limit 40 ps

What it decided
---------------

Every target of the tree showed met on this trial's own measures: 55 leaf delay buffers (at most
300), latest register 369.6 ps (at most 410), clk skew 34 ps (40), setup +16.2 ps at SS on the
ECO's extraction (+15), with hold at FF +3.2 ps. The release was built from 75ee9b9, which carries
the offsets of run trial_9bf7ce8_first; with them the release's tree stage took 23 tail steps and
78 delay buffers where this trial took 55 and 55. Power, the sign-off checks and the project's
other own checks were not run on this trial.
