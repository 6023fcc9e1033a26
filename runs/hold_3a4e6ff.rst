Hold buffers, scan order and the routed ECO (3a4e6ff)
=====================================================

Run route_effbf4f inserted 4,898 hold buffers after the tree and 275 more at global
routing, and still ended 4.3 ps short of hold at FF on two scan inputs. We classed the
5,173 buffers of its final database, traced the scan-input ones to the clock leaves of
the two flops, and tried two fixes on copies of its databases: chains put in order of
clock leaf before global routing, and an ECO stage between routing and the final report.
Timing below is at FF for hold and SS for setup, with sign-off's SPEF unless stated.

Where the hold buffers are
--------------------------

Each buffer is classed by the pins at the end of its buffer chain and by where the chain
starts.

======================================  =====  ===========  ===============
class                                   count  after tree   global routing
======================================  =====  ===========  ===============
scan inputs (SI only)                   3,970  3,748        222
scan input and functional loads         102    97           5
SRAM inputs                             734    707          27
from input ports                        304    291          13
functional (D and logic)                63     55           8
total                                   5,173  4,898        275
======================================  =====  ===========  ===============

The SRAM class is about five buffers on each of 148 macro inputs, which is the hold time
of the fakeram views and expected. The scan inputs take 80% of all buffers.

Cause
-----

Of the 11,220 scan links between two flops, 4,967 have both flops on one leaf and carry
no hold buffer at all. The other 6,253 cross leaves, and 3,207 of them carry the 4,222
scan-input buffers. The skew between the leaves is small (median 0 ps, within 28 ps), so
skew alone does not explain the demand. What does is the common-path credit: on one leaf
the launch and capture clocks share the whole tree, while across leaves they share it only
down to the branch point, and the SDC's 5% early and late derates then count on the rest
of both paths. The worst sign-off path shows it:

.. code-block:: text

   launch  u_actuator.m_axis_tdata[20]  clkbuf_leaf_328_clk_regs   CLK at 211.9 ps (early)
   capture u_learning.u_capture.square_i[4]  behind the capture ICG and clkbuf_early_18510992
                                                                 CLK at 252.1 ps (late)
   clock reconvergence pessimism  -6.2 ps   (common path ends at wire10805, 51 ps)
   slack -4.3 ps

The clock term of a link (late capture arrival less early launch arrival less the credit)
predicts the buffers well:

=================  =====  =============
clock term (ps)    links  hold buffers
=================  =====  =============
-5 to 0            841    2
0 to 5             5,493  119
5 to 10            2,395  946
10 to 15           948    841
15 to 20           531    602
20 to 30           582    913
30 and more        309    799
=================  =====  =============

The early-leaf buffers of the tree stage add to it. A link from an ordinary leaf into a
delayed leaf (612 links) has a median skew of +9.9 ps, and 572 of those links are
buffered with 775 buffers. The chain order itself is the larger lever: the stitch by
location runs in 5 um bands across each half stripe, and changes leaf at 56% of its links.

Fix: chains in order of clock leaf
----------------------------------

Before global routing the leaves are known, so commit 3a4e6ff put each chain in order of
leaf in ``flow/global_route_pre.tcl``. Each chain keeps its flops and ports, its leaves
follow in the order in which the old chain first reached them, and inside a leaf the old
order stays. Links that change lose their tree-stage buffers, and the repair at global
routing buffers what is left. On the reference tree database:

.. code-block:: text

   [INFO FLW-0951] scan: 6211 links changed, 997 leaf changes left in 16 chains, 3736 buffers removed

=================================  =================  ==============
figure (reference tree, FF SPEF)   stitched by place  ordered by leaf
=================================  =================  ==============
links across leaves                6,253              997
links with clock term over 5 ps    4,765              752
links with clock term over 10 ps   2,370              397
scan-chain wire (Manhattan)        24.3 mm            32.6 mm
expected scan-input hold buffers   4,222              about 900
=================================  =================  ==============

The expected count applies the buffers per link of each clock-term bin above to the new
links. It assumes the same tree, which holds here because the order changes after the tree
is built and before any signal wire. A stitch at placement cannot see the leaves: grouping
by clock gate or in bands of 10 to 40 um left 5,000 to 5,200 leaf changes.

Global routing from the reference tree database with the new order (25 ps margin, 4
threads) repaired setup to +0.1 ps with 214 resized and 37 new cells, where the same stage
with the old order stops at -24.5 ps after 804 resized and 64 new cells. The buffers that
came off the flop outputs are the likely reason. Its hold repair, however, stayed at
-20.1 ps (total -268.7 ps) for the whole time that we watched. The worst endpoint is
``u_learning.u_solver.held_value[8]/SI``, whose new predecessor ``bank_q[0][12]`` is on
another delayed leaf and whose link has a clock term of 51.7 ps. So the order was taken out
of the flow again (aa1b07e) until the repair of such links is understood. Visiting the
leaves of a chain from late to early arrival would remove those links, at the price of
longer chain wire.

Hold margin at global routing
-----------------------------

Each row starts from the reference tree database. The 10 ps row is run route_effbf4f
itself (10 threads). The 25 ps rows were run at 4 threads on a loaded machine and had not
finished their hold repair when this record was written, so their last figures are those
of the repair's progress table.

=============================  ===============  =====================  =====================
figure at global routing       10 ps (ref)      25 ps                  25 ps, leaf order
=============================  ===============  =====================  =====================
endpoints under the margin     305              12,385                 12,159
setup after repair             -24.4 ps, 20     -24.5 ps (as ref)      +0.1 ps, 0
hold buffers added             275              about 3,000, not done  2,799, not done      
cell area added by hold        +0.1%            +1.0%, not done        +1.0%, not done
worst hold at last look        +10.0 ps         +13.7 ps               -20.1 ps
hold repair time               16 min in all    over 30 min            over 25 min
=============================  ===============  =====================  =====================

The 25 ps margin does not buy a few buffers on the worst scan inputs. It puts 12,385
endpoints under repair where 10 ps put 305, because an unbuffered scan link on one leaf
has only 16 to 18 ps of hold slack at FF (median 17.5 ps over 4,966 such links in the
routed reference). In the routed reference, 10,336 of the 11,236 scan inputs are under
25 ps. Buffering nearly every scan link would add roughly 10,000 buffers, about 5% of the
cell area, and in the 25 ps run the first 1% of area took the worst slack only from 1.6 to
13.7 ps. We left the margin at 25 ps because the stage that should close the last few
picoseconds instead (below) does not route yet, but we expect 10 to 15 ps with an ECO to
be cheaper.

ECO stage
---------

``make eco`` (``flow/eco.tcl``) reads ``5_route.odb``, extracts with the kit's OpenRCX
rules and reads the SPEF for both corners, removes the fillers, repairs setup and then
hold with a 5 ps margin, legalizes only new and resized cells (unchanged cells locked),
destroys the wires of every net whose pins changed or moved, routes incrementally, fills,
connects the supplies and extracts again. The in-flow extraction equals sign-off's: the
two SPEF files of the reference differ only in their date line. On a copy of the
reference routed database:

.. code-block:: text

   eco before: slow setup worst slack -5.2 ps at u_learning.u_basis.g_scale[2].u_scale_q.carry_12$_DFF_P_/D
   eco before: fast hold worst slack -4.3 ps at u_learning.u_capture.square_i[4]$_SDFFE_PN0P_/SI
   [INFO RSZ-0043] Swapped pins on 1 instances.
   [INFO RSZ-0032] Inserted 37 hold buffers.
   [INFO FLW-0970] eco: 38 cells new or resized, 0 moved, 78 nets to route again

=======================  ============  ====================================
figure                   before        after repair and legalization
=======================  ============  ====================================
setup at SS              -5.2 ps, 1    +1.9 ps (repair's view, SPEF)
hold at FF               -4.3 ps, 3    +5.0 ps (repair's view, SPEF)
cells changed            0             38 (37 buffers, 1 pin swap)
=======================  ============  ====================================

The "after" column is not a routed result. Loading, extraction, repair and legalization
took about 7 minutes, and the router's pin access 17 to 20 minutes on the loaded
machine. DRT-1231 did not occur in either trial. Detailed routing did not converge:

* The first trial kept every net's guides. The router then routed every net from its
  guides with the old wires in place, and had 1,716,565 markers at 60% of its first pass
  after 16 minutes (21 GB).
* The second trial cleared the guides of all but the 78 nets. Track assignment then saw
  only those nets (381 vertical and 257 horizontal wires), yet the first pass again
  reported 1,074,597 markers between 20% and 30% of the block, the same count as in the
  first trial.

Both trials were stopped. A third run routed the untouched database with the fillers
removed and only one net (``_009004_``, a scan input) left without wire and with guides.
Its first pass had 1 marker at 30%, so the million markers come from the ECO's own edits
(37 buffers, one pin swap), not from the routed block. The same run printed the error that
earlier trials stopped on, on another scan-enable pin that nothing had touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_table_builder.coef_i\[1\]\[114\]$_DFFE_PP_/SE does not have access point

The names in that message keep their backslashes, which the retry now allows for. The next
step is the ECO's first pass alone (``-droute_end_iter 1``) with its marker report, to see
which shapes the new cells collide with.

Not checked
-----------

* No routed ECO result, so no sign-off ``slack`` run on one and no run time for the whole
  stage. ``make eco`` on this branch stops the flow before the final report.
* The retry after DRT-1231 was not exercised in a run. Its name parsing was checked on
  the message above.
* The 25 ps runs at global routing, with and without the leaf order, were stopped before
  their hold repair ended. Their setup after the hold repair was not seen.
* The expected buffer count of the leaf order is an estimate on the reference tree, and a
  placement with the new order was not run.
* The TT corner was not looked at (sign-off's hold at TT was +4.9 ps in the reference).
* The runs used 4 threads each, but up to three ran at once.
