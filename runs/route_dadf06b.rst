Run route_dadf06b: the mended RTL with the ECO stage's branch balance, 28 checks passed
========================================================================================

Commit dadf06b is 86a85dc with the listed crossing (3cc6709), the ECO stage's branch balance and
the view sweep over every load index. Its stage keys up to routing are those of run
route_86a85dc, whose build came from an empty folder, so the stages up to routing were taken
from that build unchanged (content-keyed stamps; ``make -n gds`` found nothing to do once the
ECO, finish and GDS stages had been rebuilt with the new ``flow/eco.tcl`` at their pinned thread
count). ``make signoff FLOW_THREADS=13 SIGNOFF_ARGS=--record`` then ran in that build with an
empty home folder, from 03:15, in 46 minutes: the views, the sign-off run and the own checks.
The verdict was SIGNOFF FAIL with 28 checks passed, on ``faults`` alone, and every own check
passed. Its ``--record`` lines are the ``fedaia_dpd`` rows of ``runs/signoff.csv``.

.. code-block:: text

   ERROR faults       9 of 10 items passed, 502 s
           error eco_connects_a_functional_cell: the command fails without the fault: [ERROR FLW-1103]
           metal eco: description .../eco/drill/connections.txt refused, 1 problem(s)
   [WARNING FLW-1102] metal eco: drill/connections.txt:19: no net on pin _188598_/C
   SIGNOFF FAIL fedaia_dpd (not signed off): 28 passed; failed: faults

The planted fault of the metal-only ECO's input check started from the drill's description,
which names synthesized cells and nets of the release 1.3 layout (``_188598_``). Commit 8bf1ce5
starts it from ``tests/cases/eco_revision_swap.txt``, the drill's revision change alone, whose
names are the RTL's: ``make metal-eco-check`` passes on it on this build and fails on the planted
description with "names a cell outside the spares". The layout and every other check are
unchanged by that commit, so the release run (``signoff run --release``) is the judge of it.

ECO stage
---------

.. code-block:: text

   [INFO FLW-0986] eco clock balance: 620 leaves of clk from 327.4 to 385.6 ps
   [INFO FLW-0991] eco branch balance: round 1, 39 tree buffers swapped, leaves from 327.3 to 375.7 ps
   [INFO FLW-0991] eco branch balance: round 2, 42 tree buffers swapped, leaves from 327.3 to 375.7 ps
   [INFO FLW-0991] eco branch balance: 39 swaps, leaves of clk from 327.3 to 375.7 ps
   [INFO FLW-0987] eco clock balance: 52 swaps, leaves of clk from 337.5 to 369.7 ps
   [INFO FLW-0980] eco after: slow setup worst slack 17.5 ps at u_learning.gen_lane[2].u_lane.b_i_0[10]$_DFF_P_/D
   [INFO FLW-0980] eco after: fast hold worst slack 1.3 ps at u_learning.u_sweep.hold_q[90]$_DFF_P_/D
   targets: ok   clock_skew_clk clk: insertion 337 to 370 ps over 10750 flops, skew 32 ps, limit 40 ps

Round 2 of the branch balance gained nothing and was taken back. With the 9 ps guard the leaf
balance went on for four rounds, against one in route_86a85dc. The latest leaves are now the
gated leaves of the sweep's hold bank at 369.7 ps, already at the fastest flavor.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure at SS
     - route_86a85dc
     - route_dadf06b
   * - clk insertion and skew (``scripts/targets.tcl``)
     - 328 to 382 ps, 54 ps (fail)
     - 337 to 370 ps, 32 ps
   * - sign-off's clk skew figure
     - 53.9 ps
     - 34.6 ps
   * - setup at SS
     - +16.7 ps
     - +17.5 ps (``current_desc[2][5]`` to ``gen_lane[2].u_lane.b_i_0[10]``)
   * - hold at SS, at FF
     - +24.6 ps, +1.3 ps
     - +23.7 ps, +1.3 ps (``gen_lane[2].u_lane.acc_q[10]`` to ``u_sweep.hold_q[90]``)
   * - ``power_mw``; macro, clock, leakage
     - 60.63 mW
     - 60.67; 34.79, 5.52, 2.46 mW
   * - mean clk arrival at SS and FF
     - 328.8 and 205.8 ps
     - 329.8 and 206.2 ps
   * - worst slew at SS, clock slew at TT
     - 
     - 284.9 ps (``u_x_gate`` enable), 53.8 ps
   * - placed cells, cell area, routed utilization
     - 108,116, 13,919.8 um^2, 55.3%
     - the same
   * - leaf delay buffers, hold buffers (tree + global routing)
     - 129, 1,312 + 395
     - the same
   * - IR drop, DRC, LVS, router markers
     - 0.97%, pass, pass, 0
     - the same
   * - views
     - not written (two outputs without flat timing)
     - written; ``make check-views`` in its own record below

Not run on this build: the learning-idle power figure (``signoff/fedaia_dpd_idle.toml``), the
power table and the SRAM pin report of ``scripts/checks.mk``, and the drill, which runs at
commit 7f01d5b.

Release run and views
---------------------

On the release checkout (cb83870, which adds 8bf1ce5 and this run's record lines) and this build,
``signoff run signoff/fedaia_dpd.toml --release --out build/signoff/release``, with an empty home
folder, took 37 minutes:

.. code-block:: text

   PASS  faults       10 of 10 items passed, 525 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS fedaia_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make check-views`` on a copy of this build (6 minutes):

.. code-block:: text

   check_views: PASS abstract
   check_views: slow 906 values against flat timing, largest difference 0.7 ps
   check_views: fast 906 values against flat timing, largest difference 0.2 ps
   check_views: PASS timing
   check_views: func sdc read in a plain session, 191 inputs and 85 outputs with a delay to have
   check_views: shift sdc read in a plain session, 191 inputs and 85 outputs with a delay to have
   check_views: PASS sdc
   view_sdc: func clk -reference_pin u_learning.u_sweep.source_q[38]$_DFFE_PP_/CLK, 329.7 ps at slow,
             -0.12 ps from the mean, 206.2 ps at fast, +0.01 ps from the mean
