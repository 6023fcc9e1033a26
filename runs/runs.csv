run,date,source,lanes,stage_reached,cells,flops,core_um,utilization_pct,wns_ps,tns_ns,failing_endpoints,hold_ps,overflow,drc,record
trial_synth_lanes4,2026-12-19,rtl of e867ec6..1930b31 as then in the tree,4,synthesis,119994,15283,,,,,,,,,trial_synth_lanes4.rst
trial_place_lanes3,2026-12-20,rtl of 49f6af1 with LANES 3 and the solver as then in the tree,3,placement (no scan stitch),121136,14707,289.44 x 142.56,55,-261.9,-83.4,751,not timed,0.19 (global placement),not routed,trial_place_lanes3.rst
place_a93b8af,2026-12-20,commit a93b8af (make place-gp then the ORFS placement steps),3,placement with scan stitched,101372,13249,280.80 x 138.24,55,-194.1,-39.5,620,not timed,0.19 (global placement),not routed,place_a93b8af.rst
place_slvt_4c82dc0,2026-12-20,commit 4c82dc0 with ASAP7_USE_VT=LVT RVT SLVT (make place),3,placement with scan stitched,101377,13249,280.80 x 138.24,53,-3.1,-0.0086,5,12.7 (slow; fast -9.3 before the tree),0.19 (global placement),not routed,place_slvt_4c82dc0.rst
place_aae6007,2026-12-20,commit aae6007 (make place; SLVT allowed),3,placement with scan stitched,94894,10818,272.16 x 133.92,53,-198.5,-34.0,549,16.2 (slow; fast -9.0 before the tree),0.19 (global placement),not routed,place_aae6007.rst
abc_area_533448c,2026-12-20,timing branch runs flow1 to flow4 (RTL 6a297a5 to 533448c),3,placement with scan stitched,99108,13356,,,+8.4 (flow3),0,0,not timed,,not routed,abc_area_533448c.rst
place_2f4c121,2026-12-20,commit 2f4c121 (make place; ABC area script),3,placement with scan stitched,104416,10980,276.48 x 136.08,52,-97.0,-2.9,242,14.6 (slow; fast -12.0 before the tree),0.19 (global placement),not routed,place_2f4c121.rst
route_9988308,2026-12-20,commit 9988308 with the synthesis of 4c82dc0 at LVT RVT SLVT,3,detailed routing (stopped in the fourth iteration),108104,13261,280.80 x 138.24,56,-38.0,-1.6,81,9.4,0 (global routing),"23,704 (router, third iteration)",route_9988308.rst
place_c60f219,2026-12-20,commit c60f219 (make place; stage keys; ABC area script),3,placement with scan stitched,106424,11247,276.48 x 136.08,52,+1.6,0,0,15.1 (slow; fast -12.7 before the tree),0.19 (global placement),not routed,place_c60f219.rst
grt_c60f219,2026-12-20,place_c60f219 then make grt (6 threads) and make route (12 threads; stopped),3,detailed routing (stopped after its second iteration),106424,11247,276.48 x 136.08,,+1.1 (global routing),0,0,+8.8 (fast),0 (global routing),"3,395 (router, second iteration)",grt_c60f219.rst
cts_skew,2026-12-20,place_c60f219 then the tree stage alone (4 threads) per trial,3,clock trees (trials),106424,11247,276.48 x 136.08,,+2.4 (after the tree),0,0,+9.6 (fast),,not routed,cts_skew.rst
route_c60f219,2026-12-20,commit a99a2d4 from an empty build (make place grt gds at 12 threads) then signoff run with every check,3,GDS and full sign-off run (SIGNOFF FAIL),106424,11247,276.48 x 136.08,55,+12.9 (extracted),0,0,-4.4 (fast; 9 endpoints),0 (global routing),"4 (router, M4 spacing at the table banks); deck 0",route_c60f219.rst
route_effbf4f,2026-12-20,commit effbf4f from the synthesized netlist of c60f219 (make gds at 10 threads) then signoff run --only routing clocks slack grid placement,3,GDS (partial sign-off run),106424,11247,276.48 x 136.08,55,-5.2 (extracted; 1 endpoint),-0.005,1,-4.3 (fast; 2 endpoints),0 (global routing),0 (router),route_effbf4f.rst
route_f60705e,2026-12-20,RTL of 2d478cd from an empty build (synth to route at 9 to 12 threads; finish and GDS again at ef585a6) then make signoff with --record,3,GDS and full sign-off run (SIGNOFF OPEN: slack),106235,11254,276.48 x 136.08,55.4,+11.2 (extracted),0,0,-3.1 (fast; 1 endpoint),0 (global routing),0 (router); deck 0,route_f60705e.rst
route_f843e90,2026-12-21,commit f843e90 cloned afresh from an empty build with one make signoff (stages at their pinned thread counts) and --record,3,GDS and full sign-off run (SIGNOFF PASS),106235,11254,276.48 x 136.08,55.4,+9.6 (extracted),0,0,+1.0 (SS) and +1.3 (FF),0 (global routing),0 (router); deck 0,route_f843e90.rst
tree_0d6a3c5,2026-12-21,placed database of route_f843e90 then make cts grt of 0d6a3c5 at the pinned thread counts,3,global routing (trial),106235,11254,276.48 x 136.08,,-6.8 (global routing),,9,+20.3 (SS) and +8.3 (FF),0,not routed,tree_0d6a3c5.rst
route_fa48343,2026-12-21,commit fa48343 cloned afresh from an empty build with one make signoff (stages at their pinned thread counts) and --record,3,GDS and full sign-off run (SIGNOFF FAIL: slack),106235,11254,276.48 x 136.08,54.8,+5.7 (extracted),0,0,-8.6 (SS; 1 endpoint) and +1.5 (FF),0 (global routing),0 (router); deck 0,route_fa48343.rst
trial_b98d896,2026-12-21,placed database of route_fa48343 then make grt eco gds of b98d896 at the pinned thread counts,3,GDS (trial; no sign-off run),106235,11254,276.48 x 136.08,54.8,+14.0 (ECO; extracted),0,0,+9.2 (SS) and +3.2 (FF) (ECO; extracted),0 (global routing),0 (router),trial_b98d896.rst
route_2d93b5b,2026-12-21,commit 2d93b5b cloned afresh from an empty build with one make signoff (stages at their pinned thread counts) and --record,3,GDS and full sign-off run (SIGNOFF PASS; release 1.1),106235,11254,276.48 x 136.08,54.8,+14.0 (extracted),0,0,+20.4 (SS) and +3.2 (FF),0 (global routing),0 (router); deck 0,route_2d93b5b.rst
trial_a70c7b7,2026-12-22,flow of a70c7b7 from synthesis in a development build (supplies of the spare and revision cells connected by a one-off script after the tree),3,GDS (trial; no sign-off run of the block),108916,11377,276.48 x 136.08,55.5,+10.4 (flow's final report; extracted),0,0,+9.7 (SS) and +1.1 (FF) (flow's final report),0 (global routing),0 (router),trial_a70c7b7.rst
drill_trial_a70c7b7,2026-12-22,make metal-eco ECO=drill on the database of trial_a70c7b7 then signoff run signoff/drill.toml,3,metal-only ECO and its sign-off run,108916,11377,276.48 x 136.08,55.5,see record,,,see record,not global-routed (13 nets in the held session),0 (router),drill_trial_a70c7b7.rst
route_b1d1008,2026-12-22,commit b1d1008 cloned afresh from an empty build with one make signoff (stages at their pinned thread counts) and --record,3,GDS and full sign-off run (SIGNOFF FAIL: electrical and faults),106220,11377,276.48 x 136.08,55.5,+15.1 (extracted),0,0,+10.5 (SS) and +2.8 (FF) (flow ECO stage),0 (global routing),0 (router); deck 0,route_b1d1008.rst
route_0e5eb48,2026-12-22,commit 0e5eb48 cloned afresh from an empty build with one make signoff (stages at their pinned thread counts) and --record,3,GDS and full sign-off run (SIGNOFF PASS),106217,11377,276.48 x 136.08,55.5,+15.1 (extracted),0,0,+10.5 (SS) and +2.8 (FF) (flow ECO stage),0 (global routing),0 (router); deck 0,route_0e5eb48.rst
drill_0e5eb48,2026-12-22,make drill DRILL_ARGS=--record on the checkout of release 1.2 (61e5d20) and the build of route_0e5eb48,3,metal-only ECO and its sign-off run (SIGNOFF PASS),106134,11377,276.48 x 136.08,55.5,+15.1 (extracted),0,0,+6.8 (SS) and +2.8 (FF),not global-routed (19 nets in the held session),0 (router); deck 0,drill_0e5eb48.rst
power_0e5eb48,2026-12-22,"make -f scripts/checks.mk power-table on the build of release 1.2 (61e5d20, route_0e5eb48) and its signoff run --release",3,sign-off power split by class and unit (82.886 mW; learning idle 78.058 mW),106217,11377,276.48 x 136.08,55.5,,,,,,,power_0e5eb48.rst
tree_0e5eb48,2026-12-22,"scripts/tree_levels.tcl on the routed database of release 1.2 (61e5d20, route_0e5eb48) with the SS parasitics of its signoff run --release",3,clock tree measurement (clk 401.3 to 436.4 ps; 593 leaf delay buffers),106217,11377,276.48 x 136.08,55.5,,,,,,,tree_0e5eb48.rst
trial_a3e8a12,2026-12-23,"RTL of 66dd20b and flow of a3e8a12, from its own placement, make gds and signoff run --only power,electrical",3,GDS (power and electrical only; electrical FAIL on 51 scan-enable pins),,,276.48 x 136.08,,+11.0 (extracted),0,0,+1.2 (FF) (flow ECO stage),0 (global routing),not checked,trial_a3e8a12.rst
trial_d6f2cb9,2026-12-23,"RTL of 66dd20b and flow of d6f2cb9, from the placement of trial_a3e8a12, make gds",3,GDS (no sign-off run; clk spread 49.5 ps extracted),,,276.48 x 136.08,,+5.7 (extracted),0,0,+3.2 (FF) (flow ECO stage),0 (global routing),not checked,trial_d6f2cb9.rst
trial_d6f2cb9_centroid,2026-12-23,"flow of d6f2cb9 with tree buffers moved among their loads (not committed), from the placement of trial_a3e8a12, make gds",3,GDS (no sign-off run; clk spread 46.5 ps extracted),,,276.48 x 136.08,,+17.8 (extracted),0,0,+6.1 (FF) (flow ECO stage),0 (global routing),not checked,trial_d6f2cb9_centroid.rst
route_de7831a,2026-12-23,commit de7831a cloned afresh from an empty build with one make signoff (stages at their pinned thread counts) and --record,3,GDS and full sign-off run (SIGNOFF PASS; 61.63 mW),106088,11377,276.48 x 136.08,55.6,+6.8 (extracted),0,0,+12.2 (SS) and +2.6 (FF) (sign-off),0 (global routing),0 (router); deck 0,route_de7831a.rst
drill_de7831a,2026-12-23,make drill DRILL_ARGS=--record from a checkout of 8d632d0 on the build of route_de7831a (release 1.3),3,metal-only ECO and its sign-off run (SIGNOFF PASS),106090,11377,276.48 x 136.08,55.6,+6.8 (extracted),0,0,+12.2 (SS) and +2.6 (FF),not global-routed (18 nets in the held session),0 (router); deck 0,drill_de7831a.rst
trial_9bf7ce8_first,2026-12-23,"flow of 9bf7ce8 without its tail step, from the placement of route_de7831a, make gds",3,GDS (no sign-off run; clk spread 38.0 ps extracted before the ECO),,,276.48 x 136.08,55.5,+15.1 (extracted),0,0,+2.3 (FF) (flow ECO stage),0 (global routing),not checked,trial_9bf7ce8_first.rst
trial_49b1e02,2026-12-23,"flow of 49b1e02 with the ECO stage of 75ee9b9, from the placement of route_de7831a, make gds",3,GDS (no sign-off run; clk skew 34 ps extracted),,,276.48 x 136.08,55.2,+16.2 (extracted),0,0,+3.2 (FF) (flow ECO stage),0 (global routing),not checked,trial_49b1e02.rst
route_75ee9b9,2026-12-23,commit 75ee9b9 cloned afresh from an empty build with one make signoff (stages at their pinned thread counts) and --record,3,GDS and full sign-off run (SIGNOFF FAIL: clocks; clock slew 61.0 ps at TT on two spare flops),106088,11377,276.48 x 136.08,55.3,+17.0 (extracted),0,0,+25.0 (SS) and +2.0 (FF) (sign-off),0 (global routing),0 (router); deck 0,route_75ee9b9.rst
route_12566a7,2026-12-23,commit 12566a7 cloned afresh from an empty build with one make signoff (stages at their pinned thread counts) and --record,3,GDS and full sign-off run (SIGNOFF PASS; 60.17 mW),106088,11377,276.48 x 136.08,55.2,+17.7 (extracted),0,0,+22.1 (SS) and +3.9 (FF) (sign-off),0 (global routing),0 (router); deck 0,route_12566a7.rst
route_86a85dc,2026-12-24,commit 86a85dc cloned afresh from an empty build with one make signoff (stages at their pinned thread counts) and --record,3,GDS and full sign-off run (SIGNOFF FAIL: crossings and faults; own clk skew 54 ps; views not written),106073,11362,276.48 x 136.08,55.3,+16.7 (extracted),0,0,+24.6 (SS) and +1.3 (FF) (sign-off),0 (global routing),0 (router); deck 0,route_86a85dc.rst
route_dadf06b,2026-12-24,"commit dadf06b in the build of route_86a85dc (same stage keys to routing), ECO to GDS rebuilt, make signoff with --record",3,GDS and full sign-off run (SIGNOFF FAIL: faults on the drill's description only; clk skew 32 ps),106073,11362,276.48 x 136.08,55.3,+17.5 (extracted),0,0,+23.7 (SS) and +1.3 (FF) (sign-off),0 (global routing),0 (router); deck 0,route_dadf06b.rst
route_1889a37,2026-12-24,"commit 1889a37 (release 1.4) cloned afresh from an empty build with one make signoff (stages at their pinned thread counts) and --record",3,GDS and full sign-off run (SIGNOFF PASS; netlist and DEF identical to route_dadf06b),106073,11362,276.48 x 136.08,55.3,+17.5 (extracted),0,0,+23.7 (SS) and +1.3 (FF) (sign-off),0 (global routing),0 (router); deck 0,route_1889a37.rst
route_80150ee,2026-12-25,"commit 80150ee (release 1.6) cloned afresh from an empty build with one make signoff (stages at their pinned thread counts) and --record",3,GDS and full sign-off run (SIGNOFF PASS; faults 11 of 11; record lines unchanged),106073,11362,276.48 x 136.08,55.3,+17.5 (extracted),0,0,+23.7 (SS) and +1.3 (FF) (sign-off),0 (global routing),0 (router); deck 0,route_80150ee.rst
