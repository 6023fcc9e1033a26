Tree stage at its cause: leaf delays and scan order (0d6a3c5)
============================================================

Release 1.0 (run route_f843e90) missed the 40 ps clk skew target by 2 ps and carried 5,567
hold buffers. This record gives the leaf-by-leaf comparison that found the cause, the fix in
the tree stage, and the trial of commit 0d6a3c5 at the tree and at global routing on the
placement of route_f843e90 (the stage keys up to placement are unchanged, so the trial
starts from the same placed database). Arrivals are late arrivals at SS with the functional
constraints, as ``scripts/targets.tcl`` measures skew.

Cause
-----

``scripts/leaf_arrivals.tcl`` timed the tree database of route_f843e90 on the tree stage's
placement estimate and on a fresh global route with the balance step's M5 and M6, each with
the 55 threshold-voltage swaps of global routing taken from the final database, and the
final database with sign-off's SS.spef. ``scripts/leaf_compare.py`` compared them per leaf
of clk. Errors are extracted less estimated, at the latest flop of the leaf and at the
input of the leaf's driver.

.. code-block:: text

   placement estimate (tree stage)
   leaves                   count        estimate       extracted error mean    sd           range  at driver    sd
   gated, delayed             163  383.2 to 413.3  388.5 to 419.9        7.3   2.3    0.2 to  12.5        6.9   2.2
   gated, ordinary             86  382.2 to 402.8  387.6 to 417.4        8.7   2.9    2.8 to  16.2        8.1   2.6
   register, delayed           42  402.2 to 406.7  399.5 to 406.2       -2.0   1.4   -4.2 to   0.5       -2.7   1.2
   register, ordinary         315  383.9 to 411.3  379.5 to 415.8       -2.1   2.2   -8.7 to   4.8       -2.4   1.6

   global-route estimate (balance step)
   gated, delayed             163  389.4 to 421.6  388.5 to 419.9       -0.9   2.1   -5.9 to   3.6       -0.1   2.0
   gated, ordinary             86  389.5 to 414.7  387.6 to 417.4       -1.0   2.1   -5.2 to   4.6        0.2   1.5
   register, delayed           42  411.8 to 417.6  399.5 to 406.2      -11.9   1.8  -15.4 to  -9.0      -11.0   1.5
   register, ordinary         315  393.2 to 420.0  379.5 to 415.8      -13.4   2.8  -21.3 to  -2.2      -11.5   2.2

The error lies above the leaves: at the leaf drivers it is already what it is at the flops,
and the leaf stages themselves, the early-leaf buffers included, agree within a picosecond.
Both estimates put the branches behind the 36 clock gates about 11 ps early against the
register tree (10.5 ps on the placement estimate, 11.7 ps on the global-route estimate). The
gated branches hang on the macro tree of ``clk``, whose root net ``clknet_0_clk`` extracts at
12.4 fF where both estimates give 5.4 to 5.7 fF, and whose gated subtrees extract with more
capacitance than estimated, while the register trunk extracts at 0.92 of its estimate.

The early-leaf rule of the tree stage read the same estimate, so it judged 163 gated leaves
early that were not, and delayed them by a whole BUFx8. Once extracted those leaves were the
latest of the block (388.5 to 419.9 ps), and the latest register leaves of the global-route
balance were held by slack. Without any early-leaf buffer the extracted leaves would span
354 to 417 ps, so the gated branches do need delay, but sized on an estimate that sees them
where extraction does.

Fix
---

- ``flow/cts_post.tcl`` drops the early-leaf rule. The leaves are judged on the placement
  estimate with the gated leaves 10.5 ps later. A leaf more than 24 ps before the latest gets
  a delay buffer, and each buffer steps along nine masters (BUFx4f R to BUFx12 SL) until its
  leaf lands within 2 ps of 12 ps before the latest, or the list ends.
- ``flow/clock_balance.tcl`` reads its global-route estimate with the gated leaves 11.7 ps
  later, so it no longer slows gated leaves that only look early.
- ``flow/scan_order.tcl``, sourced by the tree stage before any repair, cuts each clock
  domain into its chains by whole leaves (stripes of equal flop count, west to east) and
  visits the leaves of each chain from the latest arrival to the earliest, in steps of 2 ps
  by location, and the flops of a leaf by nearest neighbour. No link then runs into a later
  leaf, so the clock term of a scan link is at most the derates' share of the branch, and
  the hold repair that follows sees only what is left.
- ``scripts/checks.mk`` reads the chain lengths for the scan shift simulation from the tree
  stage's log, where the chains are now made.

Trial at the tree and at global routing
---------------------------------------

``make cts`` and ``make grt`` at the pinned thread counts on the placed database of
route_f843e90. The first trial stopped in ``repair_design`` with ``EST-0104`` (inconsistent
parasitics state), because the new links are made in odb after the last estimate; the
estimate is now redone before the repair.

.. code-block:: text

   [INFO FLW-0963] leaf delays: 606 leaves of clk from 366.3 to 413.3 ps, target 401.3 ps
   [INFO FLW-0964] leaf delays: round 1, 254 buffers moved
   [INFO FLW-0964] leaf delays: round 3, 146 buffers moved
   [INFO FLW-0964] leaf delays: round 4, 0 buffers moved
   [INFO FLW-0965] leaf delays: 280 leaves delayed (146 BUFx12_ASAP7_75t_SL, 37 BUFx8_ASAP7_75t_SL,
     35 BUFx12_ASAP7_75t_L, 41 BUFx8_ASAP7_75t_L, 21 BUFx8_ASAP7_75t_R), leaves of clk from 384.5 to 413.3 ps
   [INFO FLW-0954] scan order: 11231 links, 664 leaf changes, 0 into a leaf more than 2 ps later,
     chain wire 36.5 mm, 35 buffers removed
   [INFO RSZ-0032] Inserted 1515 hold buffers.
   [INFO FLW-0970] clock balance: 606 leaves of clk from 395.9 to 426.4 ps
   [INFO FLW-0971] clock balance: 42 swaps, leaves of clk from 399.1 to 426.2 ps
   [INFO RSZ-0032] Inserted 413 hold buffers.

146 of the delay buffers ended at the fastest master, so a BUFx12 SL still delays a leaf by
more than the least that the rule asks for. Their leaves stay inside the window, since the
latest leaf (a gated one, not delayed) sets the top.

==========================================  =================  =================
figure                                      route_f843e90      trial of 0d6a3c5
==========================================  =================  =================
leaves delayed at the tree                  205 (BUFx8 L)      280 (five masters)
clk leaves at the tree, corrected estimate  not read           384.5 to 413.3 ps
clk leaves at global routing, balance view  390.1 to 421.8 ps  399.1 to 426.2 ps
                                            (uncorrected)      (corrected)
scan links that change leaf                 6,220              664
scan-chain wire between flops               24.2 mm            31.1 mm
scan-chain wire with port hops              27.8 mm            36.6 mm
hold buffers at the tree                    4,895              1,515
hold buffers at global routing              672                413
setup at global routing (SS)                -5.5 ps, 2         -6.8 ps, 9
hold at global routing (SS, FF)             -3.3 ps, +5.3 ps   +20.3 ps, +8.3 ps
global-route overflow                       0                  0
==========================================  =================  =================

Hold buffers by class, from ``scripts/hold_classes.tcl`` (a buffer is classed by the pins at
the end of its chain of hold buffers and by where the chain starts; these classes are not
those of run record hold_3a4e6ff, which looked through other buffers too):

===============================  ==================  ==================
class                            route_f843e90       trial of 0d6a3c5
                                 tree + global       tree + global
===============================  ==================  ==================
SRAM inputs                      221 + 0             216 + 0
from input ports                 284 + 325           240 + 314
scan inputs (SI only)            3,271 + 260         191 + 25
scan input and functional loads  291 + 13            10 + 0
functional (D and logic)         828 + 74            858 + 74
total                            4,895 + 672         1,515 + 413
===============================  ==================  ==================

The scan classes fall from 3,835 to 226 buffers, and the total from 5,567 to 1,928. The
port class stays at about 550 with the 20 ps port hold margin of global routing, which
therefore stays.

Not checked here
----------------

The trial was not routed at the pinned thread count, so its extracted skew is not a result of
this record: the clean rebuild of the sign-off run gives it (run record of the release).
