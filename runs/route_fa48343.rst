Clean rebuild of fa48343 and the lanes' clock gate (route_fa48343)
==================================================================

Commit fa48343 (the tree stage of 0d6a3c5: leaf delays on the corrected estimate and scan
chains in leaf order, with the specification brought to it) was cloned afresh and built from
an empty build folder with one ``make signoff FLOW_THREADS=13 SIGNOFF_ARGS=--record``, at the
pinned thread count of each stage. The RTL is that of 2d478cd, as in release 1.0. This record
gives what the run decided: the hold buffers fall to 1,928 as the trial of run record
tree_0d6a3c5 foretold, but the clk skew rose to 44 ps, and the leaf-by-leaf comparison finds
one clock gate as its cause.

Up to global routing the build gives the same tree-stage and global-route log lines, hold
classes and chain figures as the trial of run record tree_0d6a3c5 (the database digests were
not compared).

Stages
------

=====================  =========  ==================================================
stage                  time       result
=====================  =========  ==================================================
synthesis              8 min      106,235 cells, the netlist of release 1.0
floorplan              4 min      as release 1.0
placement              27 min     as release 1.0 (same stage keys)
clock trees            19 min     280 leaf delays, 664 scan leaf changes,
                                  1,515 hold buffers, setup -0.7 ps
global routing         30 min     no overflow, 677,660 um; 413 hold buffers with the
                                  port margin; -6.8 ps setup (9 endpoints), hold
                                  +20.3 ps at SS and +8.3 ps at FF
detailed routing       55 min     0 violations after the 6th stubborn-tiles pass
ECO                    16 min     18 leaf swaps and 1 swap for hold; setup +5.7 ps,
                                  hold -0.5 ps at SS (1 endpoint), +1.5 ps at FF
final report and GDS   17 min     106,856 placed cells, 54.8% of the core
views and own checks   23 min     clk skew 44 ps (open), the rest pass
sign-off run           109 min    SIGNOFF FAIL: slack (hold -8.6 ps at SS)
=====================  =========  ==================================================

Stage times are wall-clock and include analysis sessions that ran beside the build on the
same machine (the leaf comparisons below), so they are longer than those of release 1.0.

Clock trees and global routing
------------------------------

.. code-block:: text

   [INFO FLW-0963] leaf delays: 606 leaves of clk from 366.3 to 413.3 ps, target 401.3 ps
   [INFO FLW-0965] leaf delays: 280 leaves delayed (146 BUFx12_ASAP7_75t_SL, 37 BUFx8_ASAP7_75t_SL,
     35 BUFx12_ASAP7_75t_L, 41 BUFx8_ASAP7_75t_L, 21 BUFx8_ASAP7_75t_R), leaves of clk from 384.5 to 413.3 ps
   [INFO FLW-0954] scan order: 11231 links, 664 leaf changes, 0 into a leaf more than 2 ps later,
     chain wire 36.5 mm, 35 buffers removed
   [INFO RSZ-0032] Inserted 1515 hold buffers.
   [INFO FLW-0971] clock balance: 42 swaps, leaves of clk from 399.1 to 426.2 ps
   [INFO RSZ-0032] Inserted 413 hold buffers.

Hold buffers by class (``scripts/hold_classes.tcl`` with ``HOLD_DB`` the global-route database
and ``HOLD_BASE`` the tree database), against release 1.0 (run route_f843e90, figures of run
record tree_0d6a3c5):

===============================  ==================  ==================
class                            route_f843e90       route_fa48343
                                 tree + global       tree + global
===============================  ==================  ==================
SRAM inputs                      221 + 0             216 + 0
from input ports                 284 + 325           240 + 314
scan inputs (SI only)            3,271 + 260         191 + 25
scan input and functional loads  291 + 13            10 + 0
functional (D and logic)         828 + 74            858 + 74
total                            4,895 + 672         1,515 + 413
===============================  ==================  ==================

The same script gives the chains: 16 chains of 90 to 770 flops, 664 of 11,215 flop-to-flop
links change leaf, and the scan wire is 31.09 mm between flops and 36.60 mm with the port hops,
against 24.2 and 27.8 mm in release 1.0.

Skew and insertion per clock
----------------------------

Late arrivals at SS with the functional constraints over every flop of each clock, from
``scripts/leaf_arrivals.tcl``: at the tree on the tree database with the tree stage's
placement estimate, at global routing on the global-route database with a fresh global route
and the balance step's layer values, and extracted on the routed database with the ECO
stage's SPEF (``5_4_eco.spef``, written from the same routed wires as sign-off reads). The
tree figure takes the 42 clock-buffer masters that global routing swapped. The last column is
the project's own check (``scripts/targets.tcl``) on the final database.

=========  ======================  ======================  ======================  ==================
clock      tree estimate           global-route estimate   extracted               targets.tcl
=========  ======================  ======================  ======================  ==================
clk        378.5 to 411.3 (32.8)   387.6 to 420.9 (33.3)   383.4 to 429.2 (45.8)   385 to 429 (44)
fb_clk     192.6 to 200.0 (7.5)    195.8 to 206.1 (10.4)   192.4 to 205.4 (13.0)   192 to 205 (13)
pclk       89.8 to 92.5 (2.7)      91.7 to 95.6 (3.9)      84.8 to 88.9 (4.1)      85 to 89 (4)
=========  ======================  ======================  ======================  ==================

Tree arrival against extracted arrival
--------------------------------------

``scripts/leaf_compare.py`` on the tree figures and the extracted ones, per leaf of clk
(latest flop of the leaf; errors are extracted less estimated, at the flops and at the input
of the leaf's driver). "Delayed" leaves are those that the tree stage gave a delay buffer.

.. code-block:: text

   leaves                   count        estimate       extracted error mean    sd           range  at driver    sd
   gated, delayed              95  386.8 to 400.0  388.3 to 407.5        5.8   1.9    0.5 to   9.6        5.4   1.8
   gated, ordinary            154  379.3 to 401.1  384.5 to 429.2       11.7   8.2    3.7 to  28.1       10.9   8.0
   register, delayed          185  400.4 to 406.5  397.6 to 411.3       -0.9   2.1   -4.5 to   5.7       -1.5   1.9
   register, ordinary         172  389.4 to 411.3  386.7 to 416.8       -0.3   2.5   -8.1 to   6.1       -0.5   1.7

The register tree and the delayed leaves now agree with extraction within about a picosecond
on average. The gated ordinary leaves do not: their spread (sd 8.2 ps) comes from one branch.
Grouped by the gated clock that they hang on:

============================================  ======  ==============  ================
branch                                        leaves  error at driver  extracted
============================================  ======  ==============  ================
behind ``u_learning.u_lanes_gate`` (the lanes)    45  +23.1 ps         403.3 to 429.2 ps
the other 35 gates                               204  +5.7 ps          384.5 to 409.7 ps
register tree                                    357  -1.0 ps          386.7 to 416.8 ps
============================================  ======  ==============  ================

The 45 leaves behind the lanes' gate hold the latest registers of the block. The gate is an
ICGx1 that the tree builder moved from (155.2, 100.7) to (209.4, 53.5), towards its registers,
but the root buffer of its branch stands at (231.3, 54.8), 23 um away; the other 35 gates stand
within 3 um of theirs. That wire runs on M6 and extracts at 4.52 fF against 2.69 fF on the
estimate (0.20 against 0.12 fF/um), and the weak gate turns the difference into delay. The
capture clock path to ``u_learning.gen_lane[0].u_lane.digits_i[1]`` (OpenSTA, SS, early
arrivals of a setup check, tree database with its estimate against routed database with
``5_4_eco.spef``)::

                                                  estimate          extracted
   stage                                       cap  slew  delay   cap  slew  delay
   clkbuf_leaf_5_clk/Y (BUFx8)                 5.0  16.4  28.1    6.6  19.0  29.4
   u_learning.u_lanes_gate.u_icg/GCLK (ICGx1)  4.4  70.1  44.4    6.2  97.8  56.5
   clkbuf_0_..._u_lane.clk/Y (BUFx24)          9.0  17.9  38.8    9.3  19.7  43.5
   clkbuf_2_1_0_..._u_lane.clk/Y (BUFx12)     24.4  35.3  34.1   26.9  38.2  34.9
   clkbuf_leaf_0_..._u_lane.clk/Y (BUFx8)     12.5  28.8  55.1   12.6  29.7  58.5
   at the flop                                           1285.6               1310.1

The gate and the stage after it, slowed by the gate's slew, give 17 of the 24.5 ps. The uniform
offset of the gated leaves that the tree stage took from release 1.0 (10.5 ps on the placement
estimate, 11.7 ps at global routing) had this branch in its mean: without it the other gated
branches read 6.7 ps early against the register tree on the placement estimate and 7.8 ps on
the global-route estimate. So the tree stage delayed the other gated leaves a few picoseconds
too little (their extracted floor is 384.5 ps), and judged the lanes' leaves 13 ps too late,
so that it left them undelayed, and they ended latest.

The ECO's balance on extracted parasitics saw the same spread and could move only the leaves
that their slack allowed::

    [INFO FLW-0986] eco clock balance: 606 leaves of clk from 383.4 to 429.2 ps
    [INFO FLW-0987] eco clock balance: 18 swaps, leaves of clk from 384.8 to 429.2 ps
    [INFO FLW-0983] eco: 19 cells at another threshold voltage (18 clock leaf swaps, 1 for setup and hold) in 900 s
    [INFO FLW-0980] eco after: slow hold worst slack -0.5 ps at u_learning.gen_lane[0].u_lane.digits_q[4]$_DFF_P_/SI

The hold miss that the ECO left is a scan link into one of the late leaves of the lanes.

Sign-off
--------

``make signoff`` ended with::

    FAIL  slack        41 of 45 items passed, 1269 s
          fail hold/func/SS: -0.008634 ns (at least 0), scan_in[7] to u_learning.gen_lane[0].u_lane.digits_q[4]$_DFF_P_/SI;
            1 of 23382 endpoints miss, by 0.008634 ns in all
          fail hold/func/TT: -6.2e-05 ns, the same path
          fail hold/shift/SS and hold/shift/TT: the same path
    PASS  drc          3 of 3 items passed, 3387 s
    PASS  lvs          7 of 7 items passed, 1330 s
    PASS  faults       5 of 5 items passed, 1298 s
    SIGNOFF FAIL fedaia_dpd (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed. The worst paths of the slack check::

    setup/func/SS  0.005683 ns, u_learning.u_solver.cur[27]$_DFFE_PP_/QN to
                   u_learning.gen_lane[0].u_lane.digits_i[13]$_DFF_P_/D
    hold/func/SS  -0.008634 ns, scan_in[7] to u_learning.gen_lane[0].u_lane.digits_q[4]$_DFF_P_/SI
    hold/func/FF   0.001483 ns, u_actuator.u_index.index[2]$_SDFF_PP1_/QN to
                   u_table_banks.u_tab_a0.u_macro/addr_in[2]

The hold miss runs from a scan port, through its port buffer only, into a flop on one of the
late leaves of the lanes' gate (capture clock 427.5 ps at SS against the reference register at
344.9 ps). The ECO had read the same path at -0.5 ps and found no swap for it. It judged the
port against another reference register: the SDC written after the tree names
``u_learning.u_sweep.neq_addr[6]``, the register at the mean arrival on the tree stage's
estimate, while sign-off picks ``u_learning.u_solver.u_rsqrt.middle_sum[11]`` on the extracted
tree. A probe session on the routed database before the ECO's swaps, with the ECO's SPEF, found
-0.5 ps on that path with the written SDC and -9.5 ps once the constraints were read again on
the extracted parasitics.

Other figures of the run, all from the sign-off run: power 82.5 mW on the workload at SS, IR
drop 1.17% on VDD and 1.07% on VSS, standard-cell area 13,735 um^2, wire 514,993 um, sign-off's
port skew for clk 26 ps at SS (limit 47 ps). The own checks gave clk skew 44 ps (open), fb_clk
13 ps and pclk 4 ps, 8.6% SLVT cells, 54.8% utilization, and the scan shift simulation passed
through all 16 chains. The 24 figures were written to runs/signoff.csv by ``--record``; they
are not kept, since the run did not sign off.

Of the 82.5 mW, the instance power that sign-off writes gives 2.26 mW to the 280 leaf delay
buffers, 0.09 mW to the 1,928 hold buffers and 6.5 mW to the clock tree with the gates.
Release 1.0 has no such breakdown in its records, so the 1.0 mW rise is not split by cause here.

Before and after
----------------

====================================  ================  ================
figure                                route_f843e90     route_fa48343
====================================  ================  ================
clk skew, extracted (targets.tcl)     42 ps             44 ps
clk insertion at SS (targets.tcl)     378 to 420 ps     385 to 429 ps
hold buffers, tree + global           4,895 + 672       1,515 + 413
placed cells                          110,373           106,856
standard-cell area                    13,968.5 um^2     13,735 um^2
power on the workload at SS           81.5 mW           82.5 mW
setup at SS, extracted                +9.6 ps           +5.7 ps
hold at SS and FF, extracted          +1.0 and +1.3 ps  -8.6 and +1.5 ps
scan wire between flops               24.2 mm           31.1 mm
router markers, DRC, LVS              0, pass, pass     0, pass, pass
sign-off verdict                      PASS              FAIL (slack)
====================================  ================  ================

What follows
------------

The tree stage now puts a clock gate that stands more than 5 um from the one buffer it drives
beside that buffer before any leaf is timed, and the gated offsets are those measured here
without the lanes' branch (6.7 ps at the tree, 7.8 ps at global routing), commit a2916e3. The
ECO reads the constraints again on the extracted parasitics, commit b98d896. Their trial is in
run record trial_b98d896.
