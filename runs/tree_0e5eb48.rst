Run tree_0e5eb48: the clk tree of release 1.2
=============================================

The clk insertion of release 1.2 is 401 to 436 ps at SS (run route_0e5eb48), about 20 ps
later than release 1.1 (381 to 416 ps, run route_2d93b5b), and its leaf delay buffers draw
3.58 mW of the 82.89 mW (run power_0e5eb48). We measured the routed database of release 1.2
with the SS parasitics of its ``signoff run --release`` using ``scripts/tree_levels.tcl``
(71 s on 4 threads). It reads 401.3 to 436.4 ps over the 10,764 flops of clk, as sign-off
does, and writes the levels, one line per register and one per tree cell.

Where the insertion comes from
------------------------------

For the mean ungated register, which sits behind a leaf delay buffer (7,089 of them, 419.9 ps):

=========================================================  ======  =====
part                                                       ps      cells
=========================================================  ======  =====
port net with its driving cell, and two long-wire buffers  81.1    2
the tree builder's balance buffers (BUFx24)                59.5    2
register root and H-tree root                              59.9    2
four H-tree levels                                         142.5   4
leaf buffer                                                34.8    1
leaf delay buffer                                          40.9    1
last wire to the flop                                      1.7
=========================================================  ======  =====

.. code-block:: text

   depth  flops  ungated  gated  delayed not delayed   arrival min / mean / max
      10   1942        0   1942     1942          0   405.1 / 425.8 / 436.1
      11    941      169    772      772        169   401.3 / 413.7 / 430.4
      12   7881     7089    792     7791         90   405.4 / 420.1 / 436.4

   level 10: 222 cells, wire 6029.8 um, cell 35.2 (26.1 to 47.9) ps, out at 389.9 ps
     kinds: 32 register tree, 15 gated tree, 3 gate, 67 leaf, 105 delay
   level 11: 511 cells, wire 2774.8 um, cell 32.8 (25.3 to 63.3) ps, out at 384.6 ps
     kinds: 431 leaf, 10 sram, 3 gated tree, 67 delay
   level 12: 431 cells, wire 11577.4 um, cell 38.8 (23.3 to 49.1) ps, out at 418.6 ps
     kinds: 421 delay, 10 leaf

The 593 leaf delay buffers add 39.2 ps each on average (23.4 to 50.7 ps) and stand in front
of 10,505 of the 10,764 registers. Without them the registers would arrive at 363.9 to
430.4 ps (mean 383.8 ps): half the leaves by 383.5 ps, 95% by 401.0 ps, and a tail of 2 to 3%
of the leaves 20 to 45 ps after the body.

Cause
-----

The tree stage delays every leaf more than 24 ps before the latest leaf to 12 ps before it,
so the latest leaf on the placement estimate sets the bar for the whole tree. In release 1.2
that leaf held seven spare flops and nothing else (``clkbuf_leaf_333_clk_regs``, 434.9 ps,
83.6 um of leaf net), 9 ps after the next. The other late leaves hold spare flops on long,
slow leaf nets, or hang on ``clkbuf_5_21_0_clk_regs``, which drives 181.6 um on the east
edge. Release 1.1 had no spare flops: its bar was 411.3 ps and 292 of 606 leaves were
delayed, where release 1.2 delayed 593 of 613. No tree-stage file changed between the two
releases (``git diff 5aa5d5c 0e5eb48 -- flow/``). The spread before the delays grew from
48.8 to 65.8 ps with the spare clusters, and the delay step took the whole tree along.

A what-if in the same session, with the routed wires kept and masters swapped, gave the
effect of faster cells at the tail: with the 20 undelayed leaf buffers and their shared
parents at BUFx16f_SL and BUFx24_SL (24 cells), the bar falls to 411.7 ps, 367 leaves need a
delay and the insertion becomes 382.9 to 411.7 ps.

Fix
---

Commit a3e8a12 made the tree stage speed up the tail before taking the target: the leaves
within the window of the latest got faster leaf buffers, and their shared parents a
BUFx24_SL, while that gained 2 ps a round. On the placement of the release 1.3 trial it
brought the latest leaf from 421.4 to 413.2 ps in one round (55 cells; a second round of 208
cells gained nothing and was taken back), 418 leaves were delayed, and the tree stage ended
at 369.6 ps mean arrival and 36.0 ps spread on its estimate, against 392.0 and 35.6 ps in
release 1.2. After extraction the spread was 51.0 ps (run trial_a3e8a12): the late leaves
of that placement hang on a net driven from the corner of its box, which the placement
estimate reads 20 ps early at the leaves, so the lower bar let them stand out. The tail step
was withdrawn in 0e5dd1d, and the tree is shallower only where that cause is removed.

The same trial showed a fault of the delay step that release 1.2 did not meet: a leaf net
that also drove three leaf buffers of the solver's bank gate got one delay buffer for all its
loads, which delayed the branches below it, and their own delay buffers put 60 leaves at 440
to 452 ps (spread 73.5 ps at the tree stage). Since a3e8a12 a delay buffer takes only the
register clock pins of its leaf net, and a leaf that is still early after one buffer gets a
second one in series.

Not done: the two balance buffers on the register side (59.5 ps) only match the depth of the
clock gates' branches, and removing them needs shallower gated branches first.
