Placement of aae6007: new solver, reset synchronizers and message queue
=======================================================================

Commit aae6007 carries the rewritten solver (operands held in the normal-equation RAM,
lanes in lockstep), the sweep control's conversion pass, the reset synchronizers with two
plain flops, the two-entry message queue and the two-sample swap rule. It went through
``make place`` with SLVT cells allowed, at 4 threads. The datapath timing fixes merged
later in e2cbc91 are not in it.

.. image:: place_aae6007.png

.. code-block:: text

   [INFO FLW-0900] die: cells 12486.1 um2, macros 6731.5 um2, core 272.16 x 133.92 um (496 rows), utilization 0.5273
   [INFO FLW-0913] scan: 10806 flops swapped, 11 synchronizer first stages kept, 11 plain flops left
   [INFO FLW-0945] scan: chain 0 in clk, 727 flops
   [INFO FLW-0945] scan: chain 14 in fb_clk, 526 flops
   [INFO FLW-0945] scan: chain 15 in pclk, 90 flops
   timing: slow setup worst slack -198.5 ps at u_learning.u_sweep.u_convert.shift_i[24]$_DFF_P_/D
   timing: slow hold worst slack 16.2 ps at u_actuator.x_0[12]$_DFF_P_/D
   timing: fast hold worst slack -9.0 ps at u_learning.u_cap_ref.u_macro/wd_in[89]

=====================================  ===================  ===============
figure                                 place_slvt_4c82dc0   place_aae6007
=====================================  ===================  ===============
synthesized cells                      101,377              94,894
scan flops                             13,238               10,806
longest clk chain                      903                  728
worst setup slack (ps)                 -3.1                 -198.5
total negative slack (ns)              -0.0086              -34.0
failing endpoints                      5                    549
=====================================  ===================  ===============

Worst setup slack by unit after repair (ps, failing endpoints): sweep control -198.5 (80),
solver -119.7 (266), lanes -108.5 (64), basis -91.7 (42), table banks -86.5 (23), actuator
-73.7 (5), capture -52.4 (29), coefficient RAM write data -51.6 (29), table builder -28.6
(12), blend -25.8 (4).

The solver now fits the scan plan: the clk domain holds 10,190 flops, and its 14 chains
hold 727 or 728 against 800. Its new logic did not: the sweep control's operand conversion
and the solver's operand and rounding stages are the deepest paths, and the table banks
lost slack to the swap rule's second sample. These are the next RTL fixes, together with
the datapath fixes of e2cbc91 that this run does not contain. Not checked: clock trees,
routing.
