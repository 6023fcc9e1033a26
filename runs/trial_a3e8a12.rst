Run trial_a3e8a12: release 1.3 RTL built to routing and extraction
===================================================================

The RTL of release 1.3 (the SRAM clock gates of a0e5d84 and the table builder's bank gates of
66dd20b) was built with the flow of a3e8a12 from the placement of the same RTL, at the pinned
stage thread counts, through the tree, global and detailed routing, the ECO stage and the
final report (``make gds``), and then ``signoff run --only power,electrical`` on it. Two
earlier starts of the same RTL did not get that far: the first stopped in the tree stage on
a variable that a hook sourced inside a proc could not see (fixed in a9ea098), and the second
reached the tree with the leaf delay fault of design review row 73 (73.5 ps spread on the
estimate) and was stopped.

Power
-----

.. code-block:: text

   PASS  power        5 of 5 items passed, 404 s
   figures: power_mw=62.096

``power_mw`` is 62.096 mW against 82.886 mW in release 1.2 and the target of 74.6 mW.
``make -f scripts/checks.mk power-table`` on this run (classes and units within 0.001 mW of
``power_mw``):

======================================  =======================  ==============
class                                   release 1.2 (mW)         trial (mW)
======================================  =======================  ==============
SRAM configured                         25.000                   25.000
SRAM clock and access                   28.626                   8.501
SRAM leakage                            1.289                    1.289
clock buffers                           6.692 (593 delay)        6.914 (418 delay)
clock gates                             0.013 (36)               0.063 (48)
registers (clock pins, estimate)        10.905 (8.995)           9.806 (7.885)
combinational                           9.365                    9.380
cell leakage                            0.996                    1.144
total                                   82.886                   62.096
======================================  =======================  ==============

Each SRAM's clock pin now toggles at its ``ce_in`` share of the clock: 0.011 transitions per
ns at the coefficient RAM (0.5%) against 2.125 before, 1.573 at the active table banks (74%).
The registers' clock pins lost 1.1 mW, the table builder's 960 flops behind their two new gates.

Clock tree
----------

.. code-block:: text

   [INFO FLW-0969] leaf delays: tail round 1, 55 buffers faster, leaves of clk from 319.0 to 413.2 ps
   [INFO FLW-0969] leaf delays: tail round 2 taken back
   [INFO FLW-0965] leaf delays: 55 tail buffers faster, 418 delay buffers (...), leaves of clk from 382.0 to 413.2 ps
   [INFO FLW-0971] clock balance: 0 swaps, leaves of clk from 389.4 to 427.2 ps
   [INFO FLW-0987] eco clock balance: 0 swaps, leaves of clk from 381.8 to 432.8 ps

The extracted clk spread is 51.0 ps against the 40 ps target. The latest leaves are those of
``clkbuf_5_21_0_clk_regs``, whose driver stands at (206, 84) um while its 15 leaf buffers lie
around (245, 102) um. Along that path the placement estimate read the net into the buffer
5.5 ps early, the buffer's own net 10 ps early and the leaves 22 ps early, so the tail step
(a3e8a12), which had sped those leaves up on the estimate, left them 20 ps late after
extraction while the rest of the tree was delayed only to the lower bar. The tail step was
withdrawn in 0e5dd1d.

Gated-leaf offsets
------------------

``scripts/leaf_arrivals.tcl`` on the tree database with the clock-buffer masters of the
global-route database (tree estimate), on the global-route database with a fresh global
route (global-route estimate), and on the router's database before the ECO's swaps with the
ECO stage's SPEF (extracted); ``scripts/leaf_compare.py`` per leaf of clk:

.. code-block:: text

   tree estimate against extracted
   leaves                   count        estimate       extracted error mean    sd           range  at driver    sd
   gated, delayed             212  375.4 to 403.2  381.8 to 421.9       10.8   3.8    4.9 to  25.4       10.2   3.5
   gated, ordinary             91  382.4 to 391.6  387.7 to 404.9        8.4   3.2    3.8 to  16.2        8.1   2.8
   register, delayed          204  399.7 to 409.5  396.6 to 423.6        1.8   5.2   -5.5 to  18.5        1.4   5.3
   register, ordinary         114  388.6 to 413.1  385.7 to 432.8       11.0  10.5   -6.8 to  25.4        9.7   9.1

   global-route estimate against extracted
   gated, delayed             212  381.7 to 411.6  381.8 to 421.9        3.2   3.9   -2.3 to  16.2        3.8   3.7
   gated, ordinary             91  387.0 to 398.2  387.7 to 404.9        2.6   2.9   -2.1 to  13.3        3.7   2.6
   register, delayed          204  405.6 to 421.7  396.6 to 423.6       -9.1   4.9  -14.0 to   7.4       -8.1   4.8
   register, ordinary         114  396.0 to 427.6  385.7 to 432.8       -2.7   8.2  -17.0 to  10.4       -1.4   7.1

At the inputs of the leaf drivers, over all leaves of each kind, the tree estimate read the
gated leaves 9.6 ps and the register leaves 4.3 ps early, so the tree stage's offset is
5.3 ps (6.7 ps before); the global-route estimate read the gated leaves 3.8 ps early and the
register leaves 5.7 ps late, so the balance step's offset is 9.5 ps (7.8 ps before). Both
were committed in 0e5dd1d. The register leaves' mean carries the 22 ps of the east branch
above.

Timing and electrical
---------------------

.. code-block:: text

   [INFO FLW-0980] eco after: slow setup worst slack 11.0 ps at u_learning.gen_lane[1].u_lane.b_q_0[1]$_DFF_P_/D
   [INFO FLW-0980] eco after: fast hold worst slack 1.2 ps at u_learning.u_solver.rsqrt_input[1]$_SDFFCE_PN1P_/SI
   [INFO FLW-0989] eco slew: 2 swaps, 52 pins over 304 ps after: fanout11162/Y ...
   FAIL  electrical   11 of 13 items passed, 468 s
           fail slew/func/SS: 51 pins over; worst u_table_builder.g_tap[2].u_mac.sum[1][1]$_DFF_P_/SE 0.3701 ns (at most 0.32)

The slew misses are scan enables of the table builder. The global-route stage's setup repair
removed ``fanout11161`` (a BUFx2 of 32 scan-enable loads) and left its driver, the BUFx2
``fanout11162``, with 50 loads, and nothing repaired slew after that repair. d6f2cb9 turns
buffer removal off in the setup repairs of the tree and global-route stages.

Not run on this build: the rest of the sign-off checks, the project's own checks and the
drill. The figures above are those of a trial, not of a release.
