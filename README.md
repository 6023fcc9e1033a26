# Fedaia-DPD

Fedaia-DPD is the adaptive digital predistortion block of a 5G handset transmit chain. It applies a
generalized memory polynomial (orders one to five, three taps, one lagging cross-term, 24 complex
coefficients) to a 983.04 Msps I/Q stream through magnitude-indexed gain tables, and fits the
coefficients by indirect learning while the chain transmits: capture, alignment, least squares on
three MAC lanes, Cholesky solve and a blended update per PA gain state. It is one flat block,
`fedaia_dpd`, on ASAP7 at 1.0625 GHz with ten SRAM macros, built with OpenROAD-flow-scripts and our
own Tcl hooks.

![Routed layout](runs/route_f60705e.png)

The picture is the routed database of run `route_f60705e` (RTL of commit 2d478cd, flow of
ef585a6, record in `runs/route_f60705e.rst`): table bank columns and the coefficient RAM in the
north-west, the capture and normal-equation RAMs on the south edge, named registers coloured by
unit.

## Status

**Not signed off.** The frozen RTL, with the solver fix of 2d478cd, was built from an empty
build folder to GDS and through `signoff run` with every check in both modes and at every
corner (run `route_f60705e`). The first sign-off run on that build failed DRC and LVS because
the ECO stage wrote a database whose wires extraction had rewritten; with the ECO fixed
(commit ef585a6) the same routed database was finished again and went through a second `signoff run`, and that
run is the one the table quotes. The verdict was SIGNOFF OPEN: 28 checks passed, including
`rtl`, `drc`, `lvs`, `routing` and `clocks`, and the one open check is `slack`, where hold at FF
misses by 3.1 ps at one endpoint (a scan port into a late clock leaf), listed in
`signoff/pending`. The project's own checks then passed except the clk skew, which is 43 ps
against 40 ps.

RTL freeze is declared at commit c60f219. From there on, an RTL change needs a reason from a
report, a review finding or a failing test, given in its commit message. Two such changes
followed: the four-lane interlocks (24666aa, the four-lane bench hung in the solve) and the
diagonal wait at every lane count (2d478cd, pivots compared with the wrong floor).

Bench figures come from the sign-off run of `route_f60705e` (workload run, three lanes) and
from `make bench-lanes4`; layout figures name their run (`runs/runs.csv`).

| target (requirements) | goal | measured | from | state |
|---|---|---|---|---|
| core clock, setup | 941 ps at SS, 5% OCV, extracted | +11.2 ps | route_f60705e | met |
| core clock, hold | not negative at FF, extracted | -3.1 ps at 1 of 23,382 endpoints (`scan_in[3]` into a late leaf) | route_f60705e | open |
| feedback and APB clocks | 2,034 ps and 10 ns | no failing endpoint | route_f60705e | met |
| actuator latency | constant, at most 12 cycles | 12 (min and max over every run; also on both netlists) | route_f60705e | met |
| throughput | 983.04 Msps | 983.23 Msps at the output | route_f60705e | met |
| table build | at most 1,200 cycles | 926 cycles | route_f60705e | met |
| Gram at four lanes | 38,400 cycles | 38,400 at LANES = 4 (`make bench-lanes4`); 51,200 at the shipped three | bench | met |
| full update at four lanes | under 50,000 cycles | 49,016 at LANES = 4 (`make bench-lanes4`); 63,649 at the shipped three | bench | met |
| full scan | 16 chains of at most 800 flops | 11,231 scan flops in 16 chains; shift simulation passes through every chain | route_f60705e | met |
| outline and utilization | die area at most 39,425 um^2 (the frozen 280.80 x 140.40 um die), 2:1, 52% at floorplan | die 39,424 um^2, core 276.48 x 136.08 um, 52.6% at floorplan, 55.4% routed | route_f60705e | met |
| SLVT share | at most 28% of cells | 8.0% of cells | route_f60705e | met |
| static IR drop | 3% per rail at SS | 1.17% on VDD, 1.07% on VSS (81.5 mW, SRAMs at 2.5 mW each, estimate) | route_f60705e | met |
| clock slew | 60 ps at the clock pins | `clocks` passes | route_f60705e | met |
| clock skew | within 40 ps | clk 43 ps extracted (insertion 375 to 418 ps; 57 ps in route_effbf4f), fb_clk 13 ps, pclk 5 ps | route_f60705e | open |
| routing | no router marker | none; no open or short | route_f60705e | met |
| netlist against RTL | every register matches | `rtl` passes: 11,695 of 11,698 registers proved, 3 on 64 random runs of 20,000 cycles with no difference; 904 of 904 SRAM inputs | route_f60705e | met |
| DRC and LVS | no error beyond a stock block's | DRC 0 (87 of 435 windows), LVS passes | route_f60705e | met |
| testbench mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | route_f60705e | met |
| coverage | 90% of lines and branches | 99.4% of lines, 98.2% of branches | route_f60705e | met |
| hand-off views | views match the flat block | `make views` builds them; the abstract matches the database, the Liberty models miss flat timing by up to 94 ps (not usable yet) | route_f60705e | open |
| early sign-off (constraints, taps) | SIGNOFF PARTIAL with no failure | passes in CI on the placed database | CI | met |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 passed, `slack` open on one hold endpoint | route_f60705e | open |

The shipped build has three lanes. `make bench-lanes4`, which CI runs, builds the same testbench at
four lanes and runs all its tests; five and six lanes pass as well (see the specification). Open
items with their figures stand in `signoff/pending`. The project's own checks
(`scripts/checks.mk`: scan shift through every chain, the four-state reset run in Icarus, and
the SLVT, utilization and clock-tree targets) ran on the routed database of `route_f60705e`; all
pass but the clk skew. Still open beyond those: the west and east pin order files in the
neighbours' order, a Liberty model that agrees with flat timing, and release 1.0, which waits
for SIGNOFF PASS. Chip integration is described in `doc/integration.rst`.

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
| `make ci` | the test command: model checks, `signoff run --only lock,design,bench,mutants,coverage`, the four-lane bench, the flow through global placement with scan, `signoff run --early` on it, and the floorplan and scan check (also on two bad plans, wrong sides and a wrong outline, which must fail with their message) |
| `make model-test` | the model's self-checks |
| `make bench` | the testbench through `signoff` |
| `make bench-lanes4` | the same testbench at LANES = 4, built with Verilator; any failing test fails it |
| `make place` | synthesis, floorplan, power grid, placement with timing repair |
| `make cts`, `make grt`, `make route`, `make eco`, `make gds` | clock trees, global routing with the clk leaf balance, detailed routing with filler, the ECO on the routed block (threshold-voltage swaps on extracted parasitics, no cell or wire moves), final report and GDS |
| `make signoff` | everything to GDS, then `signoff run` with all checks, `scripts/checks.mk own-checks` and `make views`; runs for hours, outside CI |
| `make views` | the block's views for chip integration in `build/views`, from the routed database: GDS, abstract LEF (pins as placed, M1 to M7 obstructed, supply pins on M8 and M9), Verilog netlist, SDC of `func` and `shift`, and SPEF and a Liberty timing model in `func` at SS and at FF, each corner in an OpenROAD session of its own, with every value measured in derated flat timing; about 35 minutes on 3 threads |
| `make check-views` | the abstract's pins, layers and sides against the database, and each model's setup and hold at every input and clock-to-output at every output, edge by edge, against flat timing of the block at that corner (the late clock-to-output at SS, the early one at FF), within 5 ps; about 8 minutes |
| `make picture` | PNG of the newest placed or routed database |

Each flow stage is redone when the content of its inputs changes, not their dates, so a build
folder restored from a cache is reused as far as it still matches. Each stage also runs at a thread
count of its own (synthesis and floorplan 4, placement 9, clock trees 10, routing to GDS 12; see
`flow/flow.mk`), because placement, repair and the router give other results at another count.
`FLOW_THREADS` sets only the sign-off run and the project's checks.

`.ci/run` installs what the checks need and runs `make ci`; it closes with `ci: N passed, N failed`.
