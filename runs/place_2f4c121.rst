Placement of 2f4c121: chained sweeps and ABC's area script
==========================================================

Commit 2f4c121 carries the chained Gram sweeps, the datapath timing fixes of e2cbc91 and
the new solver, and synthesizes with ABC's area script through ``flow/synth.tcl``. It went
through ``make place`` at 4 threads.

.. image:: place_2f4c121.png

.. code-block:: text

   [INFO FLW-0900] die: cells 12681.6 um2, macros 6731.5 um2, core 276.48 x 136.08 um (504 rows), utilization 0.5160
   [INFO FLW-0913] scan: 10969 flops swapped, 11 synchronizer first stages kept, 11 plain flops left
   final |  3 |  2612 |  121 |  8 |  181 |  +0.1% |  -97.049 |  -27447.9 |  -2887.6 |  242 | u_learning.u_sweep.u_convert.shift_i\[24\]$_DFF_P_/D
   timing: slow hold worst slack 14.6 ps at u_actuator.x_0[27]$_DFF_P_/D
   timing: fast hold worst slack -12.0 ps at u_learning.u_cap_ref.u_macro/wd_in[8]

===========================  ===============  ===============
figure                       place_aae6007    place_2f4c121
===========================  ===============  ===============
synthesized cells            94,894           104,416
SLVT cells after synthesis   not counted      7,147
clk scan flops (longest)     10,190 (728)     10,353 (740)
worst setup slack (ps)       -198.5           -97.0
total negative slack (ns)    -34.0            -2.9
failing endpoints            549              242
===========================  ===============  ===============

Worst slack by unit after repair (ps, failing endpoints): sweep control -97.8 (27),
basis -57.1 (28), solver -23.7 (165), lanes -20.9 (26), capture -8.1 (1), blend -1.6 (1),
table banks -1.4 (1).

Cause. The sweep control converts an entry straight from the lane select or the RAM's read
data through the capture shift, the loading add and a multiplexer into the rounding
unit's input stage. The chained sweeps put a chain multiplexer behind the basis
multiplier, whose final add ABC maps as a partial ripple. The solver's remaining paths
are its job fetch and pivot, which were fixed after this run (fe0868c, 7bef301, 50f58b0).

Next: conversion from a registered operand, and a shorter basis multiply stage. Not
checked: clock trees, routing.
