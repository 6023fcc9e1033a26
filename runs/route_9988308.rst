Clock trees and routing of 9988308
==================================

The flow of commit 9988308 took the design from its synthesized netlist through floorplan,
the new power grid, placement, clock trees and global routing, and into detailed routing.
Synthesis came from a run of 4c82dc0 with ``ASAP7_USE_VT`` = LVT RVT SLVT, the settings
this commit puts in ``flow/synth.mk``. Floorplan and placement ran with the ORFS commands of
``flow/flow.mk`` before its stage keys were written, so the stamps of the stages up to
placement were written by hand. The clock trees and every later stage ran from ``make``.
Detailed routing stalled near 24,000 violations and was stopped in its fourth iteration, so
no GDS was streamed and sign-off did not run.

.. image:: route_9988308.png

The picture is the database after global routing, coloured by unit as before.

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
       final |       1 |      54 |       39 |      1 |    27 |    +0.0% |   -3.989 |   -25004.0 |      -17.1 |      5 | u_learning.u_sweep.lag\[0\]$_SDFFE_PP0P_/D
   [INFO FLW-0962] sram clocks: u_table_banks.u_tab_a0.u_macro on clknet_leaf_114_clk_regs
   tree: clk at slow, 12639 registers, mean arrival 375.3 ps, spread 60.2 ps
   tree: fb_clk registers span x 158.0 to 208.0 um, y 2.0 to 54.0 um
   tree: pclk registers span x 117.0 to 159.0 um, y 133.0 to 139.0 um
   tree: u_table_banks.u_tab_a0.u_macro clk at slow 417.1 ps
   [INFO RSZ-0032] Inserted 7489 hold buffers.
   Total          4450348        940448           21.13%             0 /  0 /  0
   timing: slow setup worst slack -38.0 ps at u_learning.u_sweep.lag[4]$_SDFFE_PP0P_/D
   timing: fast hold worst slack 9.4 ps at u_learning.u_solver.pick_q[8]$_DFFE_PP_/D
   timing: 81 setup and 0 hold endpoints failing
   [INFO DRT-0199]   Number of violations = 71610.
   [INFO DRT-0199]   Number of violations = 24394.
   [INFO DRT-0199]   Number of violations = 23704.
   Elapsed time: 1:38:51[h:]min:sec. CPU time: user 41975.69 sys 644.06 (718%). Peak memory: 20007232KB.

Figures per stage (slow corner setup, fast corner hold, placement parasitics up to the tree,
global-route parasitics after it):

=====================  ========  ========  ========  =========  =========  ========  ==========
stage                  minutes   WNS (ps)  TNS (ns)  endpoints  hold (ps)  overflow  router DRC
=====================  ========  ========  ========  =========  =========  ========  ==========
floorplan and grid     3.4
placement              32.5      -3.1      -0.01     5          -9.3       
clock trees            15.3      -27.9     -0.17     14         9.5
global routing         43.7      -38.0     -1.65     81         9.4        0
detailed routing       99 (1)                                                       23,704 (2)
=====================  ========  ========  ========  =========  =========  ========  ==========

(1) stopped in the fourth iteration; pin access took ten of these minutes.
(2) after the third iteration, from 71,610 and 24,394 after the first two.

Before and after, at placement:

========================  ==================  ==============
figure                    place_a93b8af       this run
========================  ==================  ==============
Vt read in synthesis      LVT, RVT            LVT, RVT, SLVT
worst setup slack (ps)    -194.1              -3.1
total negative slack      -39.5 ns            -8.6 ps
cells after global route                      108,104
SLVT share of cells       0                   6.8%
========================  ==================  ==============

Power grid. pdngen stopped on M8 straps (PDN-0179) because a strap that runs along its
preferred direction lies over rails of both nets and buries the stacks of the other net's
rails, so whole rows of rails were left with no connection. We now draw the M8 straps
upright, each under the M9 strap of its net and joined to it over its length, and the rails
and SRAM pins stack up to M8. check_power_grid is clean on both nets. The joint is one V8
array per strap pair, 1.16 million cuts in all, and the router's pin access took ten
minutes in each of global and detailed routing. A few arrays per strap would do the same
work.

Clock trees. The ten SRAM clock pins come off before the tree is built and go back on the
nearest ungated leaf of the register tree, so they are clocked 17 to 42 ps after the mean
of the registers at the slow corner rather than ahead of them. The fb_clk tree stays in the
south middle under the feedback capture RAM, and the pclk tree in a 6 um strip under the
north APB pins. Repair on the built tree, with the port budgets measured on it, left 14
endpoints in the sweep control's lag search. Hold needed 7,489 buffers after the tree,
many of them on scan inputs, and 809 more at global routing.

Global routing. There was no overflow, with M2 and M3 at 37% and 42% of their capacity.
Setup read 33 ps worse at global routing than on the tree, and repair brought the total
from -14.3 ns to -1.65 ns in 27 minutes.

Detailed routing. The first iteration left 71,610 violations on 107,617 nets in 35
minutes, the second 24,394, and the third 23,704 in another 27 minutes, so the router had
stalled and the run was stopped (peak memory 20 GB). Its report of violations by rule is
written only at the fifth iteration, which it did not reach, so the cause below is read
from the grid and not from that report.

The rail stacks from M2 to M8 were as wide as the 1.2 um straps: 19,606 pads 1.2 um long on
each of M5 and M6, with vias of the same width on M3 to M7, at every rail under every strap.
The straps of both nets take 2.4 um of every 6.48 um, so M3, M5 and M7 had a pad every
0.54 um across a third of the core width, which global routing counts as only a small loss
of capacity (M3 has 7% fewer tracks than M2 in its report). The grid now builds each stack
two cuts wide (``-max_columns 2``), which leaves pads of 0.14 by 0.05 um on M5 and
0.17 by 0.05 um on M6, and check_power_grid is still clean. The specification's drop
budget already takes a rail stack as single cuts. This cause is not yet confirmed by a
routed run.

Not checked in this run: detailed routing to the end, filler, GDS, the final reports with
extracted parasitics, IR drop, and every sign-off check that needs the routed layout. The
CI time was not measured with SLVT in synthesis. Global placement took 24 minutes here,
against about 14 before, on a busy machine.

Next: the whole flow again with the narrow stacks (the grid is a floorplan input, so every
stage reruns), judged at the router's first iterations against this run; fewer V8 cuts per
strap pair; and repair of the sweep control's lag search and the basis stage, which hold
most of the failing endpoints.
