# Fedaia-DPD

Fedaia-DPD is the adaptive digital predistortion block of a 5G handset transmit chain. It applies a
generalized memory polynomial (orders one to five, three taps, one lagging cross-term, 24 complex
coefficients) to a 983.04 Msps I/Q stream through magnitude-indexed gain tables, and fits the
coefficients by indirect learning while the chain transmits: capture, alignment, least squares on
three MAC lanes, Cholesky solve and a blended update per PA gain state. It is one flat block,
`fedaia_dpd`, on ASAP7 at 1.0625 GHz with ten SRAM macros, built with OpenROAD-flow-scripts and our
own Tcl hooks.

![Placed layout](runs/place_a93b8af.png)

The picture is the placement of commit a93b8af (run `place_a93b8af`, record in
`runs/place_a93b8af.rst`): table bank columns and the coefficient RAM in the north-west, the
capture and normal-equation RAMs on the south edge, named registers coloured by unit.

## Status

**Not signed off.** The design is at its trial netlist: the RTL is complete, passes its testbench and
is placed with scan, but the placed timing misses the clock, the flop count exceeds the scan plan,
and nothing has been routed. The power grid has straps on M9 only (pdngen stops on M8 straps over
the rails, PDN-0179).

All figures come from commit a93b8af: the bench figures from `signoff run --only
lock,design,bench,mutants` (workload run, three lanes), the layout figures from run
`place_a93b8af` (`runs/runs.csv`).

| target (requirements) | goal | measured | from | state |
|---|---|---|---|---|
| core clock | 941 ps at SS, 5% OCV | worst setup slack -194.1 ps after placement repair (-39.5 ns total, 620 endpoints) | place_a93b8af | open |
| feedback and APB clocks | 2,034 ps and 10 ns | no failing endpoint after placement | place_a93b8af | met at placement |
| actuator latency | constant, at most 12 cycles | 12 (min and max over every run) | bench | met in simulation |
| throughput | 983.04 Msps | 983.23 Msps at the output | bench | met in simulation |
| table build | at most 1,200 cycles | 926 cycles | bench | met in simulation |
| Gram at four lanes | 38,400 cycles | 51,500 at three lanes, 38,625 normalized (three history samples per sweep) | bench | open |
| full update at four lanes | under 50,000 cycles | 64,649 at three lanes, 50,362 normalized (solver slower than its schedule) | bench | open |
| full scan | 16 chains of at most 800 flops | 13,238 scan flops; the clk chains hold 902 or 903 | place_a93b8af | open |
| outline and utilization | 2:1, 52% at floorplan | 285.12 x 142.56 um die, 52.6% | place_a93b8af | met |
| SLVT share | at most 28% of cells | 0% (LVT and RVT only are read) | place_a93b8af | met |
| testbench mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | bench | met |
| static IR drop | 3% per rail at SS | not run | | open |
| early sign-off (constraints, taps) | SIGNOFF PARTIAL with no failure | lock, placement, sdc, constrained, exceptions pass | place_a93b8af | met |
| DRC, LVS, sign-off | SIGNOFF PASS | only lock, design, bench, mutants and the early checks have run | | open |

Open items with their figures stand in `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `fedaia_dpd` |
| `tb/` | self-checking testbench (twelve runs) and behavioural models of the three SRAM shapes |
| `model/` | bit-exact Python model, its self-checks and the generator of `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes and the flow |
| `flow/` | ORFS configuration, kit set-up, floorplan, pins, power grid and scan hooks |
| `scripts/` | CI driver, floorplan and scan check, layout picture |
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
| `make ci` | the test command: model checks, `signoff run --only lock,design,bench`, the flow through global placement with scan, `signoff run --early` on it, and the floorplan and scan check (also on a bad plan, which must fail) |
| `make model-test` | the model's self-checks |
| `make bench` | the testbench through `signoff` |
| `make place` | synthesis, floorplan, power grid, placement with timing repair |
| `make picture` | PNG of the placed design |

`.ci/run` installs what the checks need and runs `make ci`; it closes with `ci: N passed, N failed`.
