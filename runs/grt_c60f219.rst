Clock trees and global routing of c60f219
=========================================

The placed database of run place_c60f219 (the frozen RTL) went through ``make grt`` at 6
threads: clock trees with the SRAM clock pins hung on the register tree, repair of setup and
hold at both corners on the built tree, then global routing with its own repair. The stamps
of the two placement stages were written by hand before the run, because after placement the
only change to their inputs was the text of ``flow/check_setup.tcl``, which now sources the
timing summary instead of a copy of it. Detailed routing was then started at 12 threads for
the time left in the session, which stops it before it ends (see below).

.. image:: grt_c60f219.png

The picture is the database after global routing, coloured by unit.

.. code-block:: text

   [INFO FLW-0960] sram clocks: 10 SRAM clock pins taken off the tree
   tree: clk at slow, 10629 registers, mean arrival 391.6 ps, spread 53.0 ps
   tree: clk at fast, 10629 registers, mean arrival 237.8 ps, spread 32.5 ps
   tree: fb_clk at slow, 534 registers, mean arrival 192.2 ps, spread 9.0 ps
   tree: pclk at slow, 96 registers, mean arrival 97.9 ps, spread 2.5 ps
   [INFO RSZ-0032] Inserted 4888 hold buffers.
   Total          5154104        860403           16.69%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 477 hold buffers.
   timing: slow setup worst slack 1.1 ps at u_learning.u_fb_fifo.memory[469]$_DFF_P_/SE
   timing: fast hold worst slack 8.8 ps at u_learning.u_cap_ref.u_macro/wd_in[108]
   timing: 0 setup and 0 hold endpoints failing

Figures per stage (slow corner setup, fast corner hold; placement parasitics up to the tree,
global-route parasitics after it):

=================  ========  ========  =========  =========  ========
stage              minutes   WNS (ps)  endpoints  hold (ps)  overflow
=================  ========  ========  =========  =========  ========
placement          about 50  +1.6      0          -12.7
clock trees        9.3       +2.8      0          +9.7
global routing     20.8      +1.1      0          +8.8       0
=================  ========  ========  =========  =========  ========

Against run route_9988308, on the netlist of 4c82dc0, global routing went from -38.0 ps and
81 failing endpoints to +1.1 ps and none, took 21 minutes instead of 44, and needed 4,888
hold buffers at the tree instead of 7,489. The busiest layers are M2 (34.5%) and M3 (31.9%).

The tree's skew misses the specification's 40 ps: ``scripts/targets.tcl`` on the tree's
database reads 66 ps over the clk flops (insertion 247 to 313 ps), and 3 ps for fb_clk and
0 ps for pclk. Timing closes with it, so the miss stands in ``signoff/pending``.

Detailed routing, with the rail via stacks now two cuts wide, converges where run
route_9988308 stalled:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25973.
   [INFO DRT-0267] cpu time = 02:47:49, elapsed time = 00:15:28, memory = 16343.95 (MB), peak = 17461.82 (MB)
   [INFO DRT-0199]   Number of violations = 3395.
   [INFO DRT-0267] cpu time = 02:24:22, elapsed time = 00:13:15, memory = 17005.57 (MB), peak = 18472.58 (MB)

=====================  ================  ==============
router violations      route_9988308     this run
=====================  ================  ==============
after iteration 1      71,610            25,973
after iteration 2      24,394            3,395
after iteration 3      23,704            not reached
=====================  ================  ==============

This supports the via stacks as the cause of the earlier stall, but the route did not
finish. Not checked: the end of detailed routing, extraction, GDS, IR drop and the full
sign-off run.
