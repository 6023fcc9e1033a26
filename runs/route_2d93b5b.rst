Clean rebuild of 2d93b5b and sign-off run for release 1.1 (route_2d93b5b)
==========================================================================

Commit 2d93b5b (the flow of b98d896: the tree stage of a2916e3 and the ECO of b98d896, with
records and docs after it) was cloned afresh and built from an empty build folder with one
``make signoff FLOW_THREADS=13 SIGNOFF_ARGS=--record``, with an empty home folder, at the
pinned thread count of each stage. The RTL is that of 2d478cd, as in release 1.0. It is the
sign-off run of release 1.1.

Every flow log line quoted below, the hold classes, the chains and the leaf arrivals at the
tree, at global routing and extracted are the same as those of the trial in run record
trial_b98d896, which ran the same flow from the placement of route_fa48343 (the database
digests were not compared).

Stages
------

=====================  =========  ==================================================
stage                  time       result
=====================  =========  ==================================================
synthesis              7 min      106,235 cells, the netlist of release 1.0
floorplan              3 min      as release 1.0
placement              24 min     as release 1.0
clock trees            19 min     lanes' gate moved 23.3 um, 292 leaf delays,
                                  664 scan leaf changes, 1,513 hold buffers,
                                  setup -0.5 ps (4 endpoints)
global routing         27 min     no overflow, 678,859 um; 418 hold buffers with the
                                  port margin; setup -8.3 ps (9 endpoints), hold
                                  +17.3 ps at SS and +8.6 ps at FF
detailed routing       41 min     0 violations after the 6th stubborn-tiles pass
ECO                    11 min     45 leaf swaps and 1 swap for setup and hold;
                                  setup +14.0 ps, hold +9.2 ps at SS, +3.2 ps at FF
final report and GDS   9 min      106,870 placed cells, 54.8% of the core
views and own checks   11 min     all own checks pass: clk skew 35 ps
sign-off run           53 min     SIGNOFF PASS, 29 checks passed
=====================  =========  ==================================================

The analysis sessions below (hold classes, leaf arrivals, the layout picture) ran beside the
build on one thread each.

Clock trees and global routing
------------------------------

.. code-block:: text

   [INFO FLW-0966] clock gates: u_learning.u_lanes_gate.u_icg moved 23.3 um to beside clkbuf_0_u_learning.gen_lane\[0\].u_lane.clk
   [INFO FLW-0967] clock gates: 1 moved beside their branch roots (reach 5.0 um)
   [INFO FLW-0963] leaf delays: 606 leaves of clk from 362.5 to 411.3 ps, target 399.3 ps
   [INFO FLW-0965] leaf delays: 292 leaves delayed (130 BUFx12_ASAP7_75t_SL, 32 BUFx8_ASAP7_75t_SL,
     34 BUFx12_ASAP7_75t_L, 54 BUFx8_ASAP7_75t_R, 42 BUFx8_ASAP7_75t_L), leaves of clk from 384.8 to 411.3 ps
   [INFO FLW-0954] scan order: 11231 links, 664 leaf changes, 0 into a leaf more than 2 ps later,
     chain wire 37.5 mm, 35 buffers removed
   [INFO RSZ-0032] Inserted 1513 hold buffers.
   timing: slow setup worst slack -0.5 ps (tree stage; 4 endpoints)
   [INFO RSZ-0032] Inserted 418 hold buffers.
   [INFO FLW-0971] clock balance: 0 swaps, leaves of clk from 394.8 to 422.0 ps
   [INFO GRT-0018] Total wirelength: 678859 um (no overflow)
   timing: slow setup worst slack -8.3 ps (9 endpoints), slow hold +17.3 ps, fast hold +8.6 ps (global routing)

Hold buffers by class (``scripts/hold_classes.tcl`` with ``HOLD_DB`` the global-route database
and ``HOLD_BASE`` the tree database):

===============================  ==================  ==================  ==================
class                            route_f843e90       route_fa48343       route_2d93b5b
                                 (release 1.0)
===============================  ==================  ==================  ==================
SRAM inputs                      221 + 0             216 + 0             223 + 0
from input ports                 284 + 325           240 + 314           226 + 304
scan inputs (SI only)            3,271 + 260         191 + 25            206 + 26
scan input and functional loads  291 + 13            10 + 0              17 + 0
functional (D and logic)         828 + 74            858 + 74            841 + 88
total, tree + global             4,895 + 672         1,515 + 413         1,513 + 418
===============================  ==================  ==================  ==================

The same script gives the chains: 16 chains of 90 to 770 flops (14 of clk with 750 to 770, 526
of fb_clk, 90 of pclk), 664 of 11,215 flop-to-flop links change leaf, and the scan wire is
31.86 mm between flops and 37.54 mm with the port hops, against 24.2 and 27.8 mm in release
1.0. The project's scan shift simulation passed through all 16 chains on the final netlist.

Routing and ECO
---------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.   (6th stubborn-tiles iteration)
   [INFO FLW-0980] eco before: slow setup worst slack 18.3 ps at u_learning.gen_lane[1].u_lane.digits_i[16]$_DFF_P_/D
   [INFO FLW-0980] eco before: slow hold worst slack 9.2 ps at u_learning.u_sweep.metric_acc[25]$_SDFFCE_PN0P_/SE
   [INFO FLW-0980] eco before: fast hold worst slack 0.6 ps at u_learning.gen_lane[0].u_lane.save_re[34]$_DFF_P_/SI
   [INFO FLW-0986] eco clock balance: 606 leaves of clk from 378.8 to 415.7 ps
   [INFO FLW-0987] eco clock balance: 45 swaps, leaves of clk from 380.9 to 415.7 ps
   [INFO FLW-0980] eco after: slow setup worst slack 14.0 ps at u_learning.gen_lane[0].u_lane.digits_q[16]$_DFF_P_/D
   [INFO FLW-0980] eco after: slow hold worst slack 9.2 ps at u_learning.u_sweep.metric_acc[25]$_SDFFCE_PN0P_/SE
   [INFO FLW-0980] eco after: fast hold worst slack 3.2 ps at u_learning.u_solver.u_take.shift_bump$_DFF_P_/D
   [INFO FLW-0983] eco: 46 cells at another threshold voltage (45 clock leaf swaps, 1 for setup and hold) in 582 s

Skew and insertion per clock
----------------------------

Late arrivals at SS with the functional constraints over every flop of each clock, from
``scripts/leaf_arrivals.tcl``: at the tree on the tree database with the tree stage's
placement estimate (with the clock-buffer masters of the global-route database), at global
routing on the global-route database with a fresh global route and the balance step's layer
values, and extracted on the routed database before the ECO's swaps with the ECO stage's SPEF
(``5_4_eco.spef``). The last column is the project's own check (``scripts/targets.tcl``) on
the final database, after the ECO's 45 leaf swaps, with the SPEF of the final report.

=========  ======================  ======================  ======================  ==================
clock      tree estimate           global-route estimate   extracted               targets.tcl
=========  ======================  ======================  ======================  ==================
clk        379.1 to 411.3 (32.1)   387.0 to 419.3 (32.4)   378.8 to 415.7 (37.0)   381 to 416 (35)
fb_clk     192.6 to 200.0 (7.5)    195.8 to 206.0 (10.2)   192.9 to 205.9 (13.0)   193 to 206 (13)
pclk       89.8 to 92.5 (2.7)      91.7 to 95.6 (3.9)      85.2 to 89.4 (4.3)      85 to 89 (4)
=========  ======================  ======================  ======================  ==================

Tree arrival against extracted arrival (``scripts/leaf_compare.py`` on the tree figures and
the extracted ones, per leaf of clk; errors are extracted less estimated, at the flops and at
the input of the leaf's driver):

.. code-block:: text

   leaves                   count        estimate       extracted error mean    sd           range  at driver    sd
   gated, delayed             165  388.0 to 402.9  391.6 to 415.7        8.0   4.0    2.5 to  19.4        7.4   3.8
   gated, ordinary             84  380.0 to 393.5  385.6 to 403.0        7.5   3.4    1.7 to  17.8        6.9   3.4
   register, delayed          127  399.0 to 404.3  392.8 to 402.7       -4.7   2.4   -8.9 to   0.8       -5.3   2.2
   register, ordinary         230  387.4 to 411.3  380.7 to 413.7       -4.6   2.4  -12.0 to   3.2       -4.9   1.7

The lanes' branch no longer stands out (largest leaf error 19.4 ps, against 28.1 ps in
route_fa48343). The weakness of run record trial_b98d896 stands as it was: at the leaf drivers
the gated leaves read 7.2 ps early and the register tree 5.0 ps late, 12.2 ps apart, where the
offset taken from route_fa48343 was 6.7 ps. The clk skew is inside 40 ps with that error, by
5 ps.

Sign-off
--------

``make signoff`` ended with::

    PASS  slack        45 of 45 items passed, 378 s
    PASS  clocks       22 of 22 items passed, 943 s
    PASS  drc          3 of 3 items passed, 1388 s
    PASS  lvs          7 of 7 items passed, 540 s
    PASS  faults       5 of 5 items passed, 819 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fedaia_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The worst paths of the slack check (func; shift gives the same hold paths)::

    setup/func/SS  +0.014005 ns, u_learning.u_sweep.current_desc[0][3]$_SDFFCE_PN0P_/QN to
                   u_learning.gen_lane[0].u_lane.digits_q[16]$_DFF_P_/D
    hold/func/SS   +0.020447 ns, u_learning.u_solver.take_q[33]$_DFFE_PP_/QN to
                   u_learning.gen_lane[2].u_lane.save_im[20]$_DFF_P_/SI
    hold/func/FF   +0.003226 ns, u_learning.u_solver.take_bump$_SDFFCE_PN0P_/QN to
                   u_learning.u_solver.u_take.shift_bump$_DFF_P_/D
    setup/func/FF  +0.2232 ns, scan_in[0] to u_actuator.u_cmul.partial_q[296]$_DFF_P_/SI

The setup path and the FF hold path are those that the ECO named (+14.0 and +3.2 ps); sign-off
reads both to the tenth of a picosecond. ``scan_in[7]``, which failed in route_fa48343, is no
longer the worst hold path at any corner.

Other figures of the run, all from the sign-off run: power 82.37 mW on the workload at SS
(clock 6.34 mW, leakage 2.40 mW, the SRAMs 54.91 mW), IR drop 1.17% on VDD and 1.07% on VSS,
standard-cell area 13,737.9 um^2, 106,870 placed cells, 54.8% utilization, wire 516,243 um,
clock slew 38.3 ps, DRC 0 violations (32,922 markers in the 13 rules that stock blocks break too, not judged), router markers 0, sign-off's skew figure over the registers 29.7 ps, its port skew for clk
13.5 ps at SS (limit 47.05 ps), mean register arrivals at SS 368.6 ps (clk), 184.2 ps (fb_clk)
and 81.0 ps (pclk). Mutants 30 of 30 and 18 of 20 in control, coverage 99.4% of lines and 98.2%
of branches, ``rtl`` with the same 3 of 35,417 compare points on random cycles as release 1.0.
The 24 figures are in runs/signoff.csv, written by ``--record``.

The project's own checks, beside the sign-off run, all passed: clk skew 35 ps (insertion 381
to 416 ps over 10,624 flops), fb_clk 13 ps, pclk 4 ps, 8.5% SLVT cells, 54.8% utilization, the
floorplan and chain check, the four-state reset run and the scan shift simulation through all
16 chains. ``make check-views``, run afterwards on the views that this ``make signoff`` built,
passed: the abstract against the database and the pin order files, and 906 setup, hold and clock-to-output values at
each corner within 0.1 ps (setup and hold) and 0.2 ps (clock to output) of flat timing.

Release run
-----------

The checkout was brought to dec456a, which adds this run's sign-off record, its picture and
runs/signoff.csv from ``--record``, and empties signoff/pending. ``signoff run
signoff/fedaia_dpd.toml --release`` on the same build (22:22 to 23:27) failed::

    ERROR faults       4 of 5 items passed, 1011 s
          error slvt_over_share: the command fails without the fault: make: *** [scripts/checks.mk:42: targets] Error 1
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF FAIL fedaia_dpd (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

The fault check copies the project without built files of over 1 MB unless the fault names
them. The copy for ``slvt_over_share`` had no ``6_final.spef``, and ``scripts/targets.tcl``
then measured the routed database on the placement estimate without saying so::

    targets: FAIL clock_skew_clk               clk: insertion 408 to 454 ps over 10624 flops, skew 46 ps, limit 40 ps (6_final.odb)

In the ``--record`` run the same clean run had passed only because the skew row still stood in
signoff/pending. Commit 5aa5d5c makes the script fail on the routed database without its SPEF
(seen failing on a results folder holding the databases without the SPEF: ``targets: FAIL
clock_trees no extracted parasitics: 6_final.spef is missing beside 6_final.odb``, exit 1; and
passing on the build of this run with the same figures as above), lists the SPEF under the
fault's needs, and adds the fault ``routed_without_parasitics``. Nothing of the flow changed,
so the build stands. The project's own checks ran again on the checkout of 5aa5d5c with
signoff/pending empty: all passed (the four-state reset run, the targets with clk skew 35 ps, the
floorplan and chain check, and the scan shift simulation through all 16 chains, rebuilt). ``signoff run signoff/fedaia_dpd.toml --release`` on that
checkout and the same build (23:30 to 00:27)::

    PASS  faults       6 of 6 items passed, 856 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS fedaia_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.1 is commit 5aa5d5c.

Final database
--------------

.. image:: route_2d93b5b.png

The layout picture of the final database (``scripts/layout_png.py``, 1000 pixels wide). The
standard-cell area is the final report's cell type total less macros, fill and taps:
35,754.17 - 6,731.47 - 15,125.35 - 159.48 = 13,737.9 um^2.

Before and after
----------------

Against release 1.0 (run route_f843e90) and the failed run route_fa48343; every figure is from
the named run's own record:

====================================  ================  ================  ================
figure                                route_f843e90     route_fa48343     route_2d93b5b
                                      (release 1.0)                       (release 1.1)
====================================  ================  ================  ================
clk skew, extracted (targets.tcl)     42 ps             44 ps             35 ps
clk insertion at SS (targets.tcl)     378 to 420 ps     385 to 429 ps     381 to 416 ps
fb_clk and pclk skew (targets.tcl)    14 and 5 ps       13 and 4 ps       13 and 4 ps
sign-off's register skew, clk         36 ps             41.3 ps           29.7 ps
hold buffers, tree + global           4,895 + 672       1,515 + 413       1,513 + 418
placed cells                          110,373           106,856           106,870
standard-cell area                    13,968.5 um^2     13,735.0 um^2     13,737.9 um^2
power on the workload at SS           81.51 mW          82.54 mW          82.37 mW
IR drop, VDD and VSS                  1.17 and 1.07%    1.17 and 1.07%    1.17 and 1.07%
setup at SS, extracted                +9.6 ps           +5.7 ps           +14.0 ps
hold at SS and FF, extracted          +1.0 and +1.3 ps  -8.6 and +1.5 ps  +20.4 and +3.2 ps
wire                                  508,586 um        514,993 um        516,243 um
scan wire between flops               24.2 mm           31.1 mm           31.9 mm
router markers, DRC, LVS              0, pass, pass     0, pass, pass     0, pass, pass
sign-off verdict                      PASS              FAIL (slack)      PASS
====================================  ================  ================  ================

Release 1.1 recovers 3,636 hold buffers (65%), 3,503 placed cells (3.2%) and 230.6 um^2 of
standard-cell area (1.7%) against release 1.0, and closes the clk skew. Power rose by 0.86 mW
(1.1%): the 292 leaf delay buffers are new clock load (route_fa48343 gave its 280 such buffers
2.26 mW), and release 1.0 has no recorded instance breakdown to split the rise by cause. The
scan wire grew by 7.7 mm because the chains now follow the clock leaves.
