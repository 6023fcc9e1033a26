Setup lost at global routing on the sweep direction (f5bf84c)
=============================================================

In run route_effbf4f setup at SS held after placement (+0.6 ps) and after the tree (+0.4 ps),
then fell to -24.4 ps at 20 endpoints at global routing. Every one of the 20 starts at
``u_learning.u_sweep.former_down`` and ends in a carry or upper-sum register of a basis scaler
(``u_learning.u_basis.g_scale[0..2].u_scale_i/q``). The same path is the one setup miss of the
sign-off run.

Cause
-----

The paths were timed on the database after global routing (``5_1_grt.odb``) once with the
placement estimate and once with the router's own, so that the netlist is the same, and on
the final database with the SS SPEF of the sign-off run. For the worst endpoint
(``g_scale[2].u_scale_i.carry_12``):

=========================  ==========  ==============  =========
figure (ps)                placement   global routing  extracted
=========================  ==========  ==============  =========
launch clock pin           423.2       436.3           388.2
capture clock pin          362.7       375.2           343.3
data path from QN          705.0       788.3           778.1
wire of ``net10136``       45.6        87.1            104.7
slew at its load           147.9       269.0           320.9
slack                      +61.5       -24.4           +3.0
=========================  ==========  ==============  =========

Of the 85.9 ps lost from the placement estimate to the router's, the clock takes 0.4 ps
(both pins move by 13 ps), so the skew of about 60 ps against this path stands from the tree
on and is no part of the loss. One stage takes 54 ps: ``place10136`` (BUFx24) drives the
selects of 83 muxes of the formers over a box of 30 by 9 um, and its wire delay doubles while
the slew at the far loads makes the next NAND2 14 ps slower. The other 24 stages take the
remaining 29 ps. With extracted parasitics the worst load of that net is ``_111216_``, a
sibling of the NAND2 below.

.. code-block:: text

       83   98.6   21.8   31.3  620.6 v place10136/Y (BUFx24_ASAP7_75t_SL)
                  269.0   87.1  707.7 v _111197_/B (NAND2x2_ASAP7_75t_SL)
        1    1.4   75.2   45.8  753.5 ^ _111197_/Y (NAND2x2_ASAP7_75t_SL)
                               -24.4   slack (VIOLATED)

The router gives that net 111 um (65 um on M2, 46 um on M3) where the Steiner estimate has
68 um, all of it at the platform's 32 ohm/um. Over the design the router's signal wire is 1.37
times the Steiner estimate (1.35 for two-pin nets, 1.54 above 50 pins), and 83% of it lies
on M2 and M3:

==========  ===========  ==========  =========
wire        length (um)  R (ohm/um)  C (fF/um)
==========  ===========  ==========  =========
horizontal  307,744      38.5        0.184
vertical    283,410      35.0        0.155
platform                 32.3        0.173
==========  ===========  ==========  =========

No single wire value makes the placement estimate read like the router's. With the layer mix
alone, the 20 endpoints move by 10 ps on the same database and nothing new fails. With the
mix scaled by 1.37 they read -18.4 to +7.1 ps, near the router's, but 700 endpoints then fail
by up to 158 ps (``scan_en`` into the feedback FIFO, the core reset and the solver), whose
long nets the router lays on M4 to M6.

Fix
---

- ``flow/wire_rc.tcl`` (``LAYER_PARASITICS_FILE``, read by every stage) estimates signal wire
  with the layer mix above, horizontal and vertical apart.
- The setup repair after placement first splits every net to at most 32 loads, so that no
  single driver spans a box the router lays out much longer than estimated.

Results
-------

Commit f5bf84c was run from the global placement of route_effbf4f (``3_3_place_gp.odb``)
through sizing, detailed placement, the tree and global routing, with ORFS's ``do-`` targets
at one thread up to the tree and three for global routing. Setup is at SS. Up to the tree the
figures are the flow's timing summaries, and at global routing the lines of its repair.

==================================  ====================  ====================
figure                              route_effbf4f         f5bf84c
==================================  ====================  ====================
after placement                     +0.6 ps, 0            +1.1 ps, 0
after the tree                      +0.4 ps, 0            -1.3 ps, 3
global routing, before its repair   -73.6 ps, 223         -62.0 ps, 668
TNS before its repair               -5.6 ns               -13.7 ns
global routing, after setup repair  -24.5 ps, 5           +0.2 ps, 0
global routing, end of stage        -24.4 ps, 20          not reached
fan-out buffers after placement     0                     769 (+0.3% area)
hold buffers at the tree            4,898                 4,836
setup repair at global routing      64 in, 4 out, 804     16 in, 22 out, 147
                                    resized, 10 cloned    resized, 7 cloned
==================================  ====================  ====================

.. code-block:: text

   [INFO RSZ-0035] Found 594 fanout violations.
   [INFO RSZ-0038] Inserted 769 buffers in 594 nets.
   [INFO RSZ-0094] Found 668 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -62.032 |   -26653.1 |   -13717.8 |    668 | u_learning.u_basis.g_scale\[2\].u_scale_q.upper_sum\[5\]$_DFF_P_/D
       final |      22 |     147 |       16 |      7 |     6 |    +0.0% |    0.236 |   -25511.2 |        0.0 |      0 | u_learning.u_solver.take_q\[18\]$_DFF_P_/D

The sweep paths are no longer the ones that global routing cannot repair. The split spreads
the margin thin, though: three times as many endpoints fail when global routing starts, and
repair has to win them back. The fan-out repair is not timing driven. On the sweep
direction it made a chain (BUFx24 with 23 loads, then BUFx4f with 30, then BUFx6f with 32),
which setup repair after placement brought back to +3.2 ps.

Pin access at global routing took 20 minutes at three threads (7 at ten in route_effbf4f),
and setup repair under 8 minutes, where route_effbf4f took 16 for setup and hold together.
Sizing with the setup repair took 6 minutes and the tree stage 19, both at one thread.

Logic depth
-----------

The path keeps about 0.6 ns of logic after the select, in the Booth digits and trees of the
formers, and the register that drives the select is clocked 61 ps after the capturing one,
about 75 um away from the scalers. A copy of the direction made one cycle early in ``dpd_sweep_ctrl`` (``pipe[FORM_STAGE-1].down``, cleared
like the pipe on reset and abort) and registered in ``dpd_basis``, one register for each
scaler and component and kept apart in synthesis, would drive only the selects of its own
scaler. From QN to the first mux the select now takes 198 ps at global routing (510.1 to
707.7 ps in the report above) through three buffers and about 210 um of routed wire, most of
which a local register saves. The RTL is frozen, so this is a proposal.

Not checked
-----------

- The end of the global-routing stage. Hold repair at its 25 ps margin (set since
  route_effbf4f) found 12,236 endpoints and had placed about 630 buffers in 1,340 iterations
  when the run was stopped, 43 minutes after the stage started. The final setup figures, the
  hold buffer count and the stage's run time are missing. In route_effbf4f the failing endpoints went from 5 to 20 during that hold repair.
- Each part on its own. The estimate alone moved the 20 endpoints by 10 ps on the database
  of route_effbf4f. A run with the split and the platform's estimate reached the tree (-1.5 ps
  at 4 endpoints) but was not routed for lack of time.
- Global placement. It is timing driven and was not run again with the new estimate.
- ``detail_place.tcl`` of ORFS reads the platform's ``setRC.tcl`` again, so the summary after
  detailed placement still uses the platform's wire.
- ``flow/wire_rc.tcl`` is not in the stage keys of ``flow/flow.mk``, so a change to it alone
  reruns nothing. The runs were started with ORFS's ``do-`` targets, not through the stamps.
- Detailed routing, extraction and sign-off.
