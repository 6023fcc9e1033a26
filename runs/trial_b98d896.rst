Trial of b98d896 from the placement of route_fa48343
====================================================

The flow of commit b98d896 (the tree stage of a2916e3 and the ECO of b98d896) was run from the
placed database of run route_fa48343, whose stage keys up to placement it shares:
``make grt``, then ``make eco`` and ``make gds``, each stage at its pinned thread count, in a
development build folder on the same machine. It is a trial, not a sign-off run: no
``signoff run`` was made on it, and its figures are those of the flow's logs and of the
project's scripts named below. The stages ran beside the sign-off run of route_fa48343, so their
times (tree 22 min, global routing 43 min, detailed routing 65 min) are longer than they would
be alone.

What changed against fa48343
----------------------------

- The tree stage puts a clock gate that stands more than 5 um from the one buffer it drives
  beside that buffer, and legalizes, before any leaf is timed. Only the lanes' gate moved::

    [INFO FLW-0966] clock gates: u_learning.u_lanes_gate.u_icg moved 23.3 um to beside clkbuf_0_u_learning.gen_lane\[0\].u_lane.clk
    [INFO FLW-0967] clock gates: 1 moved beside their branch roots (reach 5.0 um)

- The gated offsets are those of run record route_fa48343 without the lanes' branch: 6.7 ps on
  the placement estimate (was 10.5) and 7.8 ps at global routing (was 11.7).
- The ECO reads the constraints again on the extracted parasitics before it times anything, so
  that each port budget counts from the register that sign-off picks.

Tree and global routing
-----------------------

.. code-block:: text

   [INFO FLW-0963] leaf delays: 606 leaves of clk from 362.5 to 411.3 ps, target 399.3 ps
   [INFO FLW-0965] leaf delays: 292 leaves delayed (130 BUFx12_ASAP7_75t_SL, 32 BUFx8_ASAP7_75t_SL,
     34 BUFx12_ASAP7_75t_L, 54 BUFx8_ASAP7_75t_R, 42 BUFx8_ASAP7_75t_L), leaves of clk from 384.8 to 411.3 ps
   [INFO FLW-0954] scan order: 11231 links, 664 leaf changes, 0 into a leaf more than 2 ps later,
     chain wire 37.5 mm, 35 buffers removed
   [INFO RSZ-0032] Inserted 1513 hold buffers.
   timing: slow setup worst slack -0.5 ps (tree stage)
   [INFO RSZ-0032] Inserted 418 hold buffers.
   [INFO FLW-0971] clock balance: 0 swaps, leaves of clk from 394.8 to 422.0 ps
   timing: slow setup worst slack -8.3 ps (9 endpoints), slow hold +17.3 ps, fast hold +8.6 ps (global routing)
   [INFO GRT-0018] Total wirelength: 678859 um (no overflow)

Hold buffers by class (``scripts/hold_classes.tcl`` on the global-route database over the tree
database):

===============================  ==================  ==================
class                            route_fa48343       trial of b98d896
                                 tree + global       tree + global
===============================  ==================  ==================
SRAM inputs                      216 + 0             223 + 0
from input ports                 240 + 314           226 + 304
scan inputs (SI only)            191 + 25            206 + 26
scan input and functional loads  10 + 0              17 + 0
functional (D and logic)         858 + 74            841 + 88
total                            1,515 + 413         1,513 + 418
===============================  ==================  ==================

Scan wire 31.86 mm between flops and 37.54 mm with the port hops; 664 of 11,215 links change
leaf. The chains are those of route_fa48343 (the same leaves in the same order).

Routing and ECO
---------------

Detailed routing ended with 0 violations after the 6th stubborn-tiles pass. The ECO::

    [INFO FLW-0980] eco before: slow setup worst slack 18.3 ps at u_learning.gen_lane[1].u_lane.digits_i[16]$_DFF_P_/D
    [INFO FLW-0980] eco before: slow hold worst slack 9.2 ps at u_learning.u_sweep.metric_acc[25]$_SDFFCE_PN0P_/SE
    [INFO FLW-0980] eco before: fast hold worst slack 0.6 ps at u_learning.gen_lane[0].u_lane.save_re[34]$_DFF_P_/SI
    [INFO FLW-0986] eco clock balance: 606 leaves of clk from 378.8 to 415.7 ps
    [INFO FLW-0987] eco clock balance: 45 swaps, leaves of clk from 380.9 to 415.7 ps
    [INFO FLW-0980] eco after: slow setup worst slack 14.0 ps at u_learning.gen_lane[0].u_lane.digits_q[16]$_DFF_P_/D
    [INFO FLW-0980] eco after: slow hold worst slack 9.2 ps at u_learning.u_sweep.metric_acc[25]$_SDFFCE_PN0P_/SE
    [INFO FLW-0980] eco after: fast hold worst slack 3.2 ps at u_learning.u_solver.u_take.shift_bump$_DFF_P_/D
    [INFO FLW-0981] eco after: 0 setup and 0 hold endpoints failing

Skew and insertion per clock
----------------------------

As in run record route_fa48343 (``scripts/leaf_arrivals.tcl``; the tree figure takes the clock
buffer masters of the routed database, the extracted one reads the ECO's SPEF on the routed
database before the ECO's swaps; ``scripts/targets.tcl`` reads the final database with its own
SPEF):

=========  ======================  ======================  ======================  ==================
clock      tree estimate           global-route estimate   extracted               targets.tcl
=========  ======================  ======================  ======================  ==================
clk        379.1 to 411.3 (32.1)   387.0 to 419.3 (32.4)   378.8 to 415.7 (37.0)   381 to 416 (35)
fb_clk     192.6 to 200.0 (7.5)    195.8 to 206.0 (10.2)   192.9 to 205.9 (13.0)   193 to 206 (13)
pclk       89.8 to 92.5 (2.7)      91.7 to 95.6 (3.9)      85.2 to 89.4 (4.3)      85 to 89 (4)
=========  ======================  ======================  ======================  ==================

Tree arrival against extracted arrival (``scripts/leaf_compare.py``, per leaf of clk):

.. code-block:: text

   leaves                   count        estimate       extracted error mean    sd           range  at driver    sd
   gated, delayed             165  388.0 to 402.9  391.6 to 415.7        8.0   4.0    2.5 to  19.4        7.4   3.8
   gated, ordinary             84  380.0 to 393.5  385.6 to 403.0        7.5   3.4    1.7 to  17.8        6.9   3.4
   register, delayed          127  399.0 to 404.3  392.8 to 402.7       -4.7   2.4   -8.9 to   0.8       -5.3   2.2
   register, ordinary         230  387.4 to 411.3  380.7 to 413.7       -4.6   2.4  -12.0 to   3.2       -4.9   1.7

No branch stands out any more: the largest error at a leaf is 19.4 ps against 28.1 ps in
route_fa48343, and the latest leaf is 415.7 ps against 429.2 ps. The offset between the gated
branches and the register tree did not hold, though: at the leaf drivers the gated leaves read
7.2 ps early and the register tree 5.0 ps late, 12.2 ps apart, where route_fa48343 gave 6.7 ps.
On the global-route estimate they are 13.0 ps apart (7.8 ps in route_fa48343). The register
tree itself moved by 4 ps between the two routings, so an offset taken from one run is good to
a few picoseconds on the next, and the tree stage still judges the gated leaves about 5 ps too
late. The spread stays inside 40 ps with that error (35 ps by ``scripts/targets.tcl``, 106,870 placed cells, 8.5% SLVT, 54.8% utilization on the final database); the next step at the cause is to size the
gated branches on parasitics that do not depend on one run's routing.

Final database
--------------

.. image:: trial_b98d896.png

The layout picture of the trial's final database (``scripts/layout_png.py``). Standard-cell area
from the final report's cell type table, less macros, fill and taps: 13,737.9 um^2, against
13,735.0 um^2 in route_fa48343 and 13,968.5 um^2 in release 1.0 (the same reading of each run's
final report).

Not run
-------

No ``signoff run``, no views and no own checks but ``scripts/targets.tcl`` were run on this
trial. Release 1.1 needs one clean ``make signoff`` of this flow from an empty build folder.
