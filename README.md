# Fedaia-DPD

Fedaia-DPD is the adaptive digital predistortion block of a 5G handset transmit chain. It applies a
generalized memory polynomial (orders one to five, three taps, one lagging cross-term, 24 complex
coefficients) to a 983.04 Msps I/Q stream through magnitude-indexed gain tables, and fits the
coefficients by indirect learning while the chain transmits: capture, alignment, least squares on
three MAC lanes, Cholesky solve and a blended update per PA gain state. It is one flat block,
`fedaia_dpd`, on ASAP7 at 1.0625 GHz with ten SRAM macros, built with OpenROAD-flow-scripts and our
own Tcl hooks.

![Routed layout](runs/route_dadf06b.png)

The picture is the final database of run `route_dadf06b` (releases 1.4 to 1.6, which share the
layout; records in `runs/route_dadf06b.rst`, `runs/route_1889a37.rst` and `runs/route_80150ee.rst`), with clock-tree
buffers and clock gates as dark blue dots, leaf delay
buffers as cyan dots, each spare flop's clock pin joined to its leaf driver by a magenta line,
and the clock gates of release 1.3 framed in orange: table bank columns and the coefficient RAM
in the north-west, the capture and normal-equation RAMs on the south edge, named registers
coloured by unit, the 73 spare clusters framed in magenta and the revision tie pairs in black.

## Status

**Release 1.6 (testbench), signed off: SIGNOFF PASS.** Release 1.6 is commit 80150ee: the layout,
RTL and flow of releases 1.4 and 1.5 with one more check of the function. An update end that left
the next capture's slot open (`ended_next_open` set at line 256 of `rtl/dpd_regs.sv`) passed every
run of the locked sign-off testbench. `make bench-ages`, which CI runs, now aborts an update,
drops the next capture by a swap inside its window and takes the update after it to its refresh,
with UPDATE_CYCLES checked against the count at the ports; the fault fails it, and the sign-off
`faults` check plants it (details under the surviving mutants below). No RTL changed.

How the build was made: commit 80150ee was cloned afresh and built from an empty build folder with
one `make signoff FLOW_THREADS=13 SIGNOFF_ARGS=--record` and an empty home folder (run
`route_80150ee`, `runs/route_80150ee.rst`): SIGNOFF PASS with 28 checks passed, `faults` 11 of 11,
and every own check passing; `--record` left `runs/signoff.csv` unchanged. On the release checkout
and that build, `signoff run signoff/fedaia_dpd.toml --release` gave SIGNOFF PASS with 30 checks passed (lock 3 of 3, faults 11 of 11, record 26 of 26), and
`make check-views` passed (models within 0.7 ps of flat timing at SS and 0.2 ps at FF, both SDC
read without the sign-off installation). Local CI (`.ci/run` on a fresh clone of 80150ee, empty home
folder) gave 10 passed, 0 failed in 17 minutes. `signoff/pending` is empty.

Release 1.6 against release 1.5, each figure from its run's record:

| figure at SS | release 1.5 (`route_1889a37`) | release 1.6 (`route_80150ee`) |
|---|---|---|
| `power_mw`; macro, clock, leakage | 60.67; 34.79, 5.52, 2.46 mW | the same |
| setup at SS; hold at SS, at FF | +17.5 ps; +23.7 ps, +1.3 ps | the same |
| clk insertion and skew (`scripts/targets.tcl`, limit 40 ps) | 337 to 370 ps, 32 ps | the same |
| placed cells, standard-cell area, routed utilization, SLVT share | 108,116, 13,919.8 um^2, 55.3%, 9.2% | the same |
| testbench checks | twelve runs | the same twelve runs, and `make bench-ages` in CI |
| planted faults (`faults`) | 10 of 10 | 11 of 11 |
| coverage, mutants | 99.4% and 98.2%, 30 of 30 and 18 of 20 | the same (the sign-off bench is unchanged) |
| views (`make check-views`) | pass, within 0.7 and 0.2 ps | pass, within 0.7 and 0.2 ps |

**Release 1.5 (documents), signed off: SIGNOFF PASS.** Release 1.5 is commit 419edd7: the layout,
RTL, flow and record of release 1.4 with two places of the documents brought to what the block
does. The specification's Capture section now states the capture start after a late swap by the
edges at the ports: the state change comes in the cycle after edge a + 6 (a accepting the first
sample on the new tables, F), the wait counts the `m_axis` samples accepted at edge a - 4 or later,
the first of them is F - k with k the samples accepted at edges a - 4 to a - 1 (0 to 4), and a
CAP_DELAY of 4 or more keeps the window on the new tables at any input rate (design review row
94). A directed simulation outside the repository, comparing the first word written to
`u_cap_ref` with the `m_axis` samples, gave F - 4 + CAP_DELAY at one sample a cycle and
F - 3 + CAP_DELAY with bubbles (18 runs, three and six lanes). Its section on clocks, resets and
crossings states once that after its reset the core takes an APB request only once it has seen
the `pclk` view of `rst_n` assert and release and the request low, with the 4.7 ns and 30 ns
figures kept as the reason for that wait.

How the build was made: commit 1889a37 (release 1.4 with README and run records only) was cloned
afresh and built from an empty build folder with one `make signoff FLOW_THREADS=13
SIGNOFF_ARGS=--record` and an empty home folder (run `route_1889a37`, `runs/route_1889a37.rst`):
SIGNOFF PASS with 28 checks passed and every own check passing. Its stage keys, its final netlist
and DEF and its record lines equal those of `route_dadf06b`, so release 1.4's layout and figures
come out of committed files alone. Commit 419edd7 changes no flow input. On its checkout and that
build, `signoff run signoff/fedaia_dpd.toml --release` gave SIGNOFF PASS with 30 checks passed
(lock 3 of 3, faults 10 of 10, record 26 of 26), and `make check-views` passed (models within 0.7
ps of flat timing at SS and 0.2 ps at FF, both SDC read without the sign-off installation). The
learning-idle power, the power table and the SRAM pin report were run on this build too.
`signoff/pending` is empty.

Release 1.5 against release 1.4, each figure from its run's record:

| figure at SS | release 1.4 (`route_dadf06b`) | release 1.5 (`route_1889a37`) |
|---|---|---|
| `power_mw`; macro, clock, leakage | 60.67; 34.79, 5.52, 2.46 mW | the same |
| learning idle (from 70,115 ns on) | not run | 58.53 mW |
| SRAM configured, clock and access, leakage (`power-table`) | not run | 25.00, 8.50, 1.29 mW |
| setup at SS; hold at SS, at FF | +17.5 ps; +23.7 ps, +1.3 ps | the same |
| clk insertion and skew (`scripts/targets.tcl`, limit 40 ps) | 337 to 370 ps, 32 ps | the same |
| hold buffers at SRAM inputs; least hold at an SRAM input, SS and FF (`sram-pins`) | not run | 117; 69.0 and 5.5 ps |
| placed cells, standard-cell area, routed utilization, SLVT share | 108,116, 13,919.8 um^2, 55.3%, 9.2% | the same (same netlist and DEF) |
| views (`make check-views`) | pass, within 0.7 and 0.2 ps | pass, within 0.7 and 0.2 ps |
| built from an empty build folder | stages to routing only (`route_86a85dc`) | every stage (`route_1889a37`) |
| documents | late-swap capture start without its cycles at the ports; the APB rule after `rst_n` beside the one it replaced | the capture start by the edges at the ports (row 94); the APB rule stated once |

What is weak or open in releases 1.5 and 1.6, whose layout is that of release 1.4:

- Hold at FF is +1.3 ps (`u_sweep.hold_q[90]`), against +2.65 ps in release 1.3. The ECO stage's
  balances now keep 9 ps on the checks that a clock move shortens, and its hold swaps work to
  1 ps.
- The clk skew of 32 ps rests on 91 threshold-voltage swaps of tree buffers made on extracted
  parasitics; the tree stage's estimate left 54 ps on this placement (design review row 95).
- The drill and the metal-only ECO stage run at commit 7f01d5b (release 1.3); the drill's
  description names nets of that layout, so it was not run on this layout.
- After a late swap, a CAP_DELAY below 4 starts the window on up to four samples of the old
  tables. The specification states the count and the block is unchanged; no bench run covers it
  (row 94).
- The check of `rst_n` pulses across an APB write does not reach a write that ends without
  PSLVERR after the core reset, and the CAP_DELAY 0xFFFD case checks only that nothing starts
  before N + 300.
- Mutants 94 and 109 survive, as below.
- The UPDATE_CYCLES check of `make bench-ages` runs outside the sign-off bench, which is locked at
  its twelve runs, so sign-off's `bench`, `gatesim`, `coverage` and `mutants` do not run it. It
  ran on the RTL only, not on the netlists, and at three lanes only.


**Release 1.4 (shallower clk tree, six defects mended): signed off, SIGNOFF PASS.** Release 1.4 is commit
cb83870: the RTL, flow and record of run `route_dadf06b` (commit dadf06b, record in
`runs/route_dadf06b.rst`) with the planted fault of the metal-only ECO's input check started
from a layout-independent description (8bf1ce5). It carries the shallower clk tree of
`route_12566a7` (design review rows 76 to 87) and mends six defects found against the
documents (rows 88 to 93): the PIVOT_FLOOR width, APB accesses around short `presetn` and
`rst_n` pulses, the CAP_DELAY wait through `fb_rst_n` and near 2^16, and a hand-off SDC that
needed the sign-off installation. Each RTL mend has its check in the testbench, which failed on
the RTL of release 1.3; the SDC has its check in `make check-views`.

How the build was made: commit 86a85dc was cloned afresh and built from an empty build folder with
one `make signoff FLOW_THREADS=13 SIGNOFF_ARGS=--record` and an empty home folder (run
`route_86a85dc`, `runs/route_86a85dc.rst`). It failed `crossings` on the new synchronizer's missing
entry, the own clk skew target at 54 ps, and the views on two outputs. The fixes (3cc6709, dadf06b)
change the sign-off configuration, the ECO stage and the view script only, so the stages up to
routing of that build were kept (their content keys are unchanged) and the ECO, finish and GDS
stages were rebuilt. `make signoff FLOW_THREADS=13 SIGNOFF_ARGS=--record` in that build (run
`route_dadf06b`) passed 28 checks and failed `faults` on one planted fault whose clean description
named release 1.3's netlist, fixed in 8bf1ce5. No run of the release commit from an empty build
folder was made. On the release checkout and that build, `signoff run signoff/fedaia_dpd.toml
--release` gave SIGNOFF PASS with 30 checks passed (the record compared within its bars, the ten
planted faults caught, the goals of `power_mw` at most 61.63 mW and setup at SS of at least 15 ps
met), and `make check-views` passed: the abstract against the database, the models within 0.7 ps of
flat timing at SS and 0.2 ps at FF, and both SDC read in `sta` with the sign-off installation
hidden. `signoff/pending` is empty.

Release 1.4 against release 1.3, each figure from its run's record:

| figure at SS | release 1.3 (`route_de7831a`) | release 1.4 (`route_dadf06b`) |
|---|---|---|
| `power_mw` (goal at most 61.63 mW); macro, clock, leakage | 61.63; 34.79, 6.64, 2.41 mW | 60.67; 34.79, 5.52, 2.46 mW |
| setup at SS (goal at least +15 ps) | +6.8 ps | +17.5 ps (`current_desc[2][5]` to `gen_lane[2].u_lane.b_i_0[10]`) |
| hold at SS, at FF | +12.2 ps, +2.65 ps | +23.7 ps, +1.3 ps (`gen_lane[2].u_lane.acc_q[10]` to `u_sweep.hold_q[90]`) |
| clk insertion and skew (`scripts/targets.tcl`, limit 40 ps) | 396 to 430 ps, 33 ps | 337 to 370 ps, 32 ps |
| sign-off's mean clk arrival at SS and FF (the ports' reference) | 384.6 and 238.5 ps | 329.8 and 206.2 ps |
| leaf delay buffers; hold buffers, tree + global routing | 608; 1,573 + 422 | 129; 1,312 + 395 |
| tree swaps in the ECO stage (branch, leaf) | none, 0 | 39, 52 |
| worst slew at SS, clock slew at TT | 288.2 ps, under 60 ps | 284.9 ps, 53.8 ps |
| placed cells, standard-cell area | 108,980, 14,031.5 um^2 | 108,116, 13,919.8 um^2 |
| utilization at floorplan and routed, SLVT share | 52.6% and 55.6%, 8.1% | 52.6% and 55.3%, 9.2% |
| scan chains, spare reach, revision | 16, 24.62 um, 0x31 | 16, 24.62 um, 0x31 |
| IR drop, DRC, LVS | 0.97%, pass, pass | 0.97%, pass, pass |
| testbench checks | twelve runs | the same twelve runs with five more checks inside them |
| coverage, mutants | 99.4% and 98.2%, 30 of 30 and 18 of 20 | 99.4% and 98.2%, 30 of 30 and 18 of 20 |

**Release 1.3 (power recovery), signed off: SIGNOFF PASS.** Release 1.3 is commit 7f01d5b: the
flow and RTL of de7831a with the sign-off record of run `route_de7831a`. Commit de7831a was cloned
afresh and built from an empty build folder with one `make signoff FLOW_THREADS=13
SIGNOFF_ARGS=--record` and an empty home folder (record in `runs/route_de7831a.rst`, picture
`runs/route_de7831a.png` with the new clock gates framed in orange): SIGNOFF PASS with 29 checks
passed, the `power_mw` goal of at most 74.6 mW among them, and every own check passing. On the
release checkout and that build, `make check-views` passed (models within 0.3 ps of flat timing)
and `signoff run signoff/fedaia_dpd.toml --release` gave SIGNOFF PASS with 30 checks passed.
`signoff/pending` is empty. The ten SRAMs are clocked through gates enabled by their `ce_in`, and
the table builder's coefficient and G hold banks through two more; the saving at the SRAMs rests on
their Liberty, which charges every clock edge and nothing on `ce_in`. `make drill` on that build
signed off (run `drill_de7831a`, figures below).

Release 1.3 against release 1.2, each figure from its release run's record:

| figure at SS on the workload | release 1.2 (`route_0e5eb48`) | `route_de7831a` |
|---|---|---|
| `power_mw` | 82.89 mW | 61.63 mW (-25.6%; target at most 74.6 mW) |
| `macro_power_mw`, `clock_power_mw`, `leakage_power_mw` | 54.91, 6.79, 2.29 mW | 34.79, 6.64, 2.41 mW |
| learning idle (from 70,115 ns on), a table build at each swap | 78.06 mW over 14,021.9 ns | 59.30 mW over 14,021.9 ns |
| SRAM clock and access (`make -f scripts/checks.mk power-table`) | 28.63 mW | 8.50 mW |
| register clock pins (estimate) | 9.00 mW | 7.90 mW |
| clock gates added, flops behind them | none | 10 SRAM gates, 2 bank gates over 960 flops |
| clk insertion and skew (`scripts/targets.tcl`) | 401 to 436 ps, 35 ps | 396 to 430 ps, 33 ps |
| gated-leaf offsets, committed and measured | 6.7 and 7.8 ps (from an older run) | 5.3 and 9.5 ps committed (trial), 5.1 and 8.5 ps measured |
| leaf delay buffers, hold buffers | 593; 1,366 + 439 | 608; 1,573 + 422 |
| setup at SS, hold at FF | +15.1 ps, +2.8 ps | +6.8 ps, +2.65 ps |
| worst slew at SS | 318.3 ps | 288.2 ps |
| SLVT share, utilization at floorplan and routed, standard-cell area | 6.6%, 52.6% and 55.5%, 13,984.4 um^2 | 8.1%, 52.6% and 55.6%, 14,031.5 um^2 |
| placed cells | 108,923 | 108,980 |
| scan chains | 16 (max 785 flops) | 16 (max 783 flops) |
| static IR drop, VDD and VSS | 1.17% and 1.07% | 0.97% and 0.92% |
| DRC, LVS (sign-off) | pass, pass | pass, pass |

The power split of release 1.2 before any change is `runs/power_0e5eb48.rst`, the clock tree's
`runs/tree_0e5eb48.rst`, and the trials `runs/trial_a3e8a12.rst`, `runs/trial_d6f2cb9.rst` and
`runs/trial_d6f2cb9_centroid.rst`.

**Release 1.2, signed off before release 1.3.** Commit 0e5eb48 was cloned afresh and built from an
empty build folder with one `make signoff` and an empty home folder (run `route_0e5eb48`):
synthesis to GDS, the views, `signoff run` with every check in both modes and at every corner,
and the project's own checks. The verdict was SIGNOFF PASS with 29 checks passed, recorded in
`runs/signoff.csv`; the project's own checks all passed, the clk skew target among them (35 ps
against 40 ps), and `make check-views` passed on the views that run built. `signoff run --release`
on the release checkout passed with 30 checks. Nothing is open: `signoff/pending` is empty.

**Release 1.2** is commit 61e5d20: the flow and RTL of 0e5eb48 with the sign-off record of
`route_0e5eb48` and the ECO stage's DRC retry of d0fd2d0 (its DRC rounds, which `make signoff` does not
run; the release run's planted ECO fault runs the stage's unchanged description check).
Its job was a block ready for metal-only ECOs: 73 spare clusters of 22 cells over the whole core
(1,606 cells, 190.5 um^2, 1.36% of the standard-cell area; every row point within 24.62 um of a
whole cluster, aim 25 um), the ID register's revision byte set by a tie-high and tie-low pair for
each bit (0x31), a metal-only ECO stage (`make metal-eco ECO=NAME`) and its drill (`make drill`,
not shipped: revision 0x32 and one logic change in the scheduler). Commit 0e5eb48 was cloned
afresh and built from an empty build folder with one `make signoff FLOW_THREADS=13
SIGNOFF_ARGS=--record` and an empty home folder (run `route_0e5eb48`, record in
`runs/route_0e5eb48.rst`, picture `runs/route_0e5eb48.png` with the spare clusters and revision
pairs marked): SIGNOFF PASS with 29 checks passed, and every own check passing. On the release
checkout and that build, `make check-views` passed and
`signoff run signoff/fedaia_dpd.toml --release` gave SIGNOFF PASS with 30 checks passed (the record
compared within its bars, the nine planted faults caught). `make drill` on that build gave SIGNOFF
PASS with 29 checks passed and its record (figures below). `signoff/pending` is empty.

Two earlier attempts did not sign off. `route_b1d1008` (`runs/route_b1d1008.rst`) failed
`electrical` on one clock gate's enable (356 ps of slew at SS against 320 ps, left by the
estimate-based slew repairs) and `faults` on a planted fault that tried to swap the dont_touch
spares; 0e5eb48 adds a slew pass on extracted parasitics to the flow's ECO stage (one
threshold-voltage swap cleared that pin) and b324e2f fixed the fault. On that build `make drill`
stopped in the ECO stage's retry, whose obstructions shorted with a touched net at its own pin
access; d0fd2d0 releases the neighbour there instead. The trial of a70c7b7
(`runs/trial_a70c7b7.rst`, `runs/drill_trial_a70c7b7.rst`) sized the spare plan.

Release 1.2 against release 1.1, each figure from its release run's record:

| figure | release 1.1 (`route_2d93b5b`) | release 1.2 (`route_0e5eb48`) |
|---|---|---|
| spare cells, their area and share of the standard-cell area | none | 1,606 in 73 clusters, 190.5 um^2, 1.36% |
| revision cells | none (a synthesis constant) | 8 tie pairs, read 0x31 |
| placed cells | 106,870 | 108,923 (+1.9%) |
| standard-cell area | 13,737.9 um^2 | 13,984.4 um^2 (+1.8%) |
| utilization at floorplan and routed | 52.6% and 54.8% | 52.6% and 55.5% |
| power on the workload at SS | 82.37 mW | 82.89 mW (+0.6%) |
| leakage and clock power at SS | 2.40 and 6.34 mW | 2.29 and 6.79 mW |
| setup at SS, extracted | +14.0 ps | +15.1 ps |
| hold at SS and FF, extracted | +20.4 and +3.2 ps | +6.8 and +2.8 ps |
| clk skew, extracted, late arrivals at SS (`scripts/targets.tcl`) | 35 ps (met) | 35 ps (met) |
| clk insertion at SS (`scripts/targets.tcl`) | 381 to 416 ps | 401 to 436 ps |
| fb_clk and pclk skew | 13 and 4 ps | 9 and 4 ps |
| sign-off's register skew and mean register arrival, clk at SS | 29.7 ps, 368.6 ps | 35.9 ps, 393.2 ps |
| hold buffers, tree + global routing | 1,513 + 418 = 1,931 | 1,366 + 439 = 1,805 |
| scan chains | 16 (max 770 flops) | 16 (max 785 flops, 146 spare flops among them) |
| SLVT share | 8.5% of cells | 6.6% of cells |
| wire length | 516,243 um | 520,144 um |
| static IR drop, VDD and VSS | 1.17% and 1.07% | 1.17% and 1.07% |
| router markers, DRC, LVS | 0, pass, pass | 0, pass, pass |
| sign-off verdict (`make signoff`) | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed |

The hold at SS fell to +6.8 ps on a port path (`scan_in[8]` into a scan flop), which sign-off
times from the mean clock arrival. The clk tree arrives about 20 ps later than in 1.1 (insertion
401 to 436 ps against 381 to 416 ps); the cause was not measured. The worst slew left at SS is 318.3 ps against 320 ps
(`_165013_/B`), within the limit by 1.7 ps (design review row 63).

The drill (`make drill DRILL_ARGS=--record` on the release build; records in
`runs/drill_0e5eb48.rst` for release 1.2 and `runs/drill_de7831a.rst` for release 1.3, the latter
from a checkout of 8d632d0, whose ECO stage routes again around a marker that the router leaves):

| drill figure | `drill_0e5eb48` |
|---|---|
| sign-off (`signoff/drill.toml`, `--record`) | SIGNOFF PASS, 29 passed; `frozen`: 0 cells added, removed, resized or moved |
| revision read on the ECO database | 0x32 (`scripts/revision_check.tcl`) |
| nets touched by the description, rerouted | 14 touched (11 with new wire, 3 need none), 5 neighbours released by the DRC rounds; every other net bit-identical, all 1,461 clock nets among them; `frozen` counts 14 nets rerouted |
| wire changed | touched nets 80.2 um before, 159.2 um after (+79.0 um); total 520,144 to 520,223 um |
| changed paths (`scripts/eco_paths.tcl`) | setup +49.4 ps at SS (through the reset net), hold +41.4 ps at SS and +14.5 ps at FF (the spare flop's QN into the next scan flop) |
| block timing | setup +15.1 ps at SS, hold +6.8 ps at SS and +2.8 ps at FF, as released |
| clk skew (`scripts/targets.tcl`) | 35 ps, insertion 401 to 436 ps, as released |
| DRC of the merged database, rounds | 7, 1 and 0 new markers on touched nets (5 neighbours released, 3 obstructions) |
| router markers, DRC, LVS | 0, pass, pass |
| run time | ECO stage 11 min (664 s), whole `make drill` 53 min beside the release run |

| drill figure | `drill_de7831a` (release 1.3) |
|---|---|
| sign-off (`signoff/drill.toml`, `--record`) | SIGNOFF PASS, 29 passed; `frozen`: no change of cells, pins, outline or clock tree |
| revision read on the ECO database | 0x32 |
| nets touched and rerouted | 14 touched, 4 neighbours released by the DRC rounds; 108,417 other nets bit-identical, the 1,518 clock nets among them |
| changed paths (`scripts/eco_paths.tcl`) | setup +185.9 ps at SS, hold +40.5 ps at SS and +14.6 ps at FF |
| block timing and clk skew | setup +6.8 ps at SS, hold +2.65 ps at FF, 33 ps, as released |
| DRC of the merged database, rounds | 4, 5 and 0 new markers on touched nets (4 neighbours released, 5 obstructions) |
| run time | ECO stage 15 min (904 s), whole `make drill` 53 min beside the release run |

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
| 1.2 | 61e5d20 | `route_0e5eb48` (0e5eb48) | SIGNOFF PASS (30 checks with `--release`); nothing open; drill `drill_0e5eb48` SIGNOFF PASS |
| 1.3 | 7f01d5b | `route_de7831a` (de7831a) | SIGNOFF PASS (30 checks with `--release`); nothing open; drill `drill_de7831a` SIGNOFF PASS |
| 1.4 | cb83870 | `route_dadf06b` (dadf06b, in the build of `route_86a85dc`) | SIGNOFF PASS (30 checks with `--release`); nothing open; drill not run (runs at 7f01d5b) |
| 1.5 | 419edd7 | `route_1889a37` (1889a37, from an empty build) | SIGNOFF PASS (30 checks with `--release`); nothing open; drill not run (runs at 7f01d5b) |
| 1.6 | 80150ee | `route_80150ee` (80150ee, from an empty build) | SIGNOFF PASS (30 checks with `--release`); nothing open; drill not run (runs at 7f01d5b) |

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
report, a review finding or a failing test, given in its commit message. These followed:

| commit | release | RTL change | reason |
|---|---|---|---|
| 24666aa | 1.0 | solver and alignment interlocks above three lanes | the four-lane bench hung in the solve |
| 2d478cd | 1.1 | the solver's diagonal load waits for its pivot at every lane count | three-lane pivots were compared with the wrong floor (bench trace against the model) |
| 8aa32a5 | 1.2 | the ID register's revision byte from a kept tie pair for each bit (`dpd_revision`) | a synthesis constant could not be changed by a metal-only ECO |
| a0e5d84 | 1.3 | each SRAM wrapper clocks its macro through a clock gate enabled by `ce_in`, open in reset and by `scan_en` | power table of run `power_0e5eb48`: 28.6 mW of SRAM clock and access |
| 66dd20b | 1.3 | clock gates on the table builder's coefficient and G hold banks (960 flops), enabled by existing registers | power table of run `power_0e5eb48`: 1.05 mW at those banks' clock pins |
| 501581f | 1.4 | APB slave: `pready`, `pslverr` and `irq` held low by the synchronized `presetn`, a request withdrawn once its access leaves the bus, and the core side taking no request after `rst_n` until it has seen the reset in `pclk` assert and release | defects against the interface description (design review rows 89 and 91); failing checks in runs `reset_side` and `reset_core` |
| 6d022c4 | 1.4 | PIVOT_FLOOR five bits in the register file and the solver; the CAP_DELAY wait counts every output sample, also through `fb_rst_n`, and has 17 bits; a window whose first sample comes while the FIFO is in reset is dropped | defects against the interface description and the specification (rows 88, 90 and 92); failing checks in runs `guard_tone`, `reset_side` and `abort` |
| 4130ad1 | 1.4 | the top's `pivot_floor` net five bits | the width of 6d022c4 |

Two testbench mutants have survived since release 1.0, out of 20 in the control draw (design
review rows 85 and 86). Neither has a test that kills it:

- **Mutant 94** holds bit 5 of `align_base` in the sweep control (`rtl/dpd_sweep_ctrl.sv`, line
  145) at 0. At the shipped three lanes that bit is set only when `align_base` reaches 33 in the
  last of the eleven alignment sweeps, and it is read once more at that sweep's end to set up a
  sweep that never runs. The mutant changes only the feedback capture RAM's address (1 for 9)
  for about 66 cycles while the sequencer waits for the lag, with the RAM's `ce_in` low and its
  clock gated off. Every learning update of the testbench passes through that wait, but no port
  depends on the address of an idle RAM, and a port-level test may not probe the RAM's pins.
- **Mutant 109** takes the `!wr_rst_n` term out of the clock-gate enable of word 3 of the feedback
  FIFO (`rtl/dpd_fb_fifo.sv`, line 91), so during a write-side reset word 3 keeps its old content
  while the other words take `fb_tdata`. After a reset both pointers restart at 0 and only pushed
  words are popped, so word 3 is read only after the fourth push has overwritten it; until then
  its content reaches only the capture RAM's write-data pins with `we_in` low. The testbench
  resets both sides in mid-traffic (`reset_side`, `reset_core`), but under the specified clocks
  no port can show the difference. The one route to the ports found needs `test_mode` high and a
  reset shorter than one `clk` period, which the specification does not define.

Both findings come from reading the RTL and the testbench and from side-by-side simulations of
the original and mutated modules outside the repository; neither mutant is proven equivalent.

One more fault passed every run of the sign-off testbench: an update end that leaves the next
capture's slot open (`ended_next_open` set instead of cleared in `rtl/dpd_regs.sv`, line 256). A
drop after such an update end closes that empty slot instead of the dropped capture, so
UPDATE_CYCLES of the next update counts from the dropped capture's start. The sign-off testbench is
locked at its twelve runs, so `make bench-ages` builds a copy of its top that calls the check of
`tb/tb_check_update_ages.svh` in place of the selected test: update A0 is aborted by a swap to the
same state, capture A1 of that swap is dropped by the next swap 256 samples into its reference
window, and update C of that swap runs to its refresh, whose UPDATE_CYCLES must lie within 20 cycles
of the count at the ports from C's first reference sample. On the RTL the run (at 80150ee,
`runs/route_80150ee.rst`) reads 63,649 against 63,655 counted; with the fault it reads 66,087 and
fails. CI runs it, and the sign-off `faults` check plants the fault
(`tests/cases/update_end_keeps_next_open.patch`) and expects that failure.

Bench figures come from the sign-off run of `route_dadf06b` (commit dadf06b) (workload run, three
lanes) and from `make bench-lanes4`; layout figures name their run (`runs/runs.csv`). Timing
through the SRAMs and the SRAMs' power rest on their typical-only views and are estimates.

| target (requirements) | goal | measured | from | state |
|---|---|---|---|---|
| core clock, setup | 941 ps at SS, 5% OCV, extracted | +17.5 ps | route_dadf06b | met |
| core clock, hold | not negative at FF, extracted | +1.3 ps at FF, +23.7 ps at SS | route_dadf06b | met |
| feedback and APB clocks | 2,034 ps and 10 ns | no failing endpoint | route_dadf06b | met |
| actuator latency | constant, at most 12 cycles | 12 (min and max over every run; also on both netlists) | route_dadf06b | met |
| throughput | 983.04 Msps | 983.23 Msps at the output | route_dadf06b | met |
| table build | at most 1,200 cycles | 926 cycles | route_dadf06b | met |
| Gram at four lanes | 38,400 cycles | 38,400 at LANES = 4 (`make bench-lanes4`); 51,200 at the shipped three, which sign-off's goal scales to 38,400 | bench, route_dadf06b | met |
| full update at four lanes | under 50,000 cycles | 49,016 at LANES = 4 (`make bench-lanes4`); 63,649 at the shipped three, which sign-off's goal scales to 49,410 at four | bench, route_dadf06b | met |
| full scan | 16 chains of at most 800 flops | 11,362 scan flops (146 spare flops among them) in 16 chains of 92 to 785; shift simulation passes through every chain | route_dadf06b | met |
| outline and utilization | die area at most 39,425 um^2 (the frozen 280.80 x 140.40 um die), 2:1, 52% at floorplan | die 39,424 um^2, core 276.48 x 136.08 um, 52.6% at floorplan, 55.3% routed | route_dadf06b | met |
| SLVT share | at most 28% of cells | 9.2% of cells | route_dadf06b | met |
| static IR drop | 3% per rail at SS | 0.97% (60.7 mW, SRAMs at 2.5 mW each, estimate) | route_dadf06b | met |
| clock slew | 60 ps at the clock pins | 53.8 ps at TT, `clocks` passes | route_dadf06b | met |
| clock skew | within 40 ps | clk 32 ps extracted by the own check (insertion 337 to 370 ps at SS; sign-off's figure 34.6 ps), fb_clk 14 ps, pclk 4 ps | route_dadf06b | met |
| routing | no router marker | none; no open or short | route_dadf06b | met |
| netlist against RTL | every register matches | `rtl` passes | route_dadf06b | met |
| DRC and LVS | no error beyond a stock block's | DRC 0, LVS passes | route_dadf06b | met |
| testbench mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | route_dadf06b | met |
| coverage | 90% of lines and branches | 99.4% of lines, 98.2% of branches | route_dadf06b | met |
| hand-off views | views match the flat block | `make views` builds them; `make check-views`: the abstract matches the database and the pin order files, the Liberty models agree with derated flat timing within 0.7 ps at SS and 0.2 ps at FF (tolerance 5 ps), and both SDC read in a plain `sta` session with every port's delay | route_dadf06b | met |
| early sign-off (constraints, taps) | SIGNOFF PARTIAL with no failure | passes in CI on the placed database | CI | met |
| sign-off | SIGNOFF PASS | `make signoff` (run `route_dadf06b`): 28 passed, `faults` failed on one planted fault's clean description, fixed in 8bf1ce5; `--release` on cb83870: SIGNOFF PASS, 30 passed | route_dadf06b | met |

The shipped build has three lanes. `make bench-lanes4`, which CI runs, builds the same testbench at
four lanes and runs all its tests; five and six lanes pass as well (see the specification). The
project's own checks (`scripts/checks.mk`: scan shift through every chain, the four-state reset
run in Icarus, the SLVT, utilization and clock-tree targets, the spare clusters' reach and the
revision pairs) ran on the routed database of `route_dadf06b` in that run, and all pass, with
`signoff/pending` empty. The west and east pins follow the order files
`flow/pins_west.txt` and `flow/pins_east.txt`, written in the neighbours' bus order. Chip
integration is described in `doc/integration.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `fedaia_dpd` |
| `tb/` | self-checking testbench (twelve runs, and the check that `make bench-ages` runs) and behavioural models of the three SRAM shapes |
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
| `make ci` | the test command: model checks, `signoff run --only lock,design,bench,mutants,coverage`, the four-lane bench, the UPDATE_CYCLES run (`make bench-ages`), the flow through global placement with scan, `signoff run --early` on it, and the floorplan and scan check (also on three bad plans, wrong sides, a wrong outline and two swapped west pins, which must fail with their message) |
| `make model-test` | the model's self-checks |
| `make bench` | the testbench through `signoff` |
| `make bench-lanes4` | the same testbench at LANES = 4, built with Verilator; any failing test fails it |
| `make bench-ages` | the testbench top built with Verilator around the check of `tb/tb_check_update_ages.svh` (UPDATE_CYCLES after an abort and a drop) in place of the selected test; about a minute |
| `make place` | synthesis, floorplan, power grid, placement with timing repair |
| `make cts`, `make grt`, `make route`, `make eco`, `make gds` | clock trees, global routing with the clk leaf balance, detailed routing with filler, the ECO on the routed block (threshold-voltage swaps on extracted parasitics, no cell or wire moves), final report and GDS |
| `make signoff` | everything to GDS, then `make views` followed by `signoff run` with all checks, with `scripts/checks.mk own-checks` beside them; runs for hours, outside CI |
| `make views` | the block's views for chip integration in `build/views`, from the routed database: GDS, abstract LEF (pins as placed, M1 to M7 obstructed, supply pins on M8 and M9), Verilog netlist, SDC of `func` and `shift` with each clock's reference register written in (read in a plain STA session), and SPEF and a Liberty timing model in `func` at SS and at FF, each corner in an OpenROAD session of its own, with every value measured in derated flat timing; the two corners run side by side, about 12 minutes on 2 x 2 threads |
| `make check-views` | the abstract's pins, layers and sides against the database, and each model's setup and hold at every input and clock-to-output at every output, edge by edge, against flat timing of the block at that corner (the late clock-to-output at SS, the early one at FF), within 5 ps, and each mode's SDC read in `sta` with the sign-off installation hidden (no error, every port with its delay from a reference pin); about 11 minutes |
| `make metal-eco ECO=NAME` | a metal-only ECO on the routed database as `eco/NAME/connections.txt` describes (spare and revision cells only), routed with every other net held, with its report and outputs in `build/eco/NAME` (see `doc/integration.rst`); outside the build and CI, last run at commit 7f01d5b (the drill of release 1.3) |
| `make drill` | the drill of `eco/drill` on the release build: patched RTL synthesized, the metal-only ECO, the project's skew, revision and changed-path checks on its database, and `signoff run signoff/drill.toml`; not part of `make signoff` or CI, not shipped. It runs at commit 7f01d5b (release 1.3, run `drill_de7831a`); its ECO description names nets and cells of that layout |
| `make -f scripts/checks.mk power-table` | the sign-off power of a run (`POWER_SIGNOFF`, default `build/signoff/full`) by class, unit, SRAM and register bank, with each SRAM's `ce_in` share and the register clock pins as an estimate; fails when the instance table misses `power_mw` by more than 0.1 mW |
| `signoff run signoff/fedaia_dpd_idle.toml --only power` | the learning-idle power figure: the workload counted from the refresh swap that ends its update (70,115 ns) to its end; a figure, not a target |
| `make picture` | PNG of the newest placed or routed database |

Each flow stage is redone when the content of its inputs changes, not their dates, so a build
folder restored from a cache is reused as far as it still matches. Each stage also runs at a thread
count of its own (synthesis and floorplan 4, placement 9, clock trees 10, routing to GDS 12; see
`flow/flow.mk`), because placement, repair and the router give other results at another count.
`FLOW_THREADS` sets only the sign-off run and the project's checks.

`.ci/run` installs what the checks need and runs `make ci`; it closes with `ci: N passed, N failed`.
