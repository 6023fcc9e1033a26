# Fedaia-DPD

Fedaia-DPD is the adaptive digital predistortion block of a 5G handset transmit chain. It applies a
generalized memory polynomial (orders one to five, three taps, one lagging cross-term, 24 complex
coefficients) to a 983.04 Msps I/Q stream through magnitude-indexed gain tables, and fits the
coefficients by indirect learning while the chain transmits: capture, alignment, least squares on
three MAC lanes, Cholesky solve and a blended update per PA gain state. It is one flat block,
`fedaia_dpd`, on ASAP7 at 1.0625 GHz with ten SRAM macros, built with OpenROAD-flow-scripts and our
own Tcl hooks.

![Routed layout](runs/route_f843e90.png)

The picture is the routed database of run `route_f843e90` (RTL of commit 2d478cd, flow of
f843e90, record in `runs/route_f843e90.rst`): table bank columns and the coefficient RAM in the
north-west, the capture and normal-equation RAMs on the south edge, named registers coloured by
unit.

## Status

**Signed off: SIGNOFF PASS.** Commit f843e90 was cloned afresh and built from an empty build
folder with one `make signoff` (run `route_f843e90`): synthesis to GDS, the views, `signoff run`
with every check in both modes and at every corner, and the project's own checks. The verdict
was SIGNOFF PASS with 29 checks passed, recorded in `runs/signoff.csv`. The project's own checks
passed except the clk skew target of the specification, which is missed: 42 ps against 40 ps
after three attempts, with its figure and cause in `signoff/pending`. Sign-off's own skew
figure over the registers is 36 ps, and its port-skew items pass.

**Release 1.0** is commit f9275a7 (the repository has no tags; releases are named by commit): the flow and RTL of f843e90 with the sign-off record of
`route_f843e90` and the pending row of the clk skew. `signoff run signoff/fedaia_dpd.toml --release`
on that checkout and the build of `route_f843e90` gave SIGNOFF PASS with 30 checks passed (the record
compared within its bars, the faults caught). The figures of the release are those of the table below:
setup +9.6 ps, hold +1.0 ps, 81.5 mW, IR drop 1.17%, and the clk skew of 42 ps that stays open.

**Release 1.1 is not made yet.** Its job is to balance the clk tree at its cause (skew within
40 ps) and to recover the hold buffers. One clean `make signoff` of commit fa48343 (run
`route_fa48343`, record in `runs/route_fa48343.rst`) gave SIGNOFF FAIL: hold at SS missed by
8.6 ps on `scan_in[7]`, and the clk skew rose to 44 ps, both from one clock gate whose branch
extracted 23 ps later than the tree stage read it. Its hold buffers, cells and area are the
recovery that the job aims at. The fixes (the gate placed beside its branch root, gated offsets
measured without that branch, and the ECO judging port budgets as sign-off does) are in commits
a2916e3 and b98d896; their trial from the placement of `route_fa48343` is in
`runs/trial_b98d896.rst`. Release 1.1 needs a clean `make signoff` of that flow, which has not
been run.

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | f9275a7 | `route_f843e90` | SIGNOFF PASS (30 checks with `--release`); clk skew 42 ps listed in `signoff/pending` |
| 1.1 | not made | `route_fa48343` (fa48343) | SIGNOFF FAIL (slack: hold -8.6 ps at SS) |

| figure | release 1.0 (`route_f843e90`) | `route_fa48343` | trial of b98d896 (not signed off) |
|---|---|---|---|
| clk skew, extracted (`scripts/targets.tcl`) | 42 ps | 44 ps | 35 ps |
| clk insertion at SS | 378 to 420 ps | 385 to 429 ps | 381 to 416 ps |
| fb_clk and pclk skew | 14 and 5 ps | 13 and 4 ps | 13 and 4 ps |
| hold buffers, tree + global routing | 4,895 + 672 = 5,567 | 1,515 + 413 = 1,928 | 1,513 + 418 = 1,931 |
| placed cells | 110,373 | 106,856 | 106,870 |
| standard-cell area | 13,968.5 um^2 | 13,735 um^2 | 13,738 um^2 (final report) |
| power on the workload at SS | 81.5 mW | 82.5 mW | not measured |
| setup at SS, extracted | +9.6 ps (sign-off) | +5.7 ps (sign-off) | +14.0 ps (ECO) |
| hold at SS and FF, extracted | +1.0 and +1.3 ps (sign-off) | -8.6 and +1.5 ps (sign-off) | +9.2 and +3.2 ps (ECO) |
| scan wire between flops | 24.2 mm | 31.1 mm | 31.9 mm |
| router markers, DRC, LVS | 0, pass, pass | 0, pass, pass | 0, not run, not run |

RTL freeze is declared at commit c60f219. From there on, an RTL change needs a reason from a
report, a review finding or a failing test, given in its commit message. Two such changes
followed: the four-lane interlocks (24666aa, the four-lane bench hung in the solve) and the
diagonal wait at every lane count (2d478cd, pivots compared with the wrong floor).

Bench figures come from the sign-off run of `route_f843e90` (workload run, three lanes) and
from `make bench-lanes4`; layout figures name their run (`runs/runs.csv`). Timing through the
SRAMs and the SRAMs' power rest on their typical-only views and are estimates.

| target (requirements) | goal | measured | from | state |
|---|---|---|---|---|
| core clock, setup | 941 ps at SS, 5% OCV, extracted | +9.6 ps | route_f843e90 | met |
| core clock, hold | not negative at FF, extracted | +1.3 ps at FF, +1.0 ps at SS; `scan_in[3]` from -3.1 to +12.5 ps at FF with the port hold margin | route_f843e90 | met |
| feedback and APB clocks | 2,034 ps and 10 ns | no failing endpoint | route_f843e90 | met |
| actuator latency | constant, at most 12 cycles | 12 (min and max over every run; also on both netlists) | route_f843e90 | met |
| throughput | 983.04 Msps | 983.23 Msps at the output | route_f843e90 | met |
| table build | at most 1,200 cycles | 926 cycles | route_f843e90 | met |
| Gram at four lanes | 38,400 cycles | 38,400 at LANES = 4 (`make bench-lanes4`); 51,200 at the shipped three, which sign-off's goal scales to 38,400 | bench, route_f843e90 | met |
| full update at four lanes | under 50,000 cycles | 49,016 at LANES = 4 (`make bench-lanes4`); 63,649 at the shipped three, which sign-off's goal scales to 49,410 at four | bench, route_f843e90 | met |
| full scan | 16 chains of at most 800 flops | 11,231 scan flops in 16 chains; shift simulation passes through every chain | route_f843e90 | met |
| outline and utilization | die area at most 39,425 um^2 (the frozen 280.80 x 140.40 um die), 2:1, 52% at floorplan | die 39,424 um^2, core 276.48 x 136.08 um, 52.6% at floorplan, 55.4% routed | route_f843e90 | met |
| SLVT share | at most 28% of cells | 8.0% of cells | route_f843e90 | met |
| static IR drop | 3% per rail at SS | 1.17% on VDD, 1.07% on VSS (81.5 mW, SRAMs at 2.5 mW each, estimate) | route_f843e90 | met |
| clock slew | 60 ps at the clock pins | 40.0 ps, `clocks` passes | route_f843e90 | met |
| clock skew | within 40 ps | clk 42 ps extracted by the own check (insertion 378 to 420 ps at SS; 57 ps in route_effbf4f, 43 ps in route_f60705e; sign-off's figure 36 ps), fb_clk 14 ps, pclk 5 ps | route_f843e90 | open |
| routing | no router marker | none; no open or short | route_f843e90 | met |
| netlist against RTL | every register matches | `rtl` passes: 11,695 of 11,698 registers proved, 3 on 64 random runs of 20,000 cycles with no difference; 904 of 904 SRAM inputs | route_f843e90 | met |
| DRC and LVS | no error beyond a stock block's | DRC 0, LVS passes | route_f843e90 | met |
| testbench mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | route_f843e90 | met |
| coverage | 90% of lines and branches | 99.4% of lines, 98.2% of branches | route_f843e90 | met |
| hand-off views | views match the flat block | `make views` builds them and `make check-views` passes: the abstract matches the database and the pin order files, the Liberty models agree with derated flat timing within 0.3 ps at SS and 0.1 ps at FF (tolerance 5 ps) | route_f843e90 | met |
| early sign-off (constraints, taps) | SIGNOFF PARTIAL with no failure | passes in CI on the placed database | CI | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | route_f843e90 | met |

The shipped build has three lanes. `make bench-lanes4`, which CI runs, builds the same testbench at
four lanes and runs all its tests; five and six lanes pass as well (see the specification). The
project's own checks (`scripts/checks.mk`: scan shift through every chain, the four-state reset
run in Icarus, and the SLVT, utilization and clock-tree targets) ran on the routed database of
`route_f843e90`; all pass but the clk skew. The west and east pins follow the order files
`flow/pins_west.txt` and `flow/pins_east.txt`, written in the neighbours' bus order. Chip
integration is described in `doc/integration.rst`.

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
| `make ci` | the test command: model checks, `signoff run --only lock,design,bench,mutants,coverage`, the four-lane bench, the flow through global placement with scan, `signoff run --early` on it, and the floorplan and scan check (also on three bad plans, wrong sides, a wrong outline and two swapped west pins, which must fail with their message) |
| `make model-test` | the model's self-checks |
| `make bench` | the testbench through `signoff` |
| `make bench-lanes4` | the same testbench at LANES = 4, built with Verilator; any failing test fails it |
| `make place` | synthesis, floorplan, power grid, placement with timing repair |
| `make cts`, `make grt`, `make route`, `make eco`, `make gds` | clock trees, global routing with the clk leaf balance, detailed routing with filler, the ECO on the routed block (threshold-voltage swaps on extracted parasitics, no cell or wire moves), final report and GDS |
| `make signoff` | everything to GDS, then `make views` followed by `signoff run` with all checks, with `scripts/checks.mk own-checks` beside them; runs for hours, outside CI |
| `make views` | the block's views for chip integration in `build/views`, from the routed database: GDS, abstract LEF (pins as placed, M1 to M7 obstructed, supply pins on M8 and M9), Verilog netlist, SDC of `func` and `shift`, and SPEF and a Liberty timing model in `func` at SS and at FF, each corner in an OpenROAD session of its own, with every value measured in derated flat timing; the two corners run side by side, about 12 minutes on 2 x 2 threads |
| `make check-views` | the abstract's pins, layers and sides against the database, and each model's setup and hold at every input and clock-to-output at every output, edge by edge, against flat timing of the block at that corner (the late clock-to-output at SS, the early one at FF), within 5 ps; about 10 minutes |
| `make picture` | PNG of the newest placed or routed database |

Each flow stage is redone when the content of its inputs changes, not their dates, so a build
folder restored from a cache is reused as far as it still matches. Each stage also runs at a thread
count of its own (synthesis and floorplan 4, placement 9, clock trees 10, routing to GDS 12; see
`flow/flow.mk`), because placement, repair and the router give other results at another count.
`FLOW_THREADS` sets only the sign-off run and the project's checks.

`.ci/run` installs what the checks need and runs `make ci`; it closes with `ci: N passed, N failed`.
