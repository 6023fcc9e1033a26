Clean rebuild of 75ee9b9 (route_75ee9b9): SIGNOFF FAIL on the clock slew of two spare flops
=============================================================================================

Commit 75ee9b9 (the tree stage of 9bf7ce8 and 49b1e02, the gated-leaf offsets of run
trial_9bf7ce8_first, the ECO's setup swaps to 16 ps and the goals of ``power_mw`` at most
61.63 mW and setup at SS of at least 15 ps) was cloned afresh and built from an empty build
folder with one ``make signoff FLOW_THREADS=13 SIGNOFF_ARGS=--record``, with an empty home
folder, at the pinned thread count of each stage, from 06:26 to 08:25, beside the two tree
trials for its first half. The verdict was SIGNOFF FAIL: 28 checks passed and ``clocks``
failed. Its ``--record`` lines were not taken into the repository's ``runs/signoff.csv``,
which keeps release 1.3's.

.. code-block:: text

   FAIL  clocks       20 of 22 items passed, 481 s
           fail slew/func/TT: 61.039 ps (at most 60), spare_45_flop1/CLK; 2 of 11400 pins over
           fail slew/shift/TT: 61.039 ps (at most 60), spare_45_flop1/CLK; 2 of 11400 pins over
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF FAIL fedaia_dpd (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, record

Cause
-----

The tree stage moved the two spare flops of cluster 45, in the die's south-east corner at
(277, 2) um, from their own leaf to the leaf of the nearest functional register of clk, 66.5 um
away (``clknet_leaf_280_clk_regs``, driver at (244, 45) um). That leaf net grew to 84.6 um of
bounding box with 25 loads, and the far end reached 61.0 ps of slew at TT on sign-off's
parasitics. The tail step had already made its driver a BUFx16f_SL; a what-if on this build
with a BUFx24_SL there gave 60.6 ps, so the wire, not the driver, sets the slew. Commit 12566a7
lets a spare flop join a functional leaf only within 40 um of one of its registers, the tree
builder's leaf cluster diameter; the few beyond stay on their own leaf.

Figures of this build
---------------------

Every other check passed, with both goals:

- ``power_mw`` 60.220 mW (release 1.3: 61.628), ``clock_power_mw`` 5.220 (6.636),
  ``macro_power_mw`` 34.790 (34.790), ``leakage_power_mw`` 2.382 (2.411).
- Setup at SS +17.0 ps, hold at SS +25.0 ps and at FF +1.985 ps (release 1.3: +6.8, +12.2 and
  +2.65 ps).
- Mean clk arrival 324.8 ps at SS and 204.0 ps at FF (release 1.3: 384.6 and 238.5 ps), sign-off's
  register skew 34.8 ps.
- Placed cells 108,017 (108,980), cell area 13,898.0 um^2 (14,031.5), utilization 55.3%
  (55.6%), IR drop 0.97%, DRC and LVS clean.

.. code-block:: text

   [INFO FLW-0969] leaf delays: 23 leaf driver steps in the tail, leaves of clk from 272.3 to 362.3 ps
   [INFO FLW-0965] leaf delays: 78 delay buffers (50 BUFx12_ASAP7_75t_SL, 12 BUFx4f_ASAP7_75t_R, 4 BUFx8_ASAP7_75t_R, 12 BUFx8_ASAP7_75t_SL), leaves of clk from 333.7 to 362.3 ps
   [INFO RSZ-0032] Inserted 1171 hold buffers.          (tree stage; 440 at global routing)
   [INFO FLW-0987] eco clock balance: 36 swaps, leaves of clk from 331.4 to 368.0 ps
   [INFO FLW-0989] eco slew: 0 swaps, 0 pins over 304 ps after:
   [INFO FLW-0980] eco after: slow setup worst slack 17.0 ps at u_learning.u_basis.chain[2][69]$_DFFE_PP_/D
   [INFO FLW-0980] eco after: fast hold worst slack 2.0 ps at u_learning.u_basis.keep$_DFF_P_/D
   targets: ok   slvt_share 8.1% SLVT (8718 of 108017 cells), limit 28%
   targets: ok   utilization 55.3% of the core in 6_final.odb
   targets: ok   clock_skew_clk clk: insertion 331 to 368 ps over 10764 flops, skew 37 ps, limit 40 ps
   spare_reach: ok   reach: worst 24.62 um at (125.01, 20.66) in ROW_68_1 from cluster 07, 433971 samples on 1971 rows, limit 25.0 um

The project's own checks all passed (targets, scan shift through 16 chains, four-state, spare
reach, revision 0x31). The leaf comparison on this build read the gated-leaf offsets as 6.1 ps
at the tree stage and 9.1 ps at global routing, against 6.9 and 9.9 ps committed. The
learning-idle power (``signoff/fedaia_dpd_idle.toml``, ``--only power``) was 58.134 mW, against
59.297 mW in release 1.3.
