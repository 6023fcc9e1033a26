Run route_80150ee: release 1.6 built from an empty build folder, SIGNOFF PASS
=============================================================================

Commit 80150ee (release 1.5's flow inputs with the UPDATE_CYCLES check of ``make bench-ages`` and
its planted fault) was cloned afresh, given an empty build folder, and built with one ``make
signoff FLOW_THREADS=13 SIGNOFF_ARGS=--record`` and an empty home folder, from 06:16. Every stage
ran at its pinned thread count: synthesis to GDS took 79 minutes (GDS at 07:35), and the views, the
sign-off run and the own checks 47 more. The verdict was SIGNOFF PASS with 28 checks passed
(``lock`` and ``record`` not applicable: the clone had no locked limits beside it, and ``--record``
writes the record), and every own check passed.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 113 s
   PASS  mutants      2 of 2 items passed, 1095 s
   PASS  faults       11 of 11 items passed, 472 s
   SIGNOFF PASS fedaia_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The eleventh planted fault is new in this release: ``update_end_keeps_next_open`` applies
``tests/cases/update_end_keeps_next_open.patch`` (``ended_next_open`` set at an update end in
``rtl/dpd_regs.sv``) and expects ``make bench-ages`` to print ``BENCH FAIL update_ages:
UPDATE_CYCLES``; the command passed on the clean copy and failed that way on the patched one. The
sign-off bench itself is unchanged (twelve runs), so ``bench``, ``coverage`` and ``mutants`` give the
figures of release 1.5.

No flow input changed, and ``--record`` rewrote the ``fedaia_dpd`` lines of ``runs/signoff.csv``
with the same values, so the file is unchanged. The build of release 1.5 was not kept, so the
netlist and DEF were not compared file by file. The stage keys, for the next comparison:

.. code-block:: text

   synth-27f856336b0d85cec9442215c9ddc8200136c66f391d3130d2b31d02006169fa
   cts-e8b0b4d42cea2ff905c8651095262865bddaae33674f356095e1a5f02f2f7010
   route-13bdda8b846a328d8c897a31106ae28d1d8d70c72ad2ff645de4fd6ef8312bff
   gds-962a0950efde71bfad78250185449ec5900a7d57ee55ff4010ed734e956cc902
   6_final.v  MD5 50e440c7b4f1d93ba207e5742c34c0ac
   6_final.def MD5 32b04e60245ec82f816bd47e5e589fe9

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

The figures are those of release 1.5: ``power_mw`` 60.67 mW (macro 34.79, clock 5.52, leakage
2.46 mW), setup +17.5 ps at SS, hold +23.7 ps at SS and +1.3 ps at FF, sign-off clk skew 34.6 ps,
108,116 placed cells, 13,919.8 um^2 of cells, 55.3% utilization, IR drop 0.97%. The layout
picture of release 1.4 (``runs/route_dadf06b.png``) shows this layout.

The new check
-------------

``make bench-ages`` at 80150ee, on the RTL and with the fault's patch applied to a copy:

.. code-block:: text

   [79953.331 ns] update C: UPDATE_CYCLES 63649, 63655 cycles from sample N + CAP_DELAY on m_axis to the refresh sample
   BENCH PASS

   BENCH FAIL update_ages: UPDATE_CYCLES 66087 of update C does not run from C's capture at N + CAP_DELAY (t=79953.331 ns)

The fault adds 2,438 cycles, the distance from capture A1's first reference sample to capture
C's.

Release run and views on this build
-----------------------------------

On the release checkout (80150ee) and this build, ``signoff run signoff/fedaia_dpd.toml --release
-j 8 --out build/signoff/release`` took 40 minutes, beside the local CI run (``.ci/run`` on a fresh
clone of 80150ee with an empty home folder: 10 passed, 0 failed, 17 minutes):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  faults       11 of 11 items passed, 494 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS fedaia_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make check-views`` on this build:

.. code-block:: text

   check_views: PASS abstract
   check_views: slow 906 values against flat timing, largest difference 0.7 ps
   check_views: fast 906 values against flat timing, largest difference 0.2 ps
   check_views: PASS timing
   check_views: PASS sdc

Not run on this build: the learning-idle power, the power table and the SRAM pin report (their
figures in ``runs/route_1889a37.rst`` are of the same layout), and the drill, whose description
names nets of release 1.3's layout (it runs at commit 7f01d5b).
