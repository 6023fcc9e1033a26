Routing with the banks apart and the new clock tree (effbf4f)
=============================================================

Commit effbf4f carries the fixes of run route_c60f219 for the router's markers and of run
cts_skew for the tree: the banks of each table column stand 0.96 um apart, each SRAM clock
pin has a leaf buffer of its own, and clk leaves more than 30 ps early get one more buffer
before repair. ``make gds`` at 10 threads rebuilt it from the synthesized netlist of
c60f219, in a build folder of its own. The 25 ps hold margin at global routing came later
(97104e0) and is not in this run.

.. image:: route_effbf4f.png

Figures per stage
-----------------

Setup is at SS and hold at FF. Placement and the tree use placement parasitics, global
routing its own estimate, and the final column the extracted SPEF of the final report.

===================  ===============  ==============  ==============  ==================
figure               placement        clock trees     global routing  final (extracted)
===================  ===============  ==============  ==============  ==================
setup WNS            +0.6 ps          +0.4 ps         -24.4 ps, 20    -5.2 ps, 1 endpoint
hold WNS             -12.7 ps         +7.3 ps         +10.0 ps        -4.3 ps, 3 endpoints
router markers                                                        0
run route_c60f219    +1.6 / -12.7     +2.8 / +9.7     +1.2 / +8.8     +12.9 / -4.4
===================  ===============  ==============  ==============  ==================

Detailed routing took 58 minutes and ended clean:

=========  ==========  =================
iteration  violations  run route_c60f219
=========  ==========  =================
1          25,525      25,847
2          3,300       3,394
3          2,224       2,401
4          53          108
5          3           9
6 and 7    2           4
8          0           4 to the end
=========  ==========  =================

So the four M4 spacing markers of route_c60f219 were the abutted banks, and the gap
removes them.

Clock tree
----------

On this placement the early-leaf rule delayed 445 leaves, where it delayed 156 on the
placement of run cts_skew, because the latest flop stood out further from the rest.

.. code-block:: text

   [INFO FLW-0963] early leaves: 445 leaves of clk delayed by a buffer, latest register at 447.1 ps
   [INFO RSZ-0032] Inserted 4898 hold buffers.
   tree: clk at slow, 10629 registers, mean arrival 402.2 ps, spread 37.5 ps
   targets: OPEN clock_skew_clk               clk: insertion 381 to 438 ps over 10629 flops, skew 57 ps, limit 40 ps (6_final.odb)

The tree report's 37.5 ps grew to 57 ps with extracted parasitics (62 ps in
route_c60f219). The early-leaf rule is judged on placement estimates, and the wiring of
the tree after routing moves the leaves by more than the rule's margin.

Setup got worse from the tree to global routing (+0.4 to -24.4 ps after repair), where
route_c60f219 lost 1.6 ps. The worst endpoints at global routing and after it are the carry
registers of the basis scaler (``u_learning.u_basis.g_scale[2].u_scale_q.carry_12``).

Sign-off checks
---------------

``signoff run --only routing,clocks,slack,grid,placement`` on this database:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1200 s
   PASS  clocks       22 of 22 items passed, 1229 s
   FAIL  slack        42 of 45 items passed, 542 s
   fail setup/func/SS: -0.005179 ns (at least 0), u_learning.u_sweep.former_down$_SDFF_PP0_/QN to u_learning.u_basis.g_scale[2].u_scale_q.carry_12$_DFF_P_/D; 1 of 23407 endpoints miss, by 0.005179 ns in all
   fail hold/func/FF: -0.004309 ns (at least 0), u_actuator.m_axis_tdata[20]$_DFF_P_/QN to u_learning.u_capture.square_i[4]$_SDFFE_PN0P_/SI; 2 of 23393 endpoints miss, by 0.006974 ns in all

Routing and the clock checks now pass: no router marker, and no clock pin over the 60 ps
slew limit, where route_c60f219 had 19 behind the leaf that also drove a capture RAM.
Grid and placement pass with the SRAM leaf buffers joined to the supply.

The one setup miss is captured by a flop behind an early-leaf buffer (+32 ps on its leaf),
so the buffer helps that path. Its data path from the sweep's direction register
``former_down`` takes 0.79 ns. The two hold misses are scan inputs again, 4.3 ps short,
which the 25 ps margin at global routing is meant to cover.

Not checked: the other sign-off checks on this database, the paths that lost setup between
the tree and global routing beyond the worst one, and the 25 ps hold margin at global
routing.
