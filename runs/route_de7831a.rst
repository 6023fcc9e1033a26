Clean rebuild of de7831a for release 1.3 (route_de7831a): SIGNOFF PASS at 61.63 mW
===================================================================================

Commit de7831a (the RTL of release 1.3 with its SRAM and register-bank clock gates, and the
flow with the measured gated-leaf offsets, the three passes of leaf delays, the slew margins
and no buffer removal in the late setup repairs) was cloned afresh and built from an empty
build folder with one ``make signoff FLOW_THREADS=13 SIGNOFF_ARGS=--record``, with an empty
home folder, at the pinned thread count of each stage. The run took 1 h 38 min (01:39 to
03:17). The verdict was SIGNOFF PASS with 29 checks passed, the ``power_mw`` goal of at most
74.6 mW among them, and the project's own checks all passed. The figures that ``--record``
wrote into the clone's ``runs/signoff.csv`` are the repository's record.

Flow log lines
--------------

.. code-block:: text

   [INFO FLW-0960] sram clocks: 10 SRAM clock gates taken off the tree
   [INFO FLW-0965] leaf delays: 608 delay buffers (...), leaves of clk from 387.7 to 421.4 ps
   [INFO FLW-0971] clock balance: 28 swaps, leaves of clk from 406.7 to 429.2 ps
   [INFO FLW-0987] eco clock balance: 11 swaps, leaves of clk from 396.3 to 429.6 ps
   [INFO FLW-0989] eco slew: 2 swaps, 0 pins over 304 ps after:
   [INFO FLW-0980] eco after: slow setup worst slack 6.8 ps at u_learning.u_solver.write_queue[0][63]$_DFFE_PP_/D
   [INFO FLW-0980] eco after: fast hold worst slack 2.6 ps at u_learning.u_solver.y_previous[23]$_DFFE_PP_/SI
   [INFO FLW-0981] eco after: 0 setup and 0 hold endpoints failing

The tree stage inserted 1,573 hold buffers and global routing 422. The slowest stages were
detailed routing (19 min 36 s), global routing (10 min 38 s) and the tree (9 min 42 s).

Sign-off
--------

.. code-block:: text

   PASS  power        5 of 5 items passed, 523 s
   PASS  electrical   13 of 13 items passed, 294 s
   PASS  slack        45 of 45 items passed, 300 s
   PASS  clocks       22 of 22 items passed, 651 s
   PASS  mutants      2 of 2 items passed, 854 s
           note: survivor 94 (control): rtl/dpd_sweep_ctrl.sv:145: u_learning.u_sweep.align_base[5] stuck at 0
           note: survivor 109 (control): rtl/dpd_fb_fifo.sv:91: '!wr_rst_n' stuck at 0, in the logic of ...
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       9 of 9 items passed, 459 s
   SIGNOFF PASS fedaia_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The other checks passed as well: lock, design, bench, coverage, gatesim (24 of 24), size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, ir, drc, lvs, corners,
parasitics, sdc, constrained and exceptions.

- ``power_mw`` 61.628 mW at SS on the workload, with ``macro_power_mw`` 34.790,
  ``clock_power_mw`` 6.636 and ``leakage_power_mw`` 2.411 (release 1.2: 82.886, 54.915, 6.787
  and 2.285).
- Worst setup at SS +6.8 ps, ``u_learning.u_solver.u_take.out_tag[14]`` to
  ``u_learning.u_solver.write_queue[0][63]``. Worst hold +2.65 ps at FF (both modes),
  ``u_learning.u_solver.capture_line[0][0]`` to the scan input of
  ``u_learning.u_solver.y_previous[23]``; no SRAM pin is the worst hold path any more (release
  1.2: +2.8 ps at a normal-equation SRAM address pin).
- Worst slew at SS 288.2 ps on ``u_learning.u_solver.u_take.shift_bump``'s scan input, against
  320 ps (release 1.2: 318.3 ps).
- Sign-off's register skew 34.9 ps and mean clk arrival 384.6 ps at SS (release 1.2: 35.9 and
  393.2 ps); clock slew 49.3 ps at TT.
- IR drop 0.97% (6.1 mV), wire length 524,740 um, cell area 14,031.5 um^2.

The project's own checks, from ``build/own_checks.log``:

.. code-block:: text

   targets: ok   slvt_share 8.1% SLVT (8800 of 108980 cells), limit 28%
   targets: ok   utilization 55.6% of the core in 6_final.odb
   targets: ok   clock_skew_clk clk: insertion 396 to 430 ps over 10764 flops, skew 33 ps, limit 40 ps
   targets: ok   clock_skew_fb_clk fb_clk: insertion 195 to 206 ps over 538 flops, skew 11 ps, limit 40 ps
   targets: ok   clock_skew_pclk pclk: insertion 87 to 90 ps over 98 flops, skew 3 ps, limit 40 ps
   scan_shift: 16 chains ok, the longest 783 flops
   four_state: PASS control outputs and their registers are known after reset
   spare_reach: ok   reach: worst 24.62 um at (125.01, 20.66) in ROW_68_1 from cluster 07, limit 25.0 um
   revision: read 0x31, expected 0x31
   check_floorplan: passed

Gated-leaf offsets of this build
--------------------------------

``scripts/leaf_arrivals.tcl`` and ``scripts/leaf_compare.py`` on this build, as in run record
trial_a3e8a12 (tree database with the global-route masters, global-route database with a fresh
global route, router's database before the ECO's swaps with the ECO stage's SPEF). At the
inputs of the leaf drivers:

================================  =============  ===============  ========  =========
estimate                          gated leaves   register leaves  measured  committed
================================  =============  ===============  ========  =========
placement estimate (tree stage)   8.0 ps early   3.0 ps early     5.1 ps    5.3 ps
global-route estimate (balance)   2.0 ps early   6.5 ps late      8.5 ps    9.5 ps
================================  =============  ===============  ========  =========

Both come within 1 ps of what the trial measured and was committed. Before the ECO's swaps the
extracted spread was 35.3 ps (394.3 to 429.6 ps), and the ECO's balance left 33.3 ps.

Power by class
--------------

``make -f scripts/checks.mk power-table`` on this run (classes and units within 0.001 mW of
``power_mw``):

======================================  ======================  =====================
class                                   release 1.2 (mW)        this run (mW)
======================================  ======================  =====================
SRAM configured                         25.000                  25.000
SRAM clock and access                   28.626                  8.501
SRAM leakage                            1.289                   1.289
clock buffers (leaf delay buffers)      6.692 (3.582, 593)      6.455 (3.414, 608)
clock gates                             0.013 (36)              0.063 (48)
registers (clock pins, estimate)        10.905 (8.995)          9.822 (7.899)
combinational                           9.365                   9.375
cell leakage                            0.996                   1.122
total                                   82.886                  61.628
======================================  ======================  =====================

The saving of the SRAM clock gates rests on the macros' Liberty, which charges about 1.35 pJ
on every clock edge and nothing on ``ce_in``. The table builder's two bank gates took 1.1 mW
off the register clock pins. The tree is no shallower than release 1.2's (608 leaf delay
buffers), since the tail step was withdrawn (run record trial_a3e8a12).

Release run
-----------

On the release checkout (commit 7f01d5b) and this build, ``signoff run signoff/fedaia_dpd.toml
--release`` compared the record within its bars and caught the nine planted faults:

.. code-block:: text

   PASS  faults       9 of 9 items passed, 539 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS fedaia_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Learning idle
-------------

``signoff run signoff/fedaia_dpd_idle.toml --only power`` on this build, the workload from the
refresh swap that ends its update to its end, with the learning path idle and a table build
before each of the four state swaps:

.. code-block:: text

   note: activity is counted from 70115 to 84136.9 ns of the run's 84136.9
   figures: power_mw=59.297

``workload_ns`` 14,021.9, ``macro_power_mw`` 37.138, ``clock_power_mw`` 5.782 and
``leakage_power_mw`` 2.655, against 78.058 mW on release 1.2 (run record power_0e5eb48). The
active table banks read on most cycles of this stretch, so the SRAMs draw more of it than
over the whole workload.

Picture
-------

.. image:: route_de7831a.png

The final database (``scripts/layout_png.py``): the ten SRAM clock gates and the table
builder's two bank gates are framed in orange, each SRAM's gate beside its clock pin.

``make check-views`` on the views that this run built passed: the abstract against the database
and the pin order files, and both Liberty models against flat timing within 0.3 ps at every
input and output, edge by edge (``check_views: PASS abstract``, ``check_views: PASS timing``).
