Placement of c60f219: timing met at placement
=============================================

Commit c60f219 carries every RTL change of this round: the reset synchronizers and the
message queue of the second review, the new solver with its fetch registered ahead, the
chained Gram sweeps, the sweep control's conversion from registered operands and the basis
multiply split across its forming cycle. It went through ``make place`` with the stage
keys of ``flow/flow.mk``, the M8 straps and ABC's area script, at 4 threads.

.. image:: place_c60f219.png

.. code-block:: text

   [INFO FLW-0900] die: cells 12890.8 um2, macros 6731.5 um2, core 276.48 x 136.08 um (504 rows), utilization 0.5215
   [INFO FLW-0913] scan: 11236 flops swapped, 11 synchronizer first stages kept, 11 plain flops left
   [INFO FLW-0945] scan: chain 1 in clk, 759 flops
   repair_timing -repair_tns 100 -setup -max_iterations 1000 -verbose
   [INFO RSZ-0098] No setup violations found
   timing: slow setup worst slack 1.6 ps at u_learning.u_sweep.addend[11]$_SDFFCE_PN0P_/D
   timing: slow hold worst slack 15.1 ps at u_actuator.x_0[15]$_DFF_P_/D
   timing: fast hold worst slack -12.7 ps at u_learning.u_cap_ref.u_macro/wd_in[10]
   timing: 0 setup and 106 hold endpoints failing
   Design area 19772 um^2 53% utilization.

=============================  ===============  ===============
figure                         place_2f4c121    place_c60f219
=============================  ===============  ===============
synthesized cells              104,416          106,424
scan flops (longest chain)     10,969 (740)     11,236 (759)
worst setup slack (ps)         -97.0            +1.6
total negative slack (ns)      -2.9             0
failing setup endpoints        242              0
SLVT cells after placement     not counted      9,616 (9.3%)
=============================  ===============  ===============

Endpoints within 30 ps of failing: sweep control 12 (worst +1.6, the alignment metric's
addend), lane 0 two (+14.5), lane 1 one (+12.9). Every other path has more than 30 ps.

Cause and fix. Run place_2f4c121 failed on the sweep control's conversion and the basis
multiply. The conversion now starts from a register loaded while a slot is scanned or a
word is read (one more cycle per diagonal entry, 24 in all), and the basis multiply runs its
partial products and compressors in the forming cycle, so only a 12-bit add stands before
the chain multiplexer. The solver's job fetch and the table banks' G + C add were fixed in
the same round.

The project's own checks ran on this database (``make -f scripts/checks.mk own-checks``):

.. code-block:: text

   four_state: PASS control outputs and their registers are known after reset
   targets: ok   slvt_share 9.3% SLVT (9616 of 103063 cells), limit 28%
   targets: ok   utilization 53.5% of the core in 3_place.odb
   targets: OPEN clock_tree                   no clock tree in 3_place.odb: flops on the clock port nets (7124 of clk, 22 of fb_clk, 96 of pclk)
   check_floorplan: ok   scan: 16 chains, 11236 flops
   scan_shift: PASS 16 chains

Open. The fast-corner hold misses at the capture RAMs' data inputs (-12.7 ps, 106
endpoints) are before the clock tree, whose step repairs hold. The alignment metric's
addend has 1.6 ps, so the clock tree and routing will take it below zero unless the tree
or the RTL gives it room. Not checked: clock trees, routing, extraction.
