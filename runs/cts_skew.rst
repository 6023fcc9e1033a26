Clock tree of c60f219: skew of clk
==================================

The placed database of c60f219, rebuilt from the frozen RTL, went through the clock tree
stage alone (``do-cts`` at 4 threads) once for each trial below. The unchanged flow gave
the figures of run grt_c60f219 again: 4,888 hold buffers, +2.8 ps setup at SS, +9.7 ps hold
at FF and a clk spread of 53.0 ps in the tree report.

How the 66 ps is measured
-------------------------

``scripts/targets.tcl`` reads a database without SPEF, estimates parasitics and only then
sets the clocks propagated. The clock nets are still ideal when the parasitics are
estimated, so they get none:

.. code-block:: text

   Net clknet_0_clk
    Pin capacitance: 3.35-4.53
    Wire capacitance: 0.00

Its 66 ps (247 to 313 ps) is therefore the spread of the cell delays of the tree with no
clock wire at all, and it does not move when the tree's wiring changes. On the same
database, with the clocks propagated before the estimate, the late arrivals at SS spread
as follows:

==============================================  ===============  ========
clock wire model                                insertion (ps)   skew
==============================================  ===============  ========
none (``scripts/targets.tcl`` before effbf4f)   247 to 313       66 ps
M5 and M6, as the tree is built and routed      395 to 448       53 ps
the kit's average clock wire (51 ohm/um)        432 to 525       92 ps
==============================================  ===============  ========

The M5 and M6 figure agrees with the tree report of the flow (53.0 ps) and is the one used
below. The script reads SPEF once the database is routed, where the order does not matter.
``scripts/targets.tcl`` now sets the clocks propagated before it estimates parasitics and
estimates clock wire on M5 and M6, as the tree stage does.

Cause
-----

With the clock wire counted, the earliest flops are those of the solver's bank registers
(``u_learning.u_solver.bank_i``) and the latest are the table's read history registers
(``u_table_banks.g_read[0].cross_hist``):

.. code-block:: text

   earliest bank_i[2][29]/CLK 395.3 ps, 303 um from the port, 10 stages, 1 clock gate
     clkbuf_0_clk 153.6, delaybuf_12_clk 183.3, clkbuf_1_1__f_clk 210.2, clkbuf_leaf_2_clk 243.2,
     u_bank_gate ICGx1 284.3, clkbuf_0 (BUFx24) 322.5, clkbuf_1_0__f (BUFx24) 355.6,
     clkbuf_leaf_4 (BUFx8, 20 flops) 395.0
   latest cross_hist[17]/CLK 448.4 ps, 44 um from the port, 11 stages, no clock gate
     delaybuf_13_clk 134.6, delaybuf_14_clk 160.6, clkbuf_regs_0_clk 186.4, clkbuf_0_clk_regs 215.1,
     clkbuf_1_0_0 248.6, clkbuf_2_1_0 281.5, clkbuf_3_2_0 320.0, clkbuf_5_10_0 364.5 (+14.6 wire),
     clkbuf_leaf_98_clk_regs (BUFx8, 20 flops and the clock pin of u_tab_a1) 440.2 (+8.2 wire)

Two things separate them:

- The SRAM clock pins. ``attach_sram_clocks`` hung each SRAM's clock pin (25 fF, as much as
  the 20 flops of a leaf and their wire together) on the nearest register leaf after the
  tree was built. Those leaf buffers take 61 ps where the others take 35 to 40 ps, and the
  10 leaves concerned hold the latest flops of the tree.
- The gated branches. The tree builder puts the 28 clock gates of clk in a tree of their
  own and matches it to the register tree with delay buffers (15 for clk), whole BUFx24
  stages of about 25 ps. Each gate's branch lands somewhere within such a step, and the 14
  leaves behind ``u_bank_gate`` come out 15 to 22 ps ahead of the median (417 ps).

Leaf wires do not contribute much (the longest sink wire of a leaf is 1.1 ps at the median
and 3.4 ps at the 90th percentile). ``-balance_levels`` changes nothing here: the database
it gives is identical to the one without it.

Fix
---

- Each SRAM gets a leaf buffer of its own (``flow/sram_clocks.tcl``): a buffer of the cell
  of the nearest ungated register leaf, beside it and on the same input net, drives only
  the SRAM's clock pin. The register leaf keeps its 20 flops.
- Before repair, ``flow/cts_post.tcl`` delays the early leaves of clk: a leaf whose flops
  all clock more than 30 ps before the latest flop of the tree, and whose latest flop is
  more than 22 ps before it, gets a BUFx8 between its buffer and its flops, about 20 ps.
  In the run of the window as committed 156 leaves qualified. A first trial with a 35 ps
  window (and 25 ps for the latest flop) delayed 58 leaves, and its figures follow.

.. code-block:: text

   [INFO FLW-0962] sram clocks: u_table_banks.u_tab_a1.u_macro on clkbuf_sram_5, beside clkbuf_leaf_98_clk_regs on clknet_5_10_0_clk_regs
   [INFO FLW-0963] early leaves: 156 leaves of clk delayed by a buffer, latest register at 443.2 ps
   [INFO RSZ-0032] Inserted 4755 hold buffers.
   tree: clk at slow, 10629 registers, mean arrival 397.9 ps, spread 31.3 ps
   tree: clk at fast, 10629 registers, mean arrival 241.6 ps, spread 26.2 ps
   timing: slow setup worst slack 2.4 ps at u_learning.gen_lane[0].u_lane.digits_i[7]$_DFF_P_/D
   timing: fast hold worst slack 9.6 ps at u_learning.u_solver.bank_q[0][2]$_DFF_P_/SI
   timing: 0 setup and 0 hold endpoints failing

Trials
------

Skew is the spread of the late arrivals at SS over the 10,629 clk flops, with M5 and M6
clock wire; the tree report's spread is that of the mean of early and late. Setup is at SS
and hold at FF, both after the repair of the tree stage.

=====================  ============  =====  ===========  =======  =======  ======  ======  =======
trial                  insertion     skew   tree report  targets  hold     setup   hold    minutes
                       (ps)          (ps)   (ps)         (ps)     buffers  (ps)    (ps)
=====================  ============  =====  ===========  =======  =======  ======  ======  =======
unchanged flow         395 to 448    53.2   53.0         66       4,888    +2.8    +9.7    10.8
``-balance_levels``    395 to 448    53.2   53.0         66       4,888    +2.8    +9.7    11
SRAM leaf buffers      395 to 443    48.0   47.5         66       4,695    +2.3    +9.7    11
fix, 35 ps window      408 to 443    35.0   36.3         66       4,674    +2.3    +9.5    11
fix, 30 ps window      413 to 443    30.0   31.3         66       4,755    +2.4    +9.6    11
=====================  ============  =====  ===========  =======  =======  ======  ======  =======

The ``-balance_levels`` row repeats the first, because its database is the same file. With
the 35 ps window the earliest flops are on a leaf of ``u_learning.basis_clk`` (408.2 ps) and
the latest on ``clkbuf_leaf_92_clk_regs`` (443.2 ps), an ungated leaf with 7 ps of wire.
With the 30 ps window the latest flop is the same, and the earliest are on an ungated leaf
(``clkbuf_leaf_47_clk_regs``, 413.2 ps).

Global routing
--------------

The unchanged tree and the one of the 35 ps window were taken through global routing
without its incremental repair (``SKIP_INCREMENTAL_REPAIR=1``), only to read the tree with
global-route parasitics. The timing of those two runs is unrepaired and is not a result.

=====================  ==============  =========  ===========
tree                   insertion (ps)  skew (ps)  tree report
=====================  ==============  =========  ===========
unchanged flow         408.6 to 459.9  51.3       51.3
fix, 35 ps window      415.0 to 455.4  40.4       35.7
=====================  ==============  =========  ===========

With the 35 ps window the late-arrival skew at global routing ends 0.4 ps over the limit,
so the 5 ps of margin at the tree stage were used up. The window was then narrowed to
30 ps, which is what the flow now uses. That tree has not been through global routing.

Not checked: global routing of the 30 ps window, detailed routing and extraction of the new
tree, the effect of the earlier SRAM clocks (7 to 14 ps at SS) on the SRAM paths beyond the
repair's own figures, the movement of the tree by detailed placement after repair, and the
full sign-off run.
