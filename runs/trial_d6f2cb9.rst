Run trial_d6f2cb9: the tree stage of release 1.2 with the measured offsets
==========================================================================

The release 1.3 RTL was built again from its placement (that of run trial_a3e8a12) with the
flow of d6f2cb9: the leaf rule of release 1.2 (no tail step), delay buffers on register
clock pins only with a second pass, the gated-leaf offsets measured in trial_a3e8a12 (5.3 ps
at the tree stage, 9.5 ps at global routing), and no buffer removal in the setup repairs of
the tree and global-route stages. It ran through the ECO stage and the final report
(``make gds``), beside the experiment of run record trial_d6f2cb9_centroid.

.. code-block:: text

   [INFO FLW-0965] leaf delays: 607 delay buffers (...), leaves of clk from 380.6 to 421.4 ps
   [INFO FLW-0971] clock balance: 2 swaps, leaves of clk from 391.2 to 429.2 ps
   [INFO FLW-0987] eco clock balance: 0 swaps, leaves of clk from 379.8 to 429.3 ps
   [INFO FLW-0989] eco slew: 2 swaps, 0 pins over 304 ps after:
   [INFO FLW-0980] eco after: slow setup worst slack 5.7 ps at u_learning.gen_lane[0].u_lane.digits_i[4]$_DFF_P_/D
   [INFO FLW-0980] eco after: fast hold worst slack 3.2 ps at u_learning.u_solver.y_previous[23]$_DFFE_PP_/SI

The extracted clk spread is 49.5 ps, and one leaf makes 15.4 ps of it: without it the
spread is 34.1 ps (1% to 99% of the leaves from 396.9 to 427.8 ps). That leaf is a single
flop hung on ``clknet_1_1__leaf_u_learning.u_solver.bank_clk``, the first net below the
solver's bank gate, which also drives five leaf buffers. Its two delay buffers (BUFx8_R each)
brought it from about 315 to 375.4 ps on the estimate, 29 ps short of the target, because one
buffer on one flop adds about 30 ps whatever its size. de7831a allows a third pass.

No scan-enable pin is over 304 ps any more, so the buffer-removal fault of trial_a3e8a12 is
gone. The leaf comparison against extracted arrivals (``scripts/leaf_compare.py``):

.. code-block:: text

   leaves                   count        estimate       extracted error mean    sd           range  at driver    sd
   gated, delayed             300  375.4 to 412.0  379.8 to 425.4        7.7   3.8    1.5 to  21.8        7.1   3.7
   gated, ordinary              3  392.5 to 394.0  400.1 to 405.1       10.1   2.8    6.1 to  12.4        9.6   0.8
   register, delayed          279  404.7 to 415.6  403.4 to 429.3        2.5   6.5   -7.0 to  18.9        1.9   6.2
   register, ordinary          39  396.4 to 411.3  395.2 to 420.0        9.0   5.3   -4.6 to  13.6        9.1   3.9

At the leaf drivers the gated leaves read 7.2 ps early and the register leaves 2.8 ps early,
4.4 ps apart against the 5.3 ps committed. The latest leaves are delayed register leaves of
the east side, read 16 to 18 ps early along the tree above them.

Setup at SS is +5.7 ps on the lanes' ``digits_i`` (design review row 68), against +15.1 ps in
release 1.2. Not run on this build: sign-off, the power check and the project's own checks.
