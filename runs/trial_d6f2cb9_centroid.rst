Run trial_d6f2cb9_centroid: tree buffers moved among their loads
=================================================================

An experiment beside run trial_d6f2cb9, from the same placement and flow, with one step
added to the tree stage and not committed: a clock-tree buffer that drives only buffers
(dummy loads aside), at least four, and stands more than 20 um from their centroid moves to
it before the leaf delays. The tree builder leaves such buffers at their branch points, and
in run trial_a3e8a12 ``clkbuf_5_21_0_clk_regs`` stood at the corner of its leaf buffers' box,
where the placement estimate read its leaves 20 ps early.

.. code-block:: text

   [INFO FLW-0972] tree buffers: clkbuf_5_21_0_clk_regs moved 60.9 um to the centroid of its 14 loads
   [INFO FLW-0972] tree buffers: 10 moved among their loads (reach 20.0 um)
   [INFO FLW-0965] leaf delays: 515 delay buffers (...), leaves of clk from 380.6 to 416.4 ps
   [INFO FLW-0987] eco clock balance: 0 swaps, leaves of clk from 377.0 to 423.5 ps
   [INFO FLW-0980] eco after: slow setup worst slack 17.8 ps at u_learning.u_solver.write_queue[0][63]$_DFFE_PP_/D
   [INFO FLW-0980] eco after: fast hold worst slack 6.1 ps at u_table_banks.u_tab_a1.u_macro/wd_in[27]

.. code-block:: text

   leaves                   count        estimate       extracted error mean    sd           range  at driver    sd
   gated, delayed             278  375.4 to 410.2  377.0 to 423.5        2.7   3.8   -5.4 to  16.5        2.1   3.6
   gated, ordinary             25  387.2 to 394.0  382.2 to 399.4        1.5   4.2   -5.7 to   6.8        1.8   2.3
   register, delayed          228  402.4 to 411.7  400.0 to 422.3       -0.3   4.2   -5.1 to  14.7       -0.9   4.0
   register, ordinary          90  392.6 to 416.4  385.9 to 417.3        3.4   5.8   -7.4 to  15.7        3.2   4.4

The estimate came much closer to extraction: the delayed register leaves' error fell from
+2.5 ps (sd 6.5) to -0.3 ps (sd 4.2), the latest leaf from 429.3 to 423.5 ps, the delay
buffers from 607 to 515, and setup at SS rose from +5.7 to +17.8 ps. At the leaf drivers the
gated and register leaves now read 1.8 ps apart, so the committed offset of 5.3 ps judged the
gated leaves too late and left some capture leaves undelayed at 382 to 386 ps. With the
single-flop leaf of trial_d6f2cb9 (377.0 ps here) the spread is 46.5 ps, 39.0 ps without the
two earliest leaves.

This is the step towards a shallower tree that run tree_0e5eb48 looked for, but it changes
the offsets it is judged with, so it needs a trial of its own with offsets measured on it.
Release 1.3 does not take it. Not run on this build: sign-off and the project's own checks.
