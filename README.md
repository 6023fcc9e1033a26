# Fedaia-DPD

Fedaia-DPD is the adaptive digital predistortion block of a 5G handset transmit chain. It applies a
generalized memory polynomial (orders one to five, three taps, one lagging cross-term, 24 complex
coefficients) to a 983.04 Msps I/Q stream through magnitude-indexed gain tables, and fits the
coefficients by indirect learning while the chain transmits: capture, alignment, least squares on
three MAC lanes, Cholesky solve and a blended update per PA gain state. It is one flat block,
`fedaia_dpd`, on ASAP7 at 1.0625 GHz with ten SRAM macros, built with OpenROAD-flow-scripts and our
own Tcl hooks.

![Placed layout](runs/place_c60f219.png)

The picture is the placement of commit c60f219 (run `place_c60f219`, record in `runs/place_c60f219.rst`):
table bank columns and the coefficient RAM in the north-west, the capture and normal-equation
RAMs on the south edge, named registers coloured by unit.

## Status

**Not signed off.** The RTL is complete, passes its testbench against the model with every
review case in, and meets timing at SS and FF with scan after clock trees and global routing (run `grt_c60f219`).
Detailed routing has not yet finished: on this netlist, with the rail via stacks two cuts wide,
it went from 25,973 to 3,395 violations in its first two iterations before the session ended,
where the earlier attempt (run `route_9988308`) stalled near 24,000. So no GDS has been streamed
and `make signoff` has not reached a verdict.

RTL freeze is declared at commit c60f219. From there on, an RTL change needs a reason from a
report, a review finding or a failing test, given in its commit message.

Bench figures come from `signoff run --only lock,design,bench,mutants,coverage` on commit
c60f219 (workload run, three lanes); layout figures name their run (`runs/runs.csv`).

| target (requirements) | goal | measured | from | state |
|---|---|---|---|---|
| core clock at placement | 941 ps at SS, 5% OCV, worst slack no worse than -47 ps | +1.6 ps after placement repair, no failing endpoint (fast-corner hold -12.7 ps at the capture RAM inputs, before the tree) | place_c60f219 | met |
| core clock after routing | 941 ps at SS and FF, extracted | +1.1 ps setup at SS and +8.8 ps hold at FF at global routing, no failing endpoint; not yet detail-routed or extracted | grt_c60f219 | open |
| feedback and APB clocks | 2,034 ps and 10 ns | no failing endpoint | place_c60f219 | met at placement |
| actuator latency | constant, at most 12 cycles | 12 (min and max over every run) | bench | met in simulation |
| throughput | 983.04 Msps | 983.23 Msps at the output | bench | met in simulation |
| table build | at most 1,200 cycles | 926 cycles | bench | met in simulation |
| Gram at four lanes | 38,400 cycles | 51,200 at three lanes, 38,400 normalized | bench | met |
| full update at four lanes | under 50,000 cycles | 63,598 at three lanes, 49,359 normalized | bench | met |
| full scan | 16 chains of at most 800 flops | 11,236 scan flops; the 14 clk chains hold 758 or 759, fb_clk 526, pclk 90 | place_c60f219 | met |
| outline and utilization | 2:1, 52% at floorplan | core 276.48 x 136.08 um, 52.2% at floorplan | place_c60f219 | met |
| SLVT share | at most 28% of cells | 9.3% of cells after placement | place_c60f219 | met |
| testbench mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | bench | met |
| coverage | 90% of lines and branches | 99.4% of lines, 98.2% of branches | bench | met |
| clock skew and insertion | skew within 40 ps | clk 66 ps (insertion 247 to 313 ps), fb_clk 3 ps, pclk 0 ps | grt_c60f219 | open |
| static IR drop | 3% per rail at SS | not run | | open |
| early sign-off (constraints, taps) | SIGNOFF PARTIAL with no failure | passes in CI on the placed database | CI | met |
| DRC, LVS, sign-off | SIGNOFF PASS | not reached: no detailed routing on this netlist | grt_c60f219 | open |

Only `LANES` = 3 is verified: a four-lane build of the testbench timed out in the solve, so other
lane counts are not supported yet (see the specification). Open items with their figures stand in
`signoff/pending`. The project's own checks
(`scripts/checks.mk`: scan shift through every chain, the four-state reset run in Icarus, and
the SLVT, utilization and clock-tree targets) pass on the placed database of `place_c60f219`;
after the tree the clk skew misses its target.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `fedaia_dpd` |
| `tb/` | self-checking testbench (twelve runs) and behavioural models of the three SRAM shapes |
| `model/` | bit-exact Python model, its self-checks and the generator of `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes and the flow |
| `flow/` | ORFS configuration by stage, kit set-up, synthesis wrapper, floorplan, pins, power grid, scan, clock tree and routing hooks |
| `scripts/` | CI driver, floorplan and scan check, the project's own sign-off checks, layout picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | table of runs, records and pictures |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus
Verilog and Python 3 with NumPy. `make kit` makes a run-time copy of the ASAP7 platform under
`build/kit` with every view of the withdrawn `fakeram_256x64` removed.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with scan, `signoff run --early` on it, and the floorplan and scan check (also on a bad plan, which must fail) |
| `make model-test` | the model's self-checks |
| `make bench` | the testbench through `signoff` |
| `make place` | synthesis, floorplan, power grid, placement with timing repair |
| `make cts`, `make grt`, `make route`, `make gds` | clock trees, global routing, detailed routing with filler, final report and GDS |
| `make signoff` | everything to GDS, then `signoff run` with all checks and `scripts/checks.mk own-checks`; runs for hours, outside CI |
| `make picture` | PNG of the newest placed or routed database |

Each flow stage is redone when the content of its inputs changes, not their dates, so a build
folder restored from a cache is reused as far as it still matches.

`.ci/run` installs what the checks need and runs `make ci`; it closes with `ci: N passed, N failed`.
