Clean rebuild of 12566a7 (route_12566a7): SIGNOFF PASS at 60.17 mW, the shallower clk tree
==========================================================================================

Commit 12566a7 (the tree stage of release 1.4 with the spare join's 40 um reach, the offsets of
run trial_9bf7ce8_first, the ECO's setup swaps to 16 ps and the goals of ``power_mw`` at most
61.63 mW and setup at SS of at least 15 ps) was cloned afresh and built from an empty build
folder with one ``make signoff FLOW_THREADS=13 SIGNOFF_ARGS=--record``, with an empty home
folder, at the pinned thread count of each stage, from 08:28. The verdict was SIGNOFF PASS with
29 checks passed, both goals among them, and the project's own checks all passed. Its
``--record`` lines are the ``fedaia_dpd`` rows of ``runs/signoff.csv``.

Not done on this build yet: ``signoff run --release``. ``make check-views`` passed.
``make drill`` ran and failed (below).

Sign-off
--------

.. code-block:: text

   PASS  clocks       22 of 22 items passed, 644 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       9 of 9 items passed, 449 s
   SIGNOFF PASS fedaia_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

- ``power_mw`` 60.173 mW (release 1.3: 61.628), ``macro_power_mw`` 34.790 (34.790),
  ``clock_power_mw`` 5.173 (6.636), ``leakage_power_mw`` 2.382 (2.411).
- Setup at SS +17.7 ps, ``u_learning.u_sweep.lane_index[0]`` to ``u_learning.u_sweep.magnitude_i[17]``
  (+6.8 ps). Hold at SS +22.1 ps, ``spare_19_flop1`` to the scan input of
  ``u_learning.u_solver.bank_i[2][30]`` (+12.2 ps). Hold at FF +3.9 ps,
  ``u_learning.u_capture.fb_position[2]`` to ``u_learning.u_cap_fb.u_macro`` (an SRAM address pin;
  +2.65 ps in release 1.3, on a scan input).
- Mean clk arrival 326.1 ps at SS and 204.5 ps at FF (release 1.3: 384.6 and 238.5 ps); fb_clk
  184.4 and 107.4 ps, pclk 82.2 and 48.6 ps, as before. Sign-off's register skew 29.7 ps (34.9).
- Worst slew at SS 279.2 ps at ``u_learning.u_sweep.max_diag[11]``'s scan input (288.2 ps).
- Placed cells 107,992 (108,980), cell area 13,895.5 um^2 (14,031.5), utilization 52.6% at
  floorplan and 55.2% routed (55.6%), IR drop 0.97%, DRC and LVS clean.
- Learning idle (``signoff/fedaia_dpd_idle.toml``, ``--only power``, same window): 58.086 mW
  (59.297 mW).

Tree and targets
----------------

.. code-block:: text

   [INFO FLW-0974] spare leaves: 9 spare flops joined functional leaves, 5 beyond 40.0 um stayed on 2 leaves of their own
   [INFO FLW-0969] leaf delays: 32 leaf driver steps in the tail, leaves of clk from 272.3 to 362.3 ps
   [INFO FLW-0965] leaf delays: 72 delay buffers (...), leaves of clk from 333.7 to 362.3 ps
   [INFO FLW-0977] sram clocks: 6 SRAM clock buffers raised one level
   [INFO RSZ-0032] Inserted 1152 hold buffers.        (tree stage; 443 at global routing; release 1.3: 1,573 + 422)
   [INFO FLW-0987] eco clock balance: 65 swaps, leaves of clk from 334.4 to 366.6 ps
   [INFO FLW-0989] eco slew: 0 swaps, 0 pins over 304 ps after:
   [INFO FLW-0980] eco after: slow setup worst slack 17.7 ps at u_learning.u_sweep.magnitude_i[17]$_DFFE_PP_/D
   tree_levels: insertion 334.4 to 366.6 ps, mean 349.3 ps, skew 32.1 ps     (release 1.3: 396.3 to 429.6, 411.4, 33.4)
   depth  flops  ungated  gated  delayed not delayed   arrival min / mean / max
       7    183        0    183        0        183   339.3 / 343.0 / 345.3
       8   2618        0   2618        9       2609   341.8 / 350.9 / 365.6
       9   6850     5718   1132      264       6586   334.4 / 348.5 / 366.6
      10   1113      580    533      811        302   345.2 / 352.0 / 365.4
   targets: ok   slvt_share 8.1% SLVT (8713 of 107992 cells), limit 28%
   targets: ok   clock_skew_clk clk: insertion 334 to 367 ps over 10764 flops, skew 32 ps, limit 40 ps
   targets: ok   clock_skew_fb_clk fb_clk: insertion 195 to 207 ps over 538 flops, skew 12 ps, limit 40 ps
   targets: ok   clock_skew_pclk pclk: insertion 87 to 90 ps over 98 flops, skew 3 ps, limit 40 ps
   spare_reach: ok   reach: worst 24.62 um at (125.01, 20.66) in ROW_68_1 from cluster 07, limit 25.0 um
   revision: read 0x31, expected 0x31

Targets of the job: 72 leaf delay buffers (at most 300; 608 before), clock-buffer class of
``make -f scripts/checks.mk power-table`` 4.988 mW (at most 5.0; 6.455 before, of it 0.365 mW
in the 72 delay buffers), latest clk register 366.6 ps (at most 410; 429.6), setup +17.7 ps at
SS (at least +15; +6.8), clk skew 32 ps (40). Depths 7 to 10 against 9 to 12.

Gated-leaf offsets measured on this build (leaf comparison as in trial_a3e8a12): 6.6 ps at the
tree stage and 9.6 ps at global routing, against 6.9 and 9.9 ps committed.

SRAM pins (``make -f scripts/checks.mk sram-pins`` on sign-off's SS and FF parasitics): 105 hold
buffers at SRAM inputs (201 in release 1.3); the worst FF hold at an SRAM pin is the block's
worst, +3.9 ps at ``u_cap_fb`` (8.4 ps in release 1.3); the table banks are clocked 28 to 35 ps
before their registers.

Drill on this build (not a pass)
--------------------------------

``make drill DRILL_ARGS=--record`` from a checkout of 91d87ed (the flow of 12566a7) on this build,
with the ECO description unchanged (its nets ``_047236_``, ``_002492_``, ``_016191_`` and the cell
``_188598_`` have the same connections on this database): SIGNOFF FAIL, 28 passed, ``routing``
failed on one M3 corner-spacing marker between ``_051784_`` and ``_065441_`` at (155.043,
111.107) um. Its record lines were not taken into ``runs/signoff.csv``, which keeps release
1.3's drill rows. Not yet read: whether either net was touched or released by the ECO rounds.
