Full rebuild and sign-off run (route_f60705e)
=============================================

The RTL of 2d478cd (solver with the diagonal wait at every lane count) was built from an
empty build folder to GDS with the flow of f60705e: ``make synth``, ``floorplan``,
``place`` (9 threads), ``cts`` (10), then ``grt``, ``route``, ``eco`` and ``gds`` at 12
threads, followed by ``make signoff FLOW_THREADS=13 SIGNOFF_ARGS=--record``. The run
brings together the fixes of this round: register names kept through synthesis
(rtl_names_8f6fb89), the fixed outline, the signal wire estimate by layer mix and the
fan-out cap of 32 after placement (setup_f5bf84c), the clock tree sized for the trunk's
extracted capacitance and the clk leaf balance at global routing (skew_4ccde52), the
10 ps hold margin at global routing (hold_3a4e6ff) and the threshold-voltage ECO on the
routed block.

Stages
------

=====================  =========  ==================================================
stage                  time       result
=====================  =========  ==================================================
synthesis              6 min      106,245 cells, 19,141 um^2
placement              15 min     utilization at floorplan 52.6%
clock trees            11 min     setup -0.5 ps, hold at FF +8.4 ps, 4,895 hold
                                  buffers, 205 early leaves
global routing         20 min     no overflow; setup repair from -75.4 ps (702
                                  endpoints) to +0.05 ps, 383 hold buffers; after
                                  the clk balance -5.5 ps setup (2), -3.3 ps hold at SS
detailed routing       38 min     0 violations after the 6th stubborn-tiles pass
ECO                    4 min      3 swaps; setup +11.2 ps, hold at FF -7.8 ps (1)
final report and GDS   8 min      260,514 instances with fill, design area 20,838 um^2
=====================  =========  ==================================================

The tree stage's estimate gave the clk registers a spread of 32.6 ps (37.5 ps in run
route_effbf4f) and the leaf balance at global routing moved 56 leaf buffers, which took
the leaves from 37.0 to 31.1 ps::

    [INFO FLW-0970] clock balance: 606 leaves of clk from 389.1 to 426.1 ps
    [INFO FLW-0971] clock balance: 56 swaps, leaves of clk from 390.7 to 421.8 ps

The balance runs after the stage's repair and guards only setup, so it left two setup
endpoints at -5.5 ps and a slow-corner hold miss of -3.3 ps, which the ECO then saw on
extracted parasitics as +11.2 ps and +0.6 ps.

Sign-off
--------

``signoff run`` with every check gave SIGNOFF FAIL. Passed: lock, placement, size,
structure, design, grid, bench, equiv, coverage, crossings, electrical, parasitics,
corners, macros, gatesim (24 of 24), power, constrained, clocks, exceptions, sdc, mutants
and ir. The failures::

    FAIL  slack        43 of 46 items passed
          fail pending/setup/func/SS: nothing fails under the pending row ...: remove the row
          fail hold/func/FF: -0.003105 ns (at least 0), scan_in[3] to
               u_table_builder.g_tap[0].u_mac.acc[1][7]$_DFF_P_/SI; 1 of 23382 endpoints miss
    FAIL  lvs          6 of 7 items passed
          fail gds/wires: 16 wires, vias or pins of the database are missing from the GDS: on M2 ...
    FAIL  drc          2 of 7 items passed
          fail rule/V1.M2.EN.2: 28332 of 'enclosure of V1 by M2 on one side : 5nm' ...
          fail rule/M3.S.6: 1735 ... fail rule/M2.S.6: 276 ... fail rule/V1.S.3: 9 ...

Setup now passes with extracted parasitics at SS (the row in signoff/pending is removed).

The hold miss is a path from the scan port into a late leaf. ``scan_in[3]`` is budgeted
against the mean register clock (205.9 ps at FF on the reference leaf), while
``clkbuf_leaf_110_clk_regs``, beside the coefficient RAM's clock buffer, reaches its
registers at 244.5 ps. The path holds only the port buffer, already at the slowest
flavor, so the ECO finds no swap. The leaf's own registers launch scan links with 9 to
12 ps of hold slack, so making the leaf faster would move the miss onto them.

DRC and LVS failed because of the ECO, not the router. The ECO extracts parasitics in its
own session and wrote that session's database. Extraction orders every net's wire anew and
drops the router's patch rectangles: the final DEF held 286 RECT entries, against 175,792
in run route_c60f219 and 175,555 in route_effbf4f, and the GDS merge joined 19 short M2
end segments. The ECO now writes only a list of swaps, and ``flow/eco_apply.tcl`` applies
it to the routed database as the router left it (commit ef585a6).

Sign-off after the ECO fix
--------------------------

The routed database of this build was finished again with the flow of ef585a6 (``make gds``
from the route stage's stamp: the ECO found the same 3 swaps and applied them to the
router's database, 6 min, then final report and GDS, 10 min). The final DEF holds 176,280
RECT entries again and the GDS merge joined no segment. ``make signoff
FLOW_THREADS=14 SIGNOFF_ARGS=--record`` then gave::

    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 3 of 35417 compare points rest on 20000 random cycles
    OPEN  slack        43 of 45 items passed
            fail hold/func/FF: -0.003105 ns (at least 0), scan_in[3] to
                 u_table_builder.g_tap[0].u_mac.acc[1][7]$_DFF_P_/SI; 1 of 23382 endpoints miss
    SIGNOFF OPEN fedaia_dpd (not signed off): 28 passed; open: slack

Figures of that run: setup +11.2 ps, hold -3.1 ps, power 81.5 mW, IR drop 1.17% on VDD and
1.07% on VSS, mutants 30 of 30 and 18 of 20 in control, coverage 99.4% of lines and 98.2% of
branches, 24 of 24 gate-level runs on both netlists. The own checks that followed::

    four_state: PASS control outputs and their registers are known after reset
    targets: ok   slvt_share 8.0% SLVT (8852 of 110084 cells), limit 28%
    targets: ok   utilization 55.4% of the core in 6_final.odb
    targets: OPEN clock_skew_clk  clk: insertion 375 to 418 ps over 10624 flops, skew 43 ps, limit 40 ps
    targets: ok   clock_skew_fb_clk fb_clk: insertion 192 to 205 ps over 534 flops, skew 13 ps
    targets: ok   clock_skew_pclk pclk: insertion 85 to 89 ps over 96 flops, skew 5 ps

Before and after
----------------

==============================  ================  ================
figure                          route_effbf4f     route_f60705e
==============================  ================  ================
setup at SS, extracted          -5.2 ps (1)       +11.2 ps
hold at FF, extracted           -4.3 ps (2)       -3.1 ps (1)
hold buffers, tree + global     4,898 + 275       4,895 + 383
clk skew, extracted             57 ps             43 ps
clk spread, tree estimate       37.5 ps           32.6 ps
rtl check                       2,847 differ      passes
router markers                  0                 0
DRC and LVS                     not run           pass
sign-off verdict                FAIL              OPEN (slack)
==============================  ================  ================

Not run: the scan-order-by-leaf trial of hold_3a4e6ff, a routed ECO with new hold buffers,
and a second full rebuild from an empty folder at the flow of ef585a6 (the finish and GDS
stages were redone from this build's routed database, whose stage keys match that flow).
