Clock skew against the routed tree (4ccde52)
============================================

Run route_effbf4f left clk with 57 ps of skew at SS on the extracted database (insertion
381 to 438 ps), against the 40 ps of the timing budget, while the tree stage had read
37.5 ps. We compared the arrival at every clock net of that run in three ways, all at SS
with the functional constraints: the tree stage's placement estimate, the global-route
estimate (``estimate_parasitics -global_routing`` after a fresh ``global_route`` of
5_1_grt.odb), and 6_final.odb with the sign-off SPEF (SS.spef).

Cause
-----

The leaves are not the problem. Global routing treats only non-leaf clock nets as clock,
so 93% of the leaf wire lies on M2 and M3 while the trunk is 92% on M5 and M6, but the leaf
nets are short and their wire delay is 2 to 3 ps in every model. The trunk is the problem:
on M5 and M6 it extracts at about 0.12 fF/um, where the layer table of the platform (and
so both estimates) has 0.17. A fit over the 130 trunk nets that lie mostly on those two
layers gives:

=========  ==============  ==============  ===============  ===============
layer      R table         R extracted     C table          C extracted
=========  ==============  ==============  ===============  ===============
M5         19.3 ohm/um     19.3 ohm/um     0.172 fF/um      0.111 fF/um
M6         11.9 ohm/um     11.1 ohm/um     0.176 fF/um      0.129 fF/um
=========  ==============  ==============  ===============  ===============

The resistance agrees, with 16 ohm for each via on top. The trunk nets of the register tree
carry 12 to 13 fF of wire in the estimate and 7 to 8 fF extracted, so each BUFx12 stage of
the register tree is 2 to 5 ps faster than estimated, and the register tree as a whole
about 30 ps faster. The gated branches are mostly chains of BUFx24 delay buffers with
short wires, and gain only 10 to 17 ps. The tree builder had matched the two on the table's
capacitance, so after routing the free register leaves are the earliest
(``clknet_leaf_158_clk_regs`` and its neighbours at 383 ps, estimated at 418 ps) and the
leaves behind the early-leaf buffers on the gated branches are the latest
(``clknet_early_25411061`` at 438 ps). The early-leaf rule then made things worse, because
it delayed 445 leaves on the same wrong estimate.

Per leaf, the error of each model against extraction (mean over the 604 leaves of clk, and
the spread about that mean):

=======================================  ===========  ===========  ===================
model                                    mean error   std. dev.    range about mean
=======================================  ===========  ===========  ===================
placement, clock wire as M5 and M6       -24.1 ps     8.4 ps       -14.0 to +15.6 ps
placement, 0.120 fF/um, 15.2 ohm/um      +14.2 ps     5.2 ps       -8.8 to +19.4 ps
global route, layer table                -36.6 ps     8.3 ps       -14.3 to +15.7 ps
global route, M5 and M6 as extracted     -3.5 ps      6.0 ps       -10.1 to +14.5 ps
=======================================  ===========  ===========  ===================

A positive error means the extracted arrival is later. What is left is local: the worst
leaves (``clknet_leaf_312`` to ``319_clk_regs``) hang on ``clknet_5_20_0`` and
``clknet_5_21_0_clk_regs``, which routed 134 um and 111 um with up to 0.15 fF/um.

Fix
---

- ``flow/cts_pre.tcl`` sizes the tree for the trunk as extracted:
  ``set_wire_rc -clock -resistance 0.0152 -capacitance 0.120``. The early-leaf rule of
  ``flow/cts_post.tcl`` reads the same estimate, and is unchanged.
- ``flow/clock_balance.tcl`` balances the leaves of clk after global routing. It reads
  the arrivals on global-route parasitics with M5 and M6 at the extracted capacitance, and
  moves the buffer of each leaf in the outer 4 ps at the late end one threshold voltage
  faster (L to SL) and at the early end one slower (L to R), in rounds, until a round gains
  less than 1 ps. A leaf is not moved where its registers would lose setup slack below
  10 ps. The flavors share their footprint, so no cell moves and no wire changes, and the
  routed SPEF stays valid. It is meant to be sourced from ``flow/global_route_post.tcl``
  ahead of the timing summary.

Resizing the leaf buffers instead (BUFx4f to BUFx24, same rounds, then detailed placement
and incremental global routing) was tried first and failed: the spread went from 39.6 to
40.1 and 40.9 ps in three rounds, and the earliest leaf moved earlier after the first. The
changed input load of a resized buffer moves its sibling leaves too, which is the likely
reason; it was not analysed further.

Runs
----

The reference placement (3_place.odb of route_effbf4f; the stage keys up to placement are
the same) went through ``make cts`` at 2 threads (14 min 20 s), then ``make grt`` at 2
threads. The trials of the balance step ran in sessions of their own at one thread (about 10 min
each), on the tree of this run after a ``global_route`` without repair, with both corners
loaded as in the flow.

.. code-block:: text

   [INFO FLW-0963] early leaves: 123 leaves of clk delayed by a buffer, latest register at 376.7 ps
   [INFO RSZ-0032] Inserted 4117 hold buffers.
   tree: clk at slow, 10629 registers, mean arrival 333.6 ps, spread 30.5 ps
   [INFO FLW-0970] clock balance: 604 leaves of clk from 357.8 to 397.7 ps
   [INFO FLW-0970] clock balance: round 1, 5 buffers swapped, leaves from 362.1 to 393.2 ps
   [INFO FLW-0970] clock balance: round 2, 99 buffers swapped, leaves from 365.5 to 392.2 ps
   [INFO FLW-0970] clock balance: round 3, 174 buffers swapped, leaves from 365.5 to 392.2 ps
   [INFO FLW-0971] clock balance: 104 swaps, leaves of clk from 365.5 to 392.2 ps

Skew and insertion per clock, late arrivals at SS over the flops (macro clock pins left
out, as in ``scripts/targets.tcl``):

=========================================  ===================  ===================  ===================
model and database                         clk                  fb_clk               pclk
=========================================  ===================  ===================  ===================
route_effbf4f, tree estimate               411 to 448, 36.8     204 to 217, 12.7     104 to 106, 2.1
route_effbf4f, global route, layer table   422 to 461, 39.2     207 to 224, 16.4     108 to 112, 4.4
route_effbf4f, global route, M5/M6 fit     388 to 435, 47.1     197 to 211, 14.5     99 to 103, 4.2
route_effbf4f, extracted (SS.spef)         381 to 438, 57.1     190 to 207, 16.5     90 to 94, 3.8
4ccde52, tree estimate                     347 to 377, 30.0     192 to 202, 10.0     94 to 96, 2.2
4ccde52, global route, layer table         389 to 437, 48.0     207 to 224, 16.5     107 to 110, 3.0
4ccde52, global route, M5/M6 fit           358 to 398, 39.9     197 to 212, 14.7     99 to 102, 3.0
balance step, global route, M5/M6 fit     366 to 392, 26.7     unchanged            unchanged
=========================================  ===================  ===================  ===================

Each entry is insertion (ps) and skew (ps). The tree estimate is each run's own (the layer
table's M5 and M6 for route_effbf4f, the fitted wire for 4ccde52). The global-route rows
come from a fresh ``global_route`` without repair of the stage's database; the balance row
is the tree of 4ccde52 with the 104 swaps of the balance step, which touches only clk
(in a session with the slow corner alone the step made 100 swaps and read 28.5 ps). With
the layer table the new tree reads 48 ps, because that estimate still slows the trunk by
31 to 39 ps, the register trunk most.

Cost at the tree stage (setup at SS and hold at FF, after its repair):

========================  ================  ================
figure                    route_effbf4f     4ccde52
========================  ================  ================
clock buffers             1,277             955
early-leaf buffers        445               123
hold buffers              4,898             4,117
setup WNS                 +0.4 ps           +1.7 ps
hold WNS (FF)             +7.3 ps           +4.6 ps
========================  ================  ================

Global routing of 4ccde52 (``make grt`` at 2 threads, with the 25 ps hold margin of
97104e0, which route_effbf4f did not have). The balance step is not yet sourced by
``flow/global_route_post.tcl``, so it did not run here:

.. code-block:: text

   Took 2057 seconds: pin_access
   [INFO RSZ-0094] Found 304 endpoints with setup violations.
   0* | ... | -92.219 | ... | 304 | u_learning.u_basis.g_scale\[2\].u_scale_q.upper_sum\[2\]$_DFF_P_/D
   final | 7 | 130 | 23 | 8 | 25 | +0.0% | 0.184 | -25545.5 | 0.0 | 0 | ...
   [INFO RSZ-0046] Found 12281 endpoints with hold violations.

Before repair the new tree starts worse in setup (-92.2 ps and 304 endpoints, against
-73.6 ps and 223 in route_effbf4f), at the same basis scaler registers. The tree now has
322 fewer early-leaf buffers, and the worst endpoint of route_effbf4f was captured behind
one (+32 ps), so some useful skew is likely lost; this was not checked path by path.
Repair closes setup (+0.2 ps, where route_effbf4f ended at -24.5 ps with 5 endpoints). Of
the 12,281 hold endpoints nearly all lie under the new 25 ps margin only: the hold repair
started at -5.8 ps (TNS -55.6 ps). The hold repair was still climbing toward the margin
when the run was stopped after 76 minutes (iteration 2,410, 3,217 hold buffers, +13.3 ps),
so the stage has no final figures and no 5_1_grt.odb. Most of that time went to pin access
at 2 threads (2,057 s).

On the same tree before repair, the balance step (104 swaps) left setup at -88.2 ps, moved
fast hold from -6.3 to -5.0 ps and slow hold from +17.1 to +9.3 ps, and cut the failing
endpoints from 285 setup and 22 hold to 276 and 16. Without the setup guard it took setup
to -95.4 ps.

Check of the balance on extracted parasitics
--------------------------------------------

Because a threshold swap changes no wire, the balance can be checked against extraction
on the reference run itself: the swaps chosen on its global route (193 buffers, clk spread
47.1 to 32.7 ps with M5 and M6 as extracted) were applied to its 6_final.odb and timed
with SS.spef. The extracted skew of clk fell from 57.1 to 44.6 ps (insertion 388.3 to
432.9 ps). The gain is as predicted, within 2 ps, but the 10 to 12 ps by which the
extracted spread exceeds the global-route estimate stays. That trial ran before the setup
guard was added.

With the guard, and SS.spef in place of every estimate, the same step on the extracted
reference swapped 31 buffers and took clk from 57.1 to 50.7 ps (380.8 to 432.9 ps before,
382.2 to 432.9 ps after), then stopped, because the second round gained nothing. Only 4 of
the 31 swaps were at the late end (L to SL), so the latest leaf stayed where it was; that
the guard held the others back is likely but was not analysed.

Not checked
-----------

- Detailed routing and extraction of the new tree. The expected extracted skew of clk is
  the balanced 26.7 ps plus the 10 to 12 ps by which extraction exceeded the fitted
  global-route estimate on route_effbf4f, about 37 to 39 ps, which is close to the limit.
- The global-route stage to its end: setup closed, but the hold repair under the 25 ps
  margin did not finish, and its buffer count cannot be compared with route_effbf4f, which
  repaired to 10 ps.
- The balance step inside the flow. It needs ``source $::env(DESIGN_DIR)/clock_balance.tcl``
  at the top of ``flow/global_route_post.tcl`` and ``flow/clock_balance.tcl`` in GRT_KEY of
  ``flow/flow.mk``. It runs after the stage's repair, so its hold and setup effect is only
  known from the session above, before repair.
- The global-route stage still estimates the trunk with the layer table, so its repair
  sees the new tree at 48 ps of spread. Whether M5 and M6 signal nets extract at the
  table's capacitance was not checked, so the table was left as it is there.
- fb_clk (14.5 ps) and pclk are not balanced by the step; both are well inside the limit.
- Clock slew at the RVT leaf buffers, the leakage of the SLVT ones, and the fast-corner
  hold of 4.6 ps at ``u_learning.u_neq.u_macro/wd_in[87]`` after the tree stage (below its
  10 ps margin) were not checked further.
- A balance on the extracted SPEF after detailed routing would remove the remaining
  estimate error, since a swap changes no wire. It was not tried.
