Clean rebuild and sign-off run (route_f843e90)
==============================================

Commit f843e90 was cloned afresh and built from an empty build folder with one
``make signoff FLOW_THREADS=13 SIGNOFF_ARGS=--record``: synthesis to GDS at the pinned thread
counts of each stage, then ``make views`` with the project's own checks beside it, then
``signoff run`` with every check. The RTL is that of 2d478cd, as in run route_f60705e. The
flow adds the west and east pin order files (same pins as before, to the database unit),
the port hold margin at global routing, a hold guard on the global-route leaf balance, and
the leaf balance on extracted parasitics in the ECO stage.

Up to the clock trees the build is bit-identical to route_f60705e: ORFS's digests of
1_synth, 2_floorplan, 3_place and 4_cts are the same (4_1_cts ``ca13360b6b60f3de4c95`` in
both), since every stage now runs at the thread count that route_f60705e used.

Stages
------

=====================  =========  ==================================================
stage                  time       result
=====================  =========  ==================================================
synthesis              6 min      106,235 cells, the netlist of route_f60705e
floorplan              3 min      the pins of route_f60705e, now from the order files
placement              19 min     utilization at floorplan 52.6%
clock trees            10 min     4,895 hold buffers, 205 early leaves
global routing         26 min     no overflow; setup repair from -75.4 ps (702
                                  endpoints), 672 hold buffers with the port
                                  margin (383 without); after the clk balance
                                  -5.5 ps setup (2), -3.3 ps hold at SS (2)
detailed routing       41 min     0 violations after the 6th stubborn-tiles pass
ECO                    6 min      no swap; setup +9.6 ps, hold +1.0 ps at SS and
                                  +1.3 ps at FF before and after
final report and GDS   10 min     110,373 placed cells, 55.4% of the core
views                  12 min     both corners side by side, own checks beside
sign-off run           61 min     SIGNOFF PASS, 29 checks passed
=====================  =========  ==================================================

The build took 2 hours from the empty folder to GDS (01:25 to 03:25), and 3 hours 13 minutes to
the verdict. The router's last iterations::

    [INFO DRT-0195] Start 3rd optimization iteration.   Number of violations = 82.
    [INFO DRT-0195] Start 4th guides tiles iteration.   Number of violations = 2.
    [INFO DRT-0195] Start 5th guides tiles iteration.   Number of violations = 2.
    [INFO DRT-0195] Start 6th stubborn tiles iteration. Number of violations = 0.

Hold at the scan ports
----------------------

In route_f60705e ``scan_in[3]`` kept +5 ps of hold at global routing and missed by 3.1 ps at
sign-off. An input's hold counts from the mean clock arrival (a reference register at
206 ps at FF), and the capturing leaf, ``clkbuf_leaf_110_clk_regs`` beside the coefficient
RAM, reaches its registers at about 245 ps. Its parent net ``clknet_5_11_0_clk_regs`` also
drives the RAM's own clock buffer. With no launching leaf to move with it, every picosecond
that extraction adds to that leaf shows in full on a port path, while a register-to-register
path between neighbouring leaves sees the two errors partly cancel.

The global-route stage now repairs hold with every input's minimum delay 20 ps under its
budget (flow/global_route_pre.tcl) and sets the 188 budgets back exactly after the leaf
balance (flow/global_route_post.tcl; the written 5_1_grt.sdc has the same input delays as
4_cts.sdc)::

    [INFO FLW-0975] port hold margin: 188 minimum input delays lowered by 20 ps
    [INFO RSZ-0046] Found 951 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 672 hold buffers.
    [INFO FLW-0976] port hold margin: 188 minimum input delays set back

A first version repaired hold once more after the leaf balance instead. Both in the stage and
in a probe on the tree database, ``repair_timing`` stopped there with ``EST-0104``
(inconsistent parasitics state) once the balance had swapped masters in odb, while the same
call before the balance ran. The margin was therefore moved into the stage's own repair,
and the balance gained a hold guard (a leaf moves only where the hold that the move
shortens keeps 10 ps, at both corners), so that no repair is needed after it.

The path now holds two hold buffers around the port buffer, and its hold slack at FF with
extracted parasitics is +12.5 ps (OpenSTA on the final database, one corner loaded)::

    0.0  207.4 v input external delay
   11.9  219.8 v hold17079/Y (BUFx2_ASAP7_75t_R)
   17.5  237.3 v scan_in_buffer_3/Y (BUFx2_ASAP7_75t_R)
   29.3  266.7 v hold17080/Y (BUFx2_ASAP7_75t_R)
    7.3  273.9 v u_table_builder.g_tap[0].u_mac.acc[1][7]$_DFF_P_/SI

Clock skew, third attempt
-------------------------

The ECO stage now balances the clk leaves again on the extracted parasitics, by the same
threshold-voltage steps as at global routing, with setup and hold guards of 12 ps at both
corners. It found the leaves spread from 378.1 to 420.0 ps (late arrivals at SS) and could
not narrow them::

    [INFO FLW-0986] eco clock balance: 606 leaves of clk from 378.1 to 420.0 ps
    [INFO FLW-0986] eco clock balance: round 1, 0 leaves at the end flavor and 23 held by slack
    [INFO FLW-0986] eco clock balance: round 1, 27 buffers swapped, leaves from 378.6 to 420.0 ps
    [INFO FLW-0987] eco clock balance: 0 swaps, leaves of clk from 378.1 to 420.0 ps

The latest leaves are held by slack: their registers capture setup paths or launch hold paths
that have under 12 ps to give, so a leaf buffer one flavor faster would move a miss onto
them. The round that moved the other 27 leaves gained 0.5 ps and was taken back. On the
database of route_f60705e the same step, with a 10 ps guard, had moved 44 leaves for 2.2 ps
and cost 8.5 ps of setup.

The spread has a structural cause that a swap cannot reach. 205 of the 606 leaves are the
early leaves of the tree stage (flow/cts_post.tcl), each delayed by one BUFx8 because the
placement estimate put them more than 30 ps early. On the extracted database of route_f60705e
these leaves lay on average 15 ps later than the other leaves (403 ps against 388 ps), and
they held most of the latest registers. The next step is to size that delay on parasitics that agree with the routed
result, in the tree stage. It needs a new tree and a new route, and was not run.

Sign-off
--------

``make signoff`` ended with::

    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  faults       5 of 5 items passed
    SIGNOFF PASS fedaia_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The worst paths of the slack check::

    setup/func/SS  0.009551 ns, u_learning.u_solver.cur[27]$_DFFE_PP_/QN to
                   u_learning.gen_lane[0].u_lane.digits_i[10]$_DFF_P_/D
    hold/func/SS   0.001032 ns, u_learning.u_solver.bank_q[1][32]$_DFF_P_/QN to
                   u_learning.gen_lane[2].u_lane.acc_q[22]$_SDFFE_PN0P_/SI
    hold/func/FF   0.001256 ns, u_actuator.m_axis_tdata[14]$_DFF_P_/QN to
                   u_learning.u_basis.g_scale[0].u_scale_i.upper_carry[0]$_DFF_P_/SI

Both hold paths are scan links, and their 1 ps is the ECO's target, met here without a swap.
Neither worst path touches an SRAM. Paths through the SRAMs rest on their typical-only views
with a 10% derate each way and are estimates.

Other figures of the run: power 81.5 mW on the workload at SS, IR drop 1.17% on VDD and 1.07%
on VSS (SRAMs at 2.5 mW each, estimate), mutants 30 of 30 and 18 of 20 in control, coverage
99.4% of lines and 98.2% of branches, 24 of 24 gate-level runs, rtl 11,695 of 11,698 registers
proved and 3 on 64 random runs of 20,000 cycles, DRC 0 and LVS clean.

The project's own checks ran beside the views::

    four_state: PASS control outputs and their registers are known after reset
    targets: ok   slvt_share 8.0% SLVT (8852 of 110373 cells), limit 28%
    targets: ok   utilization 55.4% of the core in 6_final.odb
    targets: OPEN clock_skew_clk  clk: insertion 378 to 420 ps over 10624 flops, skew 42 ps, limit 40 ps
    targets: ok   clock_skew_fb_clk fb_clk: insertion 192 to 206 ps over 534 flops, skew 14 ps
    targets: ok   clock_skew_pclk pclk: insertion 85 to 89 ps over 96 flops, skew 5 ps

The scan shift simulation passed through all 16 chains (11,231 flops). Insertion delay per
clock at SS from the sign-off run (mean register arrival): clk 369 ps, fb_clk 183 ps, pclk
81 ps. Sign-off's own skew figure over the registers is 36 ps, and its port-skew items pass
for every clock. The 42 ps of the own check is the spread of the late arrivals at SS over all
flops of clk, and it stays open in signoff/pending.

Release run
-----------

The checkout was brought to f9275a7, which adds only this run's sign-off record, its picture and
the pending row of the skew, and ``signoff run signoff/fedaia_dpd.toml --release`` ran on the same
build (04:38 to 05:51)::

    PASS  faults       5 of 5 items passed
    PASS  record       26 of 26 items passed
    SIGNOFF PASS fedaia_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Before and after
----------------

==============================  ================  ================
figure                          route_f60705e     route_f843e90
==============================  ================  ================
setup at SS, extracted          +11.2 ps          +9.6 ps
hold at FF, extracted           -3.1 ps (1)       +1.3 ps
``scan_in[3]`` hold at FF       -3.1 ps           +12.5 ps
hold buffers, tree + global     4,895 + 383       4,895 + 672
ECO swaps                       3                 0
clk skew, extracted (own)       43 ps             42 ps
router markers                  0                 0
DRC and LVS                     pass              pass
sign-off verdict                OPEN (slack)      PASS
==============================  ================  ================

Not run: a change to the tree stage's early-leaf rule, which the skew analysis above points to.
The second figure of ``scan_in[3]`` comes from OpenSTA on the final database of a trial build
of the same flow (same routed database digest), not from the sign-off run, which reports only
the worst path of each check.
