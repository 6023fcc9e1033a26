Run route_1889a37: release 1.4's layout rebuilt from an empty build folder, SIGNOFF PASS
=========================================================================================

Commit 1889a37 (release 1.4, cb83870, with README and run records only) was cloned afresh, given
an empty build folder, and built with one ``make signoff FLOW_THREADS=13 SIGNOFF_ARGS=--record``
and an empty home folder, from 05:21. Every stage ran at its pinned thread count: synthesis to
GDS took 88 minutes (GDS at 06:49), and the views, the sign-off run and the own checks 47 more.
The verdict was SIGNOFF PASS with 28 checks passed (``lock`` and ``record`` not applicable: the
clone had no locked limits beside it, and ``--record`` writes the record), and every own check
passed.

.. code-block:: text

   PASS  faults       10 of 10 items passed, 480 s
   SIGNOFF PASS fedaia_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Every stage's content key equals that of the build of run ``route_dadf06b``, whose stages up to
routing came from an empty build of 86a85dc and whose ECO to GDS stages were rebuilt on it. The
final netlist (``6_final.v``) and DEF (``6_final.def``) of the two builds have the same MD5 sums,
and the final SDC differs only in the order of four SRAM derate lines. ``--record`` rewrote the
``fedaia_dpd`` lines of ``runs/signoff.csv`` with the same values, so the file is unchanged: the
figures of release 1.4 come out of committed files alone.

.. code-block:: text

   [INFO FLW-0991] eco branch balance: 39 swaps, leaves of clk from 327.3 to 375.7 ps
   [INFO FLW-0987] eco clock balance: 52 swaps, leaves of clk from 337.5 to 369.7 ps
   [INFO FLW-0980] eco after: slow setup worst slack 17.5 ps at u_learning.gen_lane[2].u_lane.b_i_0[10]$_DFF_P_/D
   targets: ok   slvt_share 9.2% SLVT (9895 of 108116 cells), limit 28%
   targets: ok   utilization 55.3% of the core in 6_final.odb
   targets: ok   clock_skew_clk clk: insertion 337 to 370 ps over 10750 flops, skew 32 ps, limit 40 ps
   targets: ok   clock_skew_fb_clk fb_clk: insertion 196 to 210 ps over 538 flops, skew 14 ps, limit 40 ps
   targets: ok   clock_skew_pclk pclk: insertion 91 to 96 ps over 98 flops, skew 4 ps, limit 40 ps
   scan_shift: PASS 16 chains
   spare_reach: ok   reach: worst 24.62 um at (125.01, 20.66) in ROW_68_1 from cluster 07, 433971 samples on 1971 rows, limit 25.0 um
   revision: read 0x31, expected 0x31

The figures are those of ``runs/route_dadf06b.rst``: ``power_mw`` 60.67 mW, setup +17.5 ps at
SS, hold +23.7 ps at SS and +1.3 ps at FF, 108,116 placed cells, 13,919.8 um^2 of cells, 55.3%
utilization. The layout picture of release 1.4 (``runs/route_dadf06b.png``) shows this layout.

Release run, views and reports on this build
--------------------------------------------

On the release checkout of release 1.5 (419edd7: the documents of the late-swap capture start and
the core reset as the APB bridge sees it, on top of 1889a37, with no change to any flow input) and
this build, ``signoff run signoff/fedaia_dpd.toml --release --out build/signoff/release`` took
33 minutes, beside the runs below:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 448 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS fedaia_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make check-views`` on this build:

.. code-block:: text

   check_views: PASS abstract
   check_views: slow 906 values against flat timing, largest difference 0.7 ps
   check_views: fast 906 values against flat timing, largest difference 0.2 ps
   check_views: PASS timing
   check_views: PASS sdc

``signoff run signoff/fedaia_dpd_idle.toml --only power -j 2`` (learning idle, from the refresh
swap at 70,115 ns to the end of the workload, a table build at each swap): ``power_mw`` 58.526 mW,
``PASS power 5 of 5``.

``make -f scripts/checks.mk power-table`` on the parasitics and activity of the ``--record`` run:

.. code-block:: text

   :power_mw: 60.673
   :macro_power_mw: 34.790 (the three SRAM classes: 34.790)
   :clock_power_mw: 5.517 (clock buffers and clock gates with their leakage: 5.517)
   :leakage_power_mw: 2.464 (SRAM and cell leakage: 2.464)
   SRAM configured 25.000 mW, SRAM clock and access 8.501 mW, SRAM leakage 1.289 mW

``make -f scripts/checks.mk sram-pins`` (a report, not a check): 117 hold buffers at the SRAM
inputs at both corners (83 at ``u_cap_ref``, 23 at ``u_neq``, 11 at ``u_tab_a0``); the least hold
at an SRAM input is 69.0 ps at SS (``u_coef``) and 5.5 ps at FF (``u_coef`` and ``u_tab_a1``); the
least setup at an SRAM input is 29.7 ps at SS (``u_neq``).

Not run on this build: the drill, whose description names nets of release 1.3's layout (it runs
at commit 7f01d5b).
