ABC scripts and cell flavours on the datapath fixes
===================================================

Four ``make place`` runs at 4 threads on the datapath timing fixes (blend write word,
capture energy, lane accumulate, register counters), with the solver as it stood before
its rewrite. They decided the synthesis settings. Slack is at SS with placement parasitics
after repair.

==========  ==========================  =========  ========  ==========  =========  ========  ======
run         settings                    RTL        WNS (ps)  TNS         failing    cells     SLVT
==========  ==========================  =========  ========  ==========  =========  ========  ======
flow1       ABC_AREA=1, LVT RVT         6a297a5    -6.1      -86.8 ps    41         102,946   0
flow2       ABC_AREA=1, LVT RVT SLVT    83a0631    +21.2     0           0          98,679    7.8%
flow3       ABC_AREA=1, LVT RVT SLVT    533448c    +8.4      0           0          99,108    6.0%
flow4       speed script, LVT RVT SLVT  533448c    -1.3      -1.3 ps     1          97,473    6.3%
==========  ==========================  =========  ========  ==========  =========  ========  ======

Cause. The failing paths of run place_a93b8af were adders and compares that ABC's speed
script had mapped as ripple chains of 14 to 17 MAJ or AO21 cells, even where the RTL writes
a prefix tree. A synthesis of main at a93b8af alone, buffered and without placement, gave
-187.5 ps with the speed script and +12.6 ps with the area script, whose ``map -B``
maps against the clock. With SLVT allowed the area script kept 10 to 20 ps more margin
(flow3 against flow4), so ``flow/config.mk`` sets ``ABC_AREA = 1``.

Later the netlist with the rewritten solver and the chained sweeps made ABC stop in its
choice computation (``&dch``, and ``dch`` of the area script alike) on an assertion in
aigDup.c, for the same input each time. One ``&syn2`` pass ahead of ``dch`` avoids it on
that input, so ``flow/synth.tcl`` inserts it into a copy of the stock script.

Not checked in these runs: hold, clock trees, routing. flow4's one failing endpoint is the
lane accumulator behind the ``clear_re_1`` fanout tree.
