Four-lane solve (24666aa)
=========================

The RTL accepts LANES from 3 to 6, and the requirements state the Gram and update times at
four lanes, but a four-lane build of the testbench had timed out in the solve. We built the
unchanged testbench with Verilator at LANES = 4 (the top's parameter set on the bench's
``dut``) and ran its twelve tests. The workload run stopped with::

    STATUS 0x01210000, none of 0x000000fc set within 59.7 us

The solver was stuck in column 0, with a scale of batch 1 at the head of the issue queue
while the residual registers held batch 2.

Causes
------

Four faults, each sized for three lanes, were found one after the other:

* A group's sums land in the result bank three cycles after its last op and leave it one
  lane a cycle. Three lanes drain in exactly those three cycles, four do not, so the next
  group's results overwrote the last lane of the one before. The scale of batch 0 took the
  last residual of batch 1, the batch never completed, and the solver waited for it.
* The pivot floor comes from one register that holds the diagonal loaded by column j - 1.
  At four lanes the load of column j came before pivot j was compared, so pivot 15 was
  compared with the wrong floor (1,410,820 against 4,883,010) and the solve aborted.
* At six lanes the lag search spends 23 cycles on each lane's metric (138 in all), longer
  than the 133-cycle alignment sweep, so the lag was never decided.
* At six lanes a residual group that had waited for its exponent was still landing when
  the next group started into the same registers.

Fix
---

``dpd_solver`` holds a step at issue until the group before has drained, lets a waiting
residual group into the residual registers at the first op of the scale that reads them,
keeps the next residual group out until the last lane of the one before is in, and makes
the diagonal load of column j wait for pivot j. ``dpd_sweep_ctrl`` makes an alignment sweep
at least 23 x LANES cycles long. The first three and the longer sweep only exist above
three lanes. At three lanes a Yosys equivalence check of both modules against the previous
RTL proved every point, and the workload's solver trace was identical cycle for cycle.

The diagonal wait was first kept above three lanes too. The three-lane learning case then
showed that pivots 0 and 17 to 22 were compared with the next diagonal's floor (364,024 in
place of the model's 4,920,782 for pivot 0), so the wait now applies at every lane count
(commit 2d478cd). It costs 51 cycles of the three-lane update. The ``guard_zero`` run now
holds a case at PIVOT_FLOOR 7 in which pivot 20 (1,277,534) lies between its own floor
(15,184) and the next diagonal's (2,684,736). It fails on the RTL before 2d478cd with
``pivot 20 clears its own floor`` and passes after.

Results
-------

Workload run, from ``make bench`` at three lanes and ``make bench-lanes`` at the others:

=======  ======================  ===========  ===========  ========================
LANES    before                  GRAM_CYCLES  LANE_CYCLES  UPDATE_CYCLES
=======  ======================  ===========  ===========  ========================
3        passes, 63,598 update   51,200       56,955       63,649
4        solve times out         38,400       42,798       49,016 (limit 50,000)
5        not run                 31,232       34,943       40,906
6        hangs in the sweeps     25,600       28,721       34,610
=======  ======================  ===========  ===========  ========================

``make bench-lanes4`` builds the testbench at four lanes and runs every test of the bench
in about two minutes at three threads. CI runs it after the sign-off bench. It fails on
the RTL before 24666aa, where the workload, reset and blend tests time out.

Open
----

* The residual-register race of six lanes depends on a timing window that three lanes
  might also open. It never appeared in a three-lane run, and it is not proved absent.
* Gate-level simulation, synthesis and timing were not run at four lanes.
