Drill on the trial of a70c7b7
=============================

The drill of ``eco/drill`` ran on the routed database of the trial of a70c7b7 (run record trial_a70c7b7), before
any release build, as the metal-only ECO stage is meant to run on a release: ``make drill-synth`` (patched copy
and its synthesis), ``make metal-eco ECO=drill``, ``make drill-checks`` and ``signoff run signoff/drill.toml``.
They were run one by one, because ``make drill`` would first rebuild the block from the committed flow, whose
spare step had changed since the trial. The drill is an exercise of the stage and is not shipped.

The change
----------

The RTL patch sets the revision to 0x32 and makes two RFFE message strobes in consecutive cycles set OVERRUN
(``u_scheduler``, one register and one term of ``ev_overrun``). This departs from the interface as released, which
lets such messages wait without OVERRUN, and the drill's testbench patch expects the new behaviour. The
description uses cluster 35, about 10 um from the scheduler's registers:

===========================  ==============================================================================
spare cell                   connection
===========================  ==============================================================================
``spare_35_flop0``           D on message_valid (``_047957_``, the output of the inverter on its QN)
``spare_35_nor0``            NOR of the spare flop's QN and message_valid's QN: the consecutive pair
``spare_35_mux`` (AO22)      pair and rst_n (``net11950``, a buffer of the core reset), or the old D
``spare_35_tiehi``           the constant 1 for the AO22's second pair
``ev_overrun`` D             moved onto the AO22 output
revision bits 0 and 1        bit 0 moved from its tie-high to its tie-low cell, bit 1 the other way
===========================  ==============================================================================

The stage
---------

.. code-block:: text

   [INFO FLW-1106] metal eco: description accepted: 18 steps (3 net, 2 cut, 12 connect, 1 move), 13 touched nets
   [INFO FLW-1124] metal eco route: 108257 nets held as special wiring (1461 clock nets, 1835962 shapes), 13 touched nets to route
   [INFO FLW-1129] metal eco route: 13 touched nets routed, 0 markers, 0 antenna violations, 116.3 s
   nets whose wiring changed: 11, all of them touched: yes
   untouched nets bit-identical in the DEF: 108300 of 108300 (clock nets 1461 of 1461)
   instances identical (name, master, status, location, orientation): 258245 of 258245; added 0
   wire length of the touched nets: 77.079 um before, 160.787 um after, +83.708 um
   RESULT: PASS

Two of the 13 touched nets kept their wire: the open tie nets of bits 0 and 1, which lost their only pin. The
stage took 15.5 min, 12.6 of them in the stock final report of ORFS.

Own checks on the ECO database (``make drill-checks``):

.. code-block:: text

   targets: ok   clock_skew_clk clk: insertion 397 to 433 ps over 10764 flops, skew 36 ps, limit 40 ps
   revision: read 0x32, expected 0x32
   eco_paths: ok   slow setup drill_overrun_d      148.2 ps to u_scheduler.ev_overrun$_SDFF_PN0_/D
   eco_paths: ok   slow setup net11950              53.2 ps to u_scheduler.late_after[1]$_SDFF_PN0_/D
   eco_paths: ok   slow hold  drill_overrun_d       88.4 ps to u_scheduler.ev_overrun$_SDFF_PN0_/D
   eco_paths: ok   fast hold  drill_overrun_d       39.0 ps to u_scheduler.ev_overrun$_SDFF_PN0_/D
   eco_paths: ok   fast hold  spare_35_flop0_qn     25.7 ps to u_regs.capture_age[5]$_SDFF_PN0_/SI
   eco_paths: ok   fast hold  _047957_              57.9 ps to spare_35_flop0/D

``scripts/eco_paths.tcl`` was seen failing on a bad input: given the stage's net table, whose first line is a
header, it stopped with ``eco_paths: FAIL net # net input_um pins_before pins_after is not in 6_final.odb``. It
now reads that table. With ``-from`` and ``-to`` sets of every register its path search crashed in OpenSTA, so it
keeps the worst register-to-register path of each touched net from the paths sorted by slack.

Sign-off of the drill
---------------------

``signoff run signoff/drill.toml -j 8`` (59 min on the trial's database, beside the project's CI) ended in
SIGNOFF FAIL with 26 checks passed and four failed:

.. code-block:: text

   PASS  frozen       5 of 5 items passed      (base layers, pins, pin order, outline, clock tree: 0 changes)
   PASS  equiv        6 of 6 items passed      (against the resynthesized patched RTL)
   PASS  bench        17 of 17 items passed    (the patched testbench)
   PASS  gatesim      24 of 24 items passed
   PASS  slack        45 of 45 items passed    (setup +10.4 ps at SS, hold +1.1 ps at FF)
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  power, ir, clocks, constrained, crossings, coverage, mutants, macros, corners, parasitics, grid
   FAIL  electrical   slew/func/SS: 62 pins over; worst _183181_/A 0.9104 ns (at most 0.32)
                      capacitance/shift/SS: 1 pins over; worst _101608_/Y 82.29 fF (at most 46.08)
   FAIL  routing      rules/Corner_Spacing/M2: 2 ... _016204_ and _047944_ at 121.889 127.647 um,
                      _046951_ and net11950 at 112.309 121.401 um
   FAIL  rtl          registers: 2060 of 11549 registers' next states differ from the RTL ...
                      217 registers of the RTL have no partner ... 52 registers of the final netlist have no partner
   ERROR record       runs/signoff.csv has no row for drill
   figures: cell_area_um2=13988 power_mw=82.953 setup_slack_ns=0.010356 hold_slack_ns=0.001068 cells_added=1
            cells_removed=2 cells_moved=0 cells_resized=0 nets_rerouted=11

What each failure says and what follows:

- ``electrical`` is a fault of the trial's base layout, not of the ECO. The net (``rst_n`` or not ``test_mode``,
  57 loads on an INVx1) is the same in the trial's database. Repair skipped it because the flow holds
  ``test_mode`` at 0. Commit 7619a4c repairs it with ``test_mode`` free (design review row 60).
- ``routing``: two markers between nets that the ECO rerouted and held neighbours, which the stage's router did
  not report, because it routed against the held nets as special wiring (design review row 59). The stage now
  checks each merged database with the router's checker around the touched nets and routes them again with
  obstructions over new markers. Run on the same trial database in a scratch build, its first round found
  exactly these two markers (``Corner Spacing srcs: net:_016204_ net:_047944_ ... on Layer M2``) and the second
  none, with every untouched net still unchanged; the 22 markers that the checker also finds in the input's
  region are the input's own. Sign-off has not run on that result.
- ``rtl`` could not pair the registers of the patched RTL with the ECO netlist, while ``equiv`` proved the same
  netlist against the resynthesized patched RTL and the bench and gatesim passed on it. The registers without a
  partner (``u_learning.u_capture.mode[0]`` among them) stand in both lists. The probe on the placed database of
  the unpatched design passed ``rtl`` (run record trial_a70c7b7), so the pairing fails where the layout's netlist
  and ``files.synth`` come from two syntheses. The cause is not found, and the item stays open (but see the
  rerun below).
- ``record`` needs a first ``--record`` run of the drill, which belongs to the release build.
- ``frozen`` passed its items, but its figures counted 1 cell added and 2 removed with none moved. A cell with no
  connection at all drops out of the netlist: the spare tie-high had no net before the change, and the cut
  revision cells had none after it. The spare step now gives every tie-high an open net of its own, and the
  drill's description swaps the nets of each revision pair instead of cutting one cell loose.

The drill did meet timing from the spares that it reaches: cluster 35 is 10 um from both registers, and the
changed paths keep 148 ps of setup and 39 ps of hold at FF. Its sign-off is not passed, and release 1.2 waits for
the fixes of the routing and ``rtl`` items and a clean build.

Since this run the description names the reset as ``@_188952_/C``, the net on that pin (``net11950`` here), and
swaps the nets of each revision pair (see ``frozen`` above). Both forms were accepted by ``make metal-eco-check``
on the trial's database with the same 13 touched nets.

Rerun of ``rtl`` alone
----------------------

``signoff run signoff/drill.toml --only rtl -j 1 -v --out build/signoff/drill_rtl`` on the same ECO database,
patched RTL and ``files.synth``, with a 13-thread flow run of the release build beside it, gave::

   PASS  rtl          7 of 7 items passed, 1414 s
           pass registers: 11775 of 11778 registers' next states proved equal to the RTL
           pass clocks: 11374 of 11374 registers' clocks and edges proved equal to the RTL
           pass resets: 11374 of 11374 registers' resets and sets proved equal to the RTL
           pass macros: 904 of 904 macro inputs proved equal to the RTL
           pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
           note: not a full proof: 3 of 35499 compare points rest on 20000 random cycles (u_apb.bus_addr[11],
                 u_apb.hold_addr[11], u_learning.u_solver.me_index[0][0])

The netlist does match the patched RTL. The failing result of the full run (3,529 s) came from the check's
optimised reading of the RTL: its folder holds ``read_slang-optimised`` beside ``read_slang-written``, written
49 minutes after the first, and the optimised reading merges and renames registers, which accounts for the
registers without a partner. The run folder keeps nothing of the first reading, so why the check switched to the
second is not known; the run was not repeated in full on this database.

