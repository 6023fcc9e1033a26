Trial placement at three lanes
==============================

The RTL with ``LANES`` = 3 went through synthesis, floorplan, power grid and global
placement with timing-driven repair at the slow corner, with scan flops swapped in but the
chains left unstitched (the stitching stops on the flop count). Timing below is OpenSTA on
the placed database with placement parasitics, ideal clocks, 5% derates and the locked
uncertainty.

.. image:: trial_place_lanes3.png

Named registers are coloured by unit (blue actuator and banks, red solver and blend, orange
lanes, sweeps and capture, green scheduler and registers); combinational cells lose their
names in synthesis and are grey. Macros are dark grey.

.. code-block:: text

   [INFO FLW-0900] die: cells 14772.1 um2, macros 6731.5 um2, core 289.44 x 142.56 um (528 rows), utilization 0.5211
   Design area 22893 um^2 55% utilization.
   worst slack max -261.91
   tns max -83399.17
   [WARNING RSZ-0062] Unable to repair all setup violations.

Failing endpoints after repair, by unit (count, worst slack in ps):

============================  =====  ======
unit                          count  worst
============================  =====  ======
lanes                           246  -261.9
solver                          158  -220.4
basis                            74  -245.9
sweep control                    63  -208.4
blend                            53   -54.1
capture                          49  -240.1
actuator output rounding         32  -116.8
table builder                    19   -94.9
table banks (G + C add)          36  -201.8
scheduler (swap sample)          17  -195.4
register file counters            8  -180.2
============================  =====  ======

Cause. Every failing path ends in a ripple-carry chain (16 to 20 ``MAJx2`` cells of about
50 ps each) or a single-stage 12 x 12 multiplier. ABC maps each adder for area wherever its
own delay model, which sees no wires and no SRAM clock-to-output, says the path meets 941
ps, so a 17-bit G + C add after a 240 ps SRAM read comes out as a ripple chain (800 ps).
The lanes' 12 x 12 products take 1,137 ps in one stage.

Fixes that follow:

- explicit parallel-prefix adders or carry-save splits in the stages that failed (the
  builder's and the actuator's own hand-written adders show that this closes at 941 ps in
  unit synthesis);
- Booth products in carry-save form in the lanes, the basis and the capture energy, with the
  carry-propagate add moved into the accumulate stage, keeping the lane latency of two;
- the scan flop count brought under 12,800.

Not checked in this run: hold, clock trees, routing, the scan chains.
