First synthesis at four lanes
=============================

The whole RTL was synthesized with the flow's settings (Yosys with the slang front end, ABC with
the speed script at 941 ps, LVT and RVT libraries at SS) to count cells before the lane count
was chosen.

.. code-block:: text

      119994  2.2E+04 cells
       15283  4.46E+03   DFFHQNx1_ASAP7_75t_L
   Chip area for module '\fedaia_dpd': 22043.822480

The plan expected about 53,000 cells. Per-unit syntheses of the same sources gave the
actuator 19,200 cells, the basis unit 9,700, each lane 4,700 to 5,500, the table builder
9,200 and the solver about 30,500. The lane count rule (the count nearest 50,000) gives the
smallest accepted value, so ``LANES`` was set to 3.

The flop count is the larger problem: 15,283 flops against 16 chains of at most 800
(12,800). The flow's scan stitching stopped on it (``FLW-0944: 14171 flops in clk do not fit
13 chains of 800``). Flop reductions followed (lane count, feedback FIFO depth, the blend's
coefficient buffer moved into free coefficient RAM words); the solver's registers are the
largest remaining share.
