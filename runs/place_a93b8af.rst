Placement of a93b8af
====================

The committed design went through ``make place-gp`` (synthesis, floorplan, power grid,
global placement with the scan chains stitched, as CI runs it) and then the flow's resize,
timing repair and detailed placement steps at the slow corner. It carries the prefix adders
and carry-save Booth products written after the trial run, the learning path's flop cuts
and the solver's timing fixes.

.. image:: place_a93b8af.png

.. code-block:: text

   [INFO FLW-0900] die: cells 13687.8 um2, macros 6731.5 um2, core 280.80 x 138.24 um (512 rows), utilization 0.5260
   [WARNING FLW-0944] scan: 12630 flops in clk do not fit 14 chains of 800; the chains run longer
       final |  3 |  2131 |  241 |  32 |  216 |  +0.1% | -194.098 | -101565.4 | -39475.6 |  620 | u_learning.u_sweep.lag[2]
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Design area 21519 um^2 55% utilization.

Before and after the RTL timing fixes (slow corner, placement parasitics, after repair):

===========================  ===================  =============
figure                       trial_place_lanes3   place_a93b8af
===========================  ===================  =============
worst setup slack (ps)       -261.9               -194.1
total negative slack (ns)    -83.4                -39.5
failing endpoints            751                  620
synthesized cells            109,227              101,372
flops                        14,707               13,249
bank read to gain (ps)       -201.8               -19.0
lanes (ps)                   -261.9               -168.2
===========================  ===================  =============

Failing endpoints after repair, by unit (count, worst slack in ps): lanes 218 (-168.2),
solver 98 (-152.9), sweep control 84 (-194.3), basis 57 (-180.7), capture 45 (-184.4),
blend 34 (-100.5), actuator output rounding 31 (-90.5), coefficient RAM write data 31
(-84.7), table builder 21 (-127.1), index 7 (-187.8), table banks 12 (-19.0), scheduler 3
(-150.8).

Cause. The stage logic written as explicit prefix trees still comes out of ABC partly as
ripple chains wherever ABC's own delay model finds slack, and the learning path's
stages (lag search, basis index, energy, blend sum to the RAM's write data) carry more
logic than one 941 ps stage at SS once wires are added. The clk-domain flops exceed 14
chains of 800 by 1,430.

Next: retime the learning path's long stages (sweep lag search, basis index root, capture
energy, the blend's write data), shrink the solver's registers, and try ABC's delay-mapping
script with a margin (``ABC_AREA`` = 1), judged again at this stage.

Not checked in this run: hold, clock trees, routing.
