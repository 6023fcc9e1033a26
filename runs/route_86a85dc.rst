Clean rebuild of 86a85dc (route_86a85dc): SIGNOFF FAIL on crossings and faults, 54 ps of clk skew
=================================================================================================

Commit 86a85dc carries the mends of six defects against the documents (PIVOT_FLOOR width,
APB accesses around short ``presetn`` and ``rst_n`` pulses, the CAP_DELAY wait through
``fb_rst_n`` and near 2^16, and a view SDC that stands on its own) on the flow of release 1.4's
tree (12566a7). It was cloned afresh and built from an empty build folder with one ``make
signoff FLOW_THREADS=13 SIGNOFF_ARGS=--record`` and an empty home folder, from 00:26, in 107
minutes. The verdict was SIGNOFF FAIL with 27 checks passed, and three of the project's own
steps failed. Its ``--record`` lines were not kept.

What failed
-----------

.. code-block:: text

   FAIL  crossings    11 of 12 items passed, 91 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_rst_core_in_apb.retime2 (pclk)
           to u_apb.u_view_sync.sync_meta (clk).
   FAIL  faults       ...
           error slvt_over_share: the command fails without the fault: ... targets
           error views_hold_understated: the command fails without the fault: ... check-views-timing
   targets: FAIL clock_skew_clk  clk: insertion 328 to 382 ps over 10750 flops, skew 54 ps, limit 40 ps
   timing_model: FAIL no flat timing for the cell_rise of m_axis_tdata[31] from clk     (16 such lines)

- **crossings.** The APB bridge's core side now waits for the ``pclk`` view of the core reset
  through a new ``dpd_sync`` (commit 501581f). The crossing needs its entry in
  ``signoff/fedaia_dpd.block.toml``; ``signoff run --only crossings`` passes with it
  (commit 3cc6709). The mend's own simulations had not run the crossings check.
- **clk skew.** The tree stage ended with leaves from 336.3 to 364.1 ps on its estimate and 129
  leaf delay buffers, and global routing's balance left 345.4 to 377.7 ps. On extraction the
  leaves ran from 327.4 to 385.6 ps, and the ECO stage's leaf swaps took that only to 328.3 to
  382.0 ps. The latest 17 leaves all hang under two register-tree buffers,
  ``clkbuf_5_16_0_clk_regs`` and ``clkbuf_5_17_0_clk_regs``, which the tree stage's centroid step
  had moved 36.6 and 55.8 um; on extraction their outputs stood 21.5 and 19.8 ps after the mean
  of their level (``scripts/tree_levels.tcl``). Their leaves launch paths with 10 to 14 ps of
  hold, so the leaf swaps, which keep 12 ps, could not speed most of them, and the gated leaves
  next in line (369.7 ps) were already at the fastest flavor. The earliest leaves, under the
  table builder's hold gate at 328.2 ps, capture paths with 9.8 ps of hold and stayed too.
- **views.** ``make views`` measures clock-to-output at the load index of the raw timing
  model. Here ``m_axis_tdata[31]`` and ``[19]`` have output drivers whose Liberty gives another
  index (11.52 to 737.28 fF against 1.44 to 92.16 fF), and the sweep took only the first index
  that it read. This is older than the SDC change and showed in this layout first.
- **faults.** The two planted faults on ``targets`` and on ``check-views-timing`` could not be
  judged, because those commands already failed without them.

Everything else passed: setup +16.7 ps at SS, hold +24.6 ps at SS and +1.3 ps at FF, power
60.63 mW (goal at most 61.63 mW), 108,116 placed cells, 13,919.8 um^2 of cells, 55.3% routed
utilization, IR drop 0.97%, DRC and LVS clean, gatesim, mutants (two survivors, 94 and 109, as
before), coverage 99.4% of lines and 98.2% of branches. The own scan shift, four-state, spare
reach (24.62 um) and revision (0x31) checks passed.

Fixes
-----

- Commit 3cc6709 lists the crossing.
- The ECO stage (``flow/eco.tcl``) gains a branch balance before its leaf balance: a tree
  buffer whose leaves all lie within 20 ps of the latest register goes one flavor faster, one
  whose leaves all lie within 20 ps of the earliest one flavor slower, topmost first, and both
  balances keep 9 ps instead of 12 ps on the checks that a move shortens. The hold swaps that
  follow repair what a move leaves under 1 ps.
- ``flow/views.tcl`` sweeps every load of every delay table of the raw model, so each output is
  measured at its own index.

The ECO stage with these fixes, redone on this build's routed database, is run route_dadf06b (``runs/route_dadf06b.rst``).
