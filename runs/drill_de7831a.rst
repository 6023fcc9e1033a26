Drill on release 1.3 (drill_de7831a)
====================================

``make drill DRILL_ARGS=--record`` ran on the build of run route_de7831a, the release 1.3
build, from a checkout of 8d632d0: the release's flow and RTL with the ECO stage's change
for a marker that the router leaves. Its RTL and testbench patches are those of release 1.2,
and its ECO description takes the release 1.3 netlist's names (message_valid's QN
``_002492_`` and its inverse ``_047236_``, ev_overrun's old D ``_016191_`` from the AND3
``_188598_``, whose pin C carries the core reset). A first start from the release checkout
stopped in the ECO stage's first round:

.. code-block:: text

   [ERROR FLW-1127] metal eco route: detailed routing left 1 DRC markers (build/eco/drill/work/drc.rpt)
   violation type: Short
     srcs: net:_051743_ net:u_regs.u_revision.gen_bit\[0\].high   on Layer M2

The router had shorted the revision net beside its tie pair to a held neighbour's wire, and
the stage stopped before the merged database's DRC could release that neighbour. Since
8d632d0 such a marker goes to the next round (design review row 75).

ECO stage
---------

.. code-block:: text

   [WARNING FLW-1133] metal eco route: detailed routing left 1 DRC markers (...), left to the DRC of the merged database
   [INFO FLW-1158] metal eco: DRC round 1 of 6: 4 new markers on touched nets, 0 new among untouched nets alone, 20 of the input, 12.1 s
   [INFO FLW-1161] metal eco: DRC round 1: 3 neighbours released for the next round (_047350_ net8330 _051743_), 1 obstructions
   [INFO FLW-1158] metal eco: DRC round 2 of 6: 5 new markers on touched nets, 0 new among untouched nets alone, 20 of the input, 11.9 s
   [INFO FLW-1161] metal eco: DRC round 2: 1 neighbours released for the next round (_051812_), 4 obstructions
   [INFO FLW-1158] metal eco: DRC round 3 of 6: 0 new markers on touched nets, 0 new among untouched nets alone, 20 of the input, 10.2 s

From the stage's report: 14 touched nets and 4 released neighbours, 15 nets with changed
wiring, all of them touched or released; 108,417 of 108,417 untouched nets bit-identical,
the 1,518 clock nets among them; 257,754 of 257,754 instances identical, none added; ports and
supply nets identical; the touched nets' wire from 71.7 to 134.0 um. The whole stage took
904 s.

Project checks on the drill's database
--------------------------------------

.. code-block:: text

   targets: ok   clock_skew_clk clk: insertion 396 to 430 ps over 10764 flops, skew 33 ps, limit 40 ps
   revision: read 0x32, expected 0x32
   eco_paths: passed

The worst paths through the changed nets: setup +185.9 ps at SS (``net8330``, a released
neighbour), hold +40.5 ps at SS and +14.6 ps at FF (``spare_35_flop0_qn`` into the next spare
flop's scan input).

Sign-off
--------

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 310 s
   PASS  mutants      2 of 2 items passed, 1477 s
   PASS  rtl          7 of 7 items passed, 1829 s
   SIGNOFF PASS drill: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found no change of the base layers, pins, pin order, outline or clock tree against
the release database: no cell added, removed or moved. The drill's database keeps the
release's timing (setup +6.8 ps at SS, hold +2.65 ps at FF) and power (61.628 mW); its figures
join ``runs/signoff.csv`` under ``drill``. The whole ``make drill`` took 53 min beside the
release run.
