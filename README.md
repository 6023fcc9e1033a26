# Fedaia-DPD

Fedaia-DPD is the adaptive digital predistortion block of a 5G handset transmit chain. It applies a
generalized memory polynomial (orders one to five, three taps, one lagging cross-term, 24 complex
coefficients) to a 983.04 Msps I/Q stream through magnitude-indexed gain tables, and fits the
coefficients by indirect learning while the chain transmits: capture, alignment, least squares on
three MAC lanes, Cholesky solve and a blended update per PA gain state. It is one flat block,
`fedaia_dpd`, on ASAP7 at 1.0625 GHz with ten SRAM macros, built with OpenROAD-flow-scripts and our
own Tcl hooks.

![Routed layout](runs/route_2d93b5b.png)

The picture is the final database of run `route_2d93b5b` (RTL of commit 2d478cd, flow of
b98d896, record in `runs/route_2d93b5b.rst`): table bank columns and the coefficient RAM in the
north-west, the capture and normal-equation RAMs on the south edge, named registers coloured by
unit.

## Status

**Signed off: SIGNOFF PASS, release 1.1.** Commit 2d93b5b was cloned afresh and built from an
empty build folder with one `make signoff` and an empty home folder (run `route_2d93b5b`):
synthesis to GDS, the views, `signoff run` with every check in both modes and at every corner,
and the project's own checks. The verdict was SIGNOFF PASS with 29 checks passed, recorded in
`runs/signoff.csv`. The project's own checks all passed, the clk skew target among them (35 ps
against 40 ps), and `make check-views` passed on the views that run built. Nothing is open:
`signoff/pending` is empty.

**Release 1.2 is not made yet.** Its job is a block ready for metal-only ECOs: 73 spare clusters
of 22 cells over the whole core (190.5 um^2, 1.36% of the standard-cell area, every row point within
25 um of a whole cluster), the ID register's revision byte set by a tie-high and tie-low pair for
each bit, a metal-only ECO stage (`make metal-eco ECO=NAME`) and its drill (`make drill`, not
shipped: revision 0x32 and one logic change in the scheduler). A clean `make signoff` of commit
b1d1008 from an empty build (run `route_b1d1008`, record in `runs/route_b1d1008.rst`, picture
`runs/route_b1d1008.png`) gave **SIGNOFF FAIL** on two checks, with 27 passed and every own check
passing (clk skew 35 ps, setup +15.1 ps, hold +2.8 ps at FF, 108,923 cells, 55.5% of the core,
82.9 mW, revision 0x31, 16 chains of at most 785 flops):

- `electrical`: one clock gate's enable (`u_learning.u_solver.g_set[0].g_lane[1].u_v_gate.u_icg/ENA`)
  has 356 ps of slew at SS against 320 ps: a NOR2x1 drives it over 80 um of wire, which the slew
  repairs at the tree and at global routing judged on their estimates. Open: the flow needs a slew
  margin at global routing or a slew repair after detailed routing.
- `faults`: the planted fault `slvt_over_share` could not swap the spare cells under dont_touch.
  Fixed in b324e2f and seen failing `slvt_share` as planted on that run's database; not yet in a
  sign-off run.

`make drill` on that build stopped in the ECO stage: the retry round's obstructions over the first
round's 7 markers shorted with the drill's reset net at its own pin access (2 markers on M2), so the
drill has no record yet. The earlier trial (`runs/trial_a70c7b7.rst`, `runs/drill_trial_a70c7b7.rst`)
stands as it was. Until release 1.2 is made, release 1.1 below is the signed-off block, and the
status table gives its figures.

**Release 1.1** is commit 5aa5d5c: the flow of b98d896 and the RTL of 2d478cd, with the sign-off
record of `route_2d93b5b` (commit dec456a, which also took the skew row out of `signoff/pending`)
and the own clock-tree check made to fail on a routed database without its SPEF.
`signoff run signoff/fedaia_dpd.toml --release` on that checkout and the build of `route_2d93b5b`
gave SIGNOFF PASS with 30 checks passed (the record compared within its bars, the six planted
faults caught). The same run on dec456a had failed on `faults`: the copy for one planted
fault lacked the SPEF, and the own check had fallen back to the placement estimate (46 ps of skew)
without saying so (design review row 50). Its job was to balance the clk tree at its cause and to recover the hold
buffers of release 1.0. A first clean run of fa48343 (`route_fa48343`, record in
`runs/route_fa48343.rst`) failed on hold at SS (-8.6 ps on `scan_in[7]`) with 44 ps of skew, from
one clock gate that the tree builder left 23 um from its branch root; commits a2916e3 and b98d896
fixed that, and `route_2d93b5b` is their clean run.

**Release 1.0** is commit f9275a7 (the repository has no tags; releases are named by commit): the
flow and RTL of f843e90 with the sign-off record of `route_f843e90` and the pending row of the clk
skew. `signoff run signoff/fedaia_dpd.toml --release` on that checkout and the build of
`route_f843e90` gave SIGNOFF PASS with 30 checks passed (the record compared within its bars, the
faults caught): setup +9.6 ps, hold +1.0 ps, 81.5 mW, IR drop 1.17%, and the clk skew of 42 ps that
stayed open.

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | f9275a7 | `route_f843e90` | SIGNOFF PASS (30 checks with `--release`); clk skew 42 ps listed in `signoff/pending` |
| 1.1 | 5aa5d5c | `route_2d93b5b` (2d93b5b) | SIGNOFF PASS (30 checks with `--release`); nothing open |

Release 1.1 against release 1.0, each figure from its release run's record:

| figure | release 1.0 (`route_f843e90`) | release 1.1 (`route_2d93b5b`) |
|---|---|---|
| clk skew, extracted, late arrivals at SS (`scripts/targets.tcl`) | 42 ps (open) | 35 ps (met) |
| clk insertion at SS (`scripts/targets.tcl`) | 378 to 420 ps | 381 to 416 ps |
| fb_clk and pclk skew | 14 and 5 ps | 13 and 4 ps |
| sign-off's register skew and mean register arrival, clk at SS | 36 ps, 368.8 ps | 29.7 ps, 368.6 ps |
| hold buffers, tree + global routing | 4,895 + 672 = 5,567 | 1,513 + 418 = 1,931 (-65%) |
| placed cells | 110,373 | 106,870 (-3.2%) |
| standard-cell area | 13,968.5 um^2 | 13,737.9 um^2 (-1.7%) |
| power on the workload at SS | 81.51 mW | 82.37 mW (+1.1%) |
| static IR drop, VDD and VSS | 1.17% and 1.07% | 1.17% and 1.07% |
| setup at SS, extracted | +9.6 ps | +14.0 ps |
| hold at SS and FF, extracted | +1.0 and +1.3 ps | +20.4 and +3.2 ps |
| wire length | 508,586 um | 516,243 um |
| scan chains, scan wire between flops | 16 (max 770 flops), 24.2 mm | 16 (max 770 flops), 31.9 mm |
| router markers, DRC, LVS | 0, pass, pass | 0, pass, pass |
| sign-off verdict (`make signoff`) | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed |

Power rose by 0.86 mW: the tree now carries 292 leaf delay buffers (the 280 of `route_fa48343` drew
2.26 mW), and release 1.0 has no recorded instance breakdown to split the rise by cause. The scan
wire grew because the chains follow the clock leaves, which is what removed the scan hold buffers.

RTL freeze is declared at commit c60f219. From there on, an RTL change needs a reason from a
report, a review finding or a failing test, given in its commit message. Two such changes
followed: the four-lane interlocks (24666aa, the four-lane bench hung in the solve) and the
diagonal wait at every lane count (2d478cd, pivots compared with the wrong floor).

Bench figures come from the sign-off run of `route_2d93b5b` (workload run, three lanes) and
from `make bench-lanes4`; layout figures name their run (`runs/runs.csv`). Timing through the
SRAMs and the SRAMs' power rest on their typical-only views and are estimates.

| target (requirements) | goal | measured | from | state |
|---|---|---|---|---|
| core clock, setup | 941 ps at SS, 5% OCV, extracted | +14.0 ps | route_2d93b5b | met |
| core clock, hold | not negative at FF, extracted | +3.2 ps at FF, +20.4 ps at SS | route_2d93b5b | met |
| feedback and APB clocks | 2,034 ps and 10 ns | no failing endpoint | route_2d93b5b | met |
| actuator latency | constant, at most 12 cycles | 12 (min and max over every run; also on both netlists) | route_2d93b5b | met |
| throughput | 983.04 Msps | 983.23 Msps at the output | route_2d93b5b | met |
| table build | at most 1,200 cycles | 926 cycles | route_2d93b5b | met |
| Gram at four lanes | 38,400 cycles | 38,400 at LANES = 4 (`make bench-lanes4`); 51,200 at the shipped three, which sign-off's goal scales to 38,400 | bench, route_2d93b5b | met |
| full update at four lanes | under 50,000 cycles | 49,016 at LANES = 4 (`make bench-lanes4`); 63,649 at the shipped three, which sign-off's goal scales to 49,410 at four | bench, route_2d93b5b | met |
| full scan | 16 chains of at most 800 flops | 11,231 scan flops in 16 chains of 90 to 770; shift simulation passes through every chain | route_2d93b5b | met |
| outline and utilization | die area at most 39,425 um^2 (the frozen 280.80 x 140.40 um die), 2:1, 52% at floorplan | die 39,424 um^2, core 276.48 x 136.08 um, 52.6% at floorplan, 54.8% routed | route_2d93b5b | met |
| SLVT share | at most 28% of cells | 8.5% of cells | route_2d93b5b | met |
| static IR drop | 3% per rail at SS | 1.17% on VDD, 1.07% on VSS (82.4 mW, SRAMs at 2.5 mW each, estimate) | route_2d93b5b | met |
| clock slew | 60 ps at the clock pins | 38.3 ps, `clocks` passes | route_2d93b5b | met |
| clock skew | within 40 ps | clk 35 ps extracted by the own check (insertion 381 to 416 ps at SS; 42 ps in release 1.0, 44 ps in route_fa48343; sign-off's figure 29.7 ps), fb_clk 13 ps, pclk 4 ps | route_2d93b5b | met |
| routing | no router marker | none; no open or short | route_2d93b5b | met |
| netlist against RTL | every register matches | `rtl` passes: 11,695 of 11,698 registers proved, 3 on 64 random runs of 20,000 cycles with no difference; 904 of 904 SRAM inputs | route_2d93b5b | met |
| DRC and LVS | no error beyond a stock block's | DRC 0, LVS passes | route_2d93b5b | met |
| testbench mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | route_2d93b5b | met |
| coverage | 90% of lines and branches | 99.4% of lines, 98.2% of branches | route_2d93b5b | met |
| hand-off views | views match the flat block | `make views` builds them and `make check-views` passes: the abstract matches the database and the pin order files, the Liberty models agree with derated flat timing within 0.2 ps at both corners (tolerance 5 ps) | route_2d93b5b | met |
| early sign-off (constraints, taps) | SIGNOFF PARTIAL with no failure | passes in CI on the placed database | CI | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed (and with `--release`) | route_2d93b5b | met |

The shipped build has three lanes. `make bench-lanes4`, which CI runs, builds the same testbench at
four lanes and runs all its tests; five and six lanes pass as well (see the specification). The
project's own checks (`scripts/checks.mk`: scan shift through every chain, the four-state reset
run in Icarus, and the SLVT, utilization and clock-tree targets) ran on the routed database of
`route_2d93b5b`, and all pass; they passed again on the release checkout, with `signoff/pending` empty. The west and east pins follow the order files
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
