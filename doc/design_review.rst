===========================
Fedaia-DPD design review
===========================

The plan was reviewed before design work began, by working concrete cases through it. Every finding below was
fixed in the plan, and ``specification.rst`` and ``interface.rst`` carry the fixes. Each row names the test or run
meant to cover it. Bench runs are named by their ``+test`` argument, and model checks by their function in
``model/test_model.py``. A row does not say that its cover has passed.

.. list-table:: Findings on the plan
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - 1
     - The stage table had 13 registers in series, so a sample accepted at edge t left at t + 13 against the 12
       allowed.
     - serious
     - The G + C add moved into the bank-read stage and the output repeater register was removed, leaving exactly
       12.
     - every bench run (latency_min_cycles and latency_max_cycles both 12)
   * - 2
     - A blend of the current state ended inside a message's notice, and its refresh build rewrote the idle banks
       that already held the new state's tables, so after the swap the PA ran on a mix of both states.
     - serious
     - The current state is that of the latest accepted message, and a refresh starts only with no RFFE build,
       waiting message or pending swap.
     - bench run test=refresh_notice
   * - 3
     - A state change during the Gram sweeps started a new capture over the single-port capture RAMs that the
       running update still read, and the mixed matrix was blended into the old state.
     - serious
     - A state change before the update's last normal-equation write aborts the update, and the new capture
       starts on time. An update past that point finishes into its own state.
     - bench run test=abort
   * - 4
     - Three messages 531 cycles apart left the third dropped while the first swap pended and the second waited,
       so the PA ran in the third state on the second state's tables indefinitely.
     - serious
     - A newer message replaces the waiting one and sets OVERRUN.
     - bench run test=overrun
   * - 5
     - A muted receiver gave a zero matrix, and the blend walked the coefficients towards zero. A constant
       envelope gave a matrix of rank 1 with a zero pivot.
     - serious
     - Diagonal loading with a non-zero minimum. An update is dropped with WEAK below a diagonal threshold and
       with PIVOT below a pivot floor. The floor became relative to the pivot's own diagonal (finding 24).
     - check_muted_receiver, check_tone_dropped, bench runs test=guard_zero and test=guard_tone
   * - 6
     - ``s_axis_tready`` fell one edge after ``rst_n``, so a sample was accepted into logic in reset. A short
       ``rst_n`` pulse during an APB read let the core answer a stale request twice.
     - serious
     - ``s_axis_tready`` is the asynchronously asserted reset synchronizer output. ``rst_n`` is seen in ``pclk``
       with asynchronous assertion, accesses complete with PSLVERR meanwhile, and the core waits to see the
       request low after release.
     - bench runs test=reset_core and test=reset_side
   * - 7
     - A full-scale tone with 1 dB of expansion gave a largest diagonal below 2^31 but a right-hand-side entry of
       2,305,519,374, which wrapped negative in 32 bits.
     - serious
     - The capture accumulates the reference energy, and the storage shift comes from the larger of it and the
       largest diagonal.
     - check_full_scale_rhs (shift 1) and bench run test=guard_tone
   * - 8
     - A full 16-bit integer square root is 16 dependent steps, 3.2 to 4 ns, against about 1.55 ns in two stages
       at SS.
     - serious
     - The index is the 7-bit root of floor(s / 2^16), clamped to 127 from s = 2^30, found in two stages of
       parallel compares.
     - check_index_exhaustive and placed timing at SS
   * - 9
     - The lane-count rule picks three lanes, and the Gram and the update then miss the 38,400 and 50,000 cycles
       stated at four lanes. The first synthesis gave about 120,000 cells at four lanes and 109,000 at three, so
       the rule picks three.
     - serious
     - The rule stands and LANES = 3. The goals normalize the measured three-lane cycles to four lanes. The
       same testbench built at four lanes measures the Gram at 38,400 cycles and the full update at 49,016,
       after the four-lane solve was made to work (run record lanes4_24666aa).
     - sign-off goals gram_cycles_at_four_lanes and update_cycles_at_four_lanes; ``make bench-lanes4`` in CI
   * - 10
     - A 24-bit Cholesky operand split into two 12-bit halves has an unsigned low half that a signed multiplier
       misreads, and full products overflow the 40-bit accumulators.
     - moderate
     - 23-bit operands (signed 12-bit high, unsigned 11-bit low half), three partial products, and the kept bits
       fixed by the model.
     - check_solver_accuracy, check_case_learning and bench run test=workload
   * - 11
     - A message for a state arriving during that state's blend let the builder read partly blended
       coefficients.
     - moderate
     - The blend is one burst that the builder waits for, still inside 1,200 cycles of the message.
     - bench run test=blend_message
   * - 12
     - The normal-equation RAM faced the pinless back of the feedback RAM, with no rows for the hold buffers of
       its 138 inputs.
     - moderate
     - The normal-equation RAM stands in R0 east of the capture RAMs with its own channel of at least 14 um, and
       the lane buses over the feedback RAM are registered at both ends.
     - ``scripts/check_floorplan.tcl`` and placed timing
   * - 13
     - M5 straps over the SRAMs broke the rule that the supply uses only M8 and M9 beyond the rails.
     - moderate
     - No strap below M9 beyond the rails. Via stacks join the rails and the SRAMs' M4 pins to the M9 straps,
       whose pitch is fine enough to cross the 8.36 um coefficient RAM.
     - sign-off grid and IR checks and the routing-layer check
   * - 14
     - ``fb_rst_n`` alone moved the FIFO write pointer from Gray 1011 to 0000 in one step, so the read side could
       pop stale words, and ``rst_n`` alone left writes running.
     - moderate
     - Either reset clears both pointers, and the FIFO stays empty until both domains are out of reset.
     - bench runs test=reset_side (``fb_rst_n``) and test=reset_core (``rst_n``)
   * - 15
     - Captures started only after a state change or a finished update, so a dropped capture or a late enable
       stopped learning in a steady state.
     - moderate
     - A capture also starts after a drop and after the enable, and a feedback window that does not fill times
       out.
     - bench run test=guard_zero (enable, time-out, restart after the drop)
   * - 16
     - An input gap let sample N-1 pass the bank read while the count still showed N, so sample N mixed new G with
       old C. A message with 35 us of notice was judged to have passed.
     - moderate
     - The comparison with N is made at the address stage, and the passed window is sized from the longest
       queueing delay.
     - bench run test=notice (gap before N, 35 us of notice)
   * - 17
     - With STEP 3, c = 100 and c_new = 105 gave a step of 0, so coefficients stayed up to 2^STEP - 1 LSB low.
     - moderate
     - The difference is saturated and rounded before the shift.
     - check_blend_rounding
   * - 18
     - A clock gate whose enable came from a flop in reset closed at the first edge, and the flops behind it kept
       their power-up state.
     - moderate
     - Every gate's enable is forced on while its domain is in reset.
     - ``make -f scripts/checks.mk four-state`` (fault four_state_capture_gate shows it failing without the fix)
   * - 19
     - After ``rst_n`` alone the sample count restarted while the sequencer's count went on, so swaps came early
       or late by the offset.
     - moderate
     - The count restarts at the first sample after release, COUNT_RESTART records it, and the sequencer must
       restart with it.
     - bench run test=reset_core
   * - 20
     - Messages at cycles 0 and 300 with N at 2,125 and 2,425: the second could build only after the first swap
       and was ready about 630 cycles after its N.
     - moderate
     - The interface states the spacing that keeps swaps on time, and LATE reports a miss.
     - bench run test=notice (at the stated spacing and below it)

Later changes
=============

The model, the first RTL and the first synthesis turned up the cases below. Each fix changed the specification and
is listed in the same form.

.. list-table:: Findings after the plan
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - 21
     - A build that finished with addr_count = N was judged on time, although sample N-1 had already passed the
       address stage and read the old banks only. Sample N then took new G with old C, and LATE stayed clear.
     - moderate
     - The swap is late when (addr_count - N) mod 2^16 lies in 0 to 4,095 at build completion.
     - bench runs test=notice (gap before N) and test=bubbles
   * - 22
     - At a LOAD_SHIFT of 8 the loading acted as a ridge term that held the high-order coefficients near zero,
       and learning in the model stalled.
     - moderate
     - LOAD_SHIFT resets to 12, so CTRL resets to 0x0000_0C30.
     - check_convergence
   * - 23
     - The alignment metric ``|re| + |im|`` depends on the loop phase by up to sqrt(2), and on oversampled signals
       it picked a lag one sample off.
     - moderate
     - The metric is (re >>> 12)^2 + (im >>> 12)^2, largest wins, ties to the smaller lag.
     - check_alignment, check_alignment_ties
   * - 24
     - Every pivot of the loaded matrix is at least the loading, so a fixed pivot floor either let the
       constant-envelope tone through as a ridge problem, which was then blended, or dropped narrow normal
       signals too.
     - serious
     - PIVOT if p < max(2^11, (A[j][j] << 11) >> PIVOT_FLOOR), with PIVOT_FLOOR a shift, reset 10.
     - check_tone_dropped, check_normal_not_dropped, bench run test=guard_tone
   * - 25
     - The update took the current state, that of the latest message, at the start of the capture. A message
       still waiting or pending then named a state whose tables were not in use during the window, and the update
       was blended into it.
     - serious
     - An update blends into the state of the latest RFFE swap that took effect, as it is at the start of the
       reference window.
     - bench run test=refresh_notice
   * - 26
     - The capture counted CAP_DELAY from the cycle in which it saw the swap, so its window did not start at
       N + CAP_DELAY as the model's does. LEARN_EN set before the first swap started a capture with no gain state
       in use.
     - moderate
     - After a PA state change the window starts with output sample N + CAP_DELAY. No capture starts before the
       first table swap after ``rst_n``.
     - bench run test=workload
   * - 27
     - The conjugate of a lane operand with a Q part of -2048 cannot be formed by negating the 12-bit input, so a
       conjugated LOAD or MAC with that operand would come out wrong.
     - moderate
     - The lane folds the sign into the products.
     - none yet, the learning cases need not reach the operand
   * - 28
     - The synthesized design at three lanes holds about 14,700 flops that take scan twins, against 16 chains of
       800 (12,800), and the chain stitching stops when a domain exceeds its chains.
     - serious
     - The feedback FIFO went from 16 to 8 words (512 flops), and the solver now keeps its operands in the
       normal-equation RAM and runs the lanes in lockstep (about 3,200 flops fewer). The ``clk`` domain holds
       10,190 scan flops, 727 or 728 a chain (run place_aae6007).
     - the stitching step after global placement and ``scripts/check_floorplan.tcl``

Second review
=============

A second reading of the plan and the requirements worked six more cases through the design. Nothing was run for
them at the time. Each case got a bench check, run first on the design as it then stood, and three of them failed
there. The other three held, and their rules are now written into the specification and ``interface.rst``.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - 29
     - The reset synchronizers' outputs were cleared asynchronously, and they fed synchronous resets,
       ``s_axis_tready``, the APB slave's view of the core reset and the capture drop. They could change inside the
       setup window of running flops, so PREADY could be captured without PSLVERR, and ``s_axis_tready`` fell
       mid-cycle into the upstream block. Timing, crossing checks and RTL simulation all passed it.
     - serious
     - Two plain flops of the receiving clock follow the asynchronously cleared stages, and every user takes only
       their output, so a domain's reset and its port signals change on one rising edge.
     - bench runs test=reset_core (rst_n_mid_traffic) and test=reset_side (fb_rst_n_between_edges,
       presetn_between_edges), and the port-edge monitors of every run. Failed before the fix.
   * - 30
     - Messages for samples T, T + 1,000 and T + 2,000, each with 2 us of notice, left the third arriving while the
       first waited for its swap and the second sat in the single waiting slot. The third replaced the second, and
       the PA ran in the second state on the first state's tables.
     - serious
     - Two messages wait in arrival order behind the one being built or swapped, and the specification derives
       the sender's rules (spacing of 1,203 samples, at most three outstanding).
     - bench run test=overrun (three_messages, fourth_message_overrun, four_message_burst). Failed before the
       fix.
   * - 31
     - If a capture were tagged with the latest message's state, a capture started after a message for a sample
       60,000 samples ahead would measure the old state and be blended into the new one.
     - serious
     - None needed. Captures are tagged, started and aborted by the swap that takes effect at the address stage,
       and the latest message only chooses builds. The rule is now stated.
     - bench run test=refresh_notice (capture_before_pending_swap). Passed on the design as it stood.
   * - 32
     - After a ``presetn`` pulse during an access that the core still held behind a blend burst, a new access
       could take the old access's acknowledge.
     - serious
     - None needed. The core works on its own copy of the access, withholds the acknowledge of an access whose
       request fell, and the bridge raises a new request only with the acknowledge low. The outcome for the old
       access is now stated in ``interface.rst``.
     - bench run test=blend_message (presetn_reissue_read, presetn_reissue_write). Passed on the design as it
       stood.
   * - 33
     - An update that finished after a state change had started the next capture could start yet another capture
       over the capture RAMs while the new state's Gram sweeps read them.
     - serious
     - None needed. An update end starts a capture wait only while no capture is running or held, and the
       capture RAMs are written only by a running capture. The rule is now stated.
     - bench run test=abort (update_end_while_held). Passed on the design as it stood.
   * - 34
     - A late build and a refresh swap flipped the banks at the next accepted sample, whose cross-term half had
       come from the old bank, so the first sample on the new tables used an old cross-term gain.
     - moderate
     - A swap takes effect only at an accepted sample whose predecessor read both banks after the last write. A
       late or refresh swap takes effect at the second accepted sample after its build, and the message spacing
       includes these two samples.
     - bench runs test=notice (just_in_time_build, late_build_bubble) and test=blend_message
       (refresh_swap_at_once), and the output checker of every run. Failed before the fix.

Closure
=======

The four-lane bench, the full rebuilds and the sign-off runs turned up the cases below. Each row names the run
record that gives its figures, and a fix that is still open says so.

.. list-table:: Closure findings
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - 35
     - The testbench built with LANES = 4 timed out in the solve of the workload update (STATUS 0x01210000). The
       result bank drain, the pivot floor register, the residual registers and the alignment sweep were each
       sized for three lanes.
     - serious
     - The solver holds a step at issue until the group before has drained, admits a residual group only after
       the last lane of the one before is in, and makes the diagonal load of column j wait for pivot j. An
       alignment sweep lasts at least 23 x LANES cycles (commit 24666aa, run record lanes4_24666aa). Apart from
       the diagonal wait (finding 36), these act only above three lanes. The six-lane residual race is not
       proved absent at three lanes.
     - ``make bench-lanes4`` in CI, which fails on the RTL before 24666aa
   * - 36
     - The three-lane solver compared pivots 0 and 17 to 22 of the learning case with the next diagonal's floor
       (364,024 in place of the model's 4,920,782 for pivot 0), so a PIVOT verdict could differ from the
       model's. The bench trace showed it while the diagonal wait of the four-lane solve was still kept above
       three lanes.
     - serious
     - The diagonal load of column j waits for pivot j at every lane count (commit 2d478cd). The wait costs 51
       cycles of the three-lane update (run record lanes4_24666aa).
     - bench run test=guard_zero (pivot_floor_between, in which pivot 20 at PIVOT_FLOOR 7 lies between its own
       floor and the next diagonal's). Failed before the fix.
   * - 37
     - The sign-off ``rtl`` check found 2,847 of 11,218 registers and 288 of 904 SRAM inputs differing from the
       RTL (run record route_c60f219). Synthesis had merged and widened the small register arrays and renamed
       their flops, and it folded a mantissa bit without reset into a constant. On the synthesized netlist 484
       RTL and 330 netlist registers had no partner (run record rtl_names_8f6fb89).
     - serious
     - Register arrays are mapped to flops ahead of the coarse script, and every flop is named after its bit
       (``splitnets``, ``rename``) before ``dfflibmap`` (commit 83fc33b). A zero init value, removed before
       ``dfflibmap``, keeps the mantissa bit (commit 8f6fb89).
     - the sign-off ``rtl`` check on the final netlist. In run record route_f60705e it proves 11,695 of 11,698
       registers and 904 of 904 SRAM inputs, and 3 compare points rest on random runs.
   * - 38
     - In run route_effbf4f setup at SS fell from +0.4 ps after the tree to -24.4 ps at 20 endpoints at
       global routing, and sign-off missed by 5.2 ps. One BUFx24 drove the selects of 83 muxes from the sweep
       direction register, and the router gave its net 111 um against a Steiner estimate of 68 um (run record
       setup_f5bf84c).
     - serious
     - Setup repair after placement first splits every net to at most 32 loads. The signal wire estimate follows
       the layer mix of the router, horizontal and vertical apart (commit f5bf84c).
     - sign-off slack, setup in func at SS on extracted parasitics (run record route_f60705e)
   * - 39
     - Run route_effbf4f inserted 4,898 hold buffers after the tree and 275 at global routing, 80% of them on
       scan inputs, and still missed hold at FF by 4.3 ps. Of 11,220 scan links, 6,253 cross clock leaves and
       lose common-path credit (run record hold_3a4e6ff). A 25 ps hold margin at global routing put 12,385
       endpoints under repair, where 10 ps put 305.
     - moderate
     - Global routing keeps the 10 ps margin, and an ECO stage repairs the last misses by threshold-voltage swaps
       on extracted parasitics (commit f7cb1f0). Chains in order of clock leaf (commit 3a4e6ff) left hold at
       -20.1 ps on a link into a delayed leaf and were taken out again (commit aa1b07e). The tree-stage buffers
       stand at 4,895 in run record route_f60705e.
     - sign-off slack, hold at FF in func and shift, and the hold buffer counts of each run record
   * - 40
     - The clk skew at SS on extracted parasitics was 57 ps in run record route_effbf4f against the 40 ps budget,
       where the tree stage had read 37.5 ps. The trunk on M5 and M6 extracts at about 0.12 fF/um against the
       layer table's 0.17, so the tree was matched on the wrong capacitance (run record skew_4ccde52).
     - moderate
     - Open after three attempts. The tree is sized for the trunk's extracted capacitance (commit 4ccde52), and
       global routing balances the clk leaves by threshold-voltage swaps (commit 23226c3), which gave 43 ps in run
       record route_f60705e. The ECO balances the leaves again on extracted parasitics (commit 8c9cd46), and in run
       record route_f843e90 no leaf could move within its setup and hold guards, leaving 42 ps. The tree stage's
       delayed early leaves, about 15 ps late once extracted, were replaced by leaf delays sized on a corrected
       estimate (commit 0d6a3c5, row 44); in run record route_fa48343 that gave 44 ps, with the lanes' clock
       gate as the new cause (row 47). With that gate placed beside its branch root (commit a2916e3), run record
       route_2d93b5b gave 35 ps, and the target is met.
     - the clk skew target of the project's own checks on the final database (limit 40 ps); it passes in run
       record route_2d93b5b with 35 ps
   * - 41
     - The ECO stage wrote the database of its own timing session, whose wires extraction had rewritten. About
       175,000 patch rectangles of the router were lost, so sign-off DRC found 28,332 V1 enclosure markers and
       LVS found 16 M2 shapes missing from the GDS (run record route_f60705e).
     - serious
     - The ECO writes only a list of swaps, which ``flow/eco_apply.tcl`` applies to the routed database as the
       router left it (commit ef585a6).
     - sign-off ``drc`` and ``lvs`` on the database finished again with ef585a6 (run record route_f60705e)
   * - 42
     - Hold at FF missed by 3.1 ps from ``scan_in[3]`` into a late leaf beside the coefficient RAM (run record
       route_f60705e). The port is budgeted against the mean clock arrival of 205.9 ps, and the leaf reaches its
       registers at 244.5 ps. Only the port buffer was on the path, already at the slowest flavor, so the ECO
       found no swap.
     - serious
     - The repair at global routing sees every input's minimum delay 20 ps under its budget, and the budgets
       are set back after the clk leaf balance (commit 88fafbc). Where a port path has no cell left to slow, the
       ECO may clock the capturing leaf one flavor earlier (commit 8c9cd46).
     - sign-off slack, hold at FF in func and shift. In run record route_f843e90 the path holds two hold buffers
       and +12.5 ps, and the check passes.
   * - 43
     - The clk leaf balance at global routing runs after the stage's repair and guards only setup. In run record
       route_f60705e it left two setup endpoints at -5.5 ps and a slow-corner hold miss of -3.3 ps for the ECO.
     - moderate
     - The ECO repairs hold at both corners (commit f60705e), and the balance now also guards hold, 10 ps across
       a move at both corners (commit 88fafbc). A repair after the balance was tried and stopped with EST-0104.
     - the timing summary at the end of global routing. In run record route_f843e90 it still shows -3.3 ps at SS
       on one scan link, the same figure as without the guard, and extraction puts that link at +1.0 ps.
   * - 44
     - Both wire estimates put the clk leaves behind the 36 clock gates about 11 ps early against the register
       tree (10.5 ps on the placement estimate, 11.7 ps on the global-route one), measured leaf by leaf against
       the extracted tree of route_f843e90. The tree stage's early-leaf rule therefore delayed 163 gated leaves
       that were not early, and they became the latest leaves of the block (run record tree_0d6a3c5).
     - moderate
     - The tree stage judges the leaves with the gated ones 10.5 ps later and sizes each added delay by stepping
       its buffer along nine masters towards a target 12 ps before the latest leaf; the global-route balance
       takes the gated leaves 11.7 ps later (commit 0d6a3c5).
     - the clk skew target of the project's own checks on the final database (limit 40 ps), and the leaf
       comparison of tree and extracted arrivals in the run record of the release (run record route_2d93b5b: the
       delayed and ordinary leaves of each kind agree within 0.6 ps on average, but see row 48)
   * - 45
     - Chains stitched by location at placement change clock leaf on 6,220 of 11,215 links, and each such link
       loses the common-path credit of the branch, so 3,835 of the 5,567 hold buffers of route_f843e90 sat on
       scan inputs. Chains reordered by leaf after global routing had left links into later leaves that the
       repair could not close (row 39).
     - moderate
     - The tree stage cuts each domain into its chains by whole leaves and visits each chain's leaves from the
       latest to the earliest, before any hold repair (commit 0d6a3c5). Chains stay 16 with at most 800 flops.
     - the scan shift simulation through every chain, the floorplan script's chain check, sign-off slack at FF,
       and the hold buffer classes of run record tree_0d6a3c5 (1,928 in the trial against 5,567)
   * - 46
     - The first trial of the leaf-order chains stopped in the tree stage's ``repair_design`` with ``EST-0104``,
       since the links were made in odb after the last wire estimate.
     - minor
     - The estimate is redone after the chains are made and before any repair (commit 0d6a3c5).
     - the tree stage of every run since (run record tree_0d6a3c5)
   * - 47
     - The tree builder left the clock gate of the three lanes, an ICGx1, 23 um from the root buffer of its branch
       (the other 35 gates stand within 3 um of theirs). That wire on M6 extracted at 4.52 fF against 2.69 fF on
       the placement estimate, and the weak gate made its 45 leaves about 23 ps later than the tree stage read
       them. They held the latest registers, and the clk skew was 44 ps in run record route_fa48343.
     - moderate
     - The tree stage puts a clock gate that stands more than 5 um from the one buffer it drives beside that
       buffer, and legalizes, before any leaf is timed (commit a2916e3).
     - the clk skew target of the project's own checks on the final database (limit 40 ps), and the leaf
       comparison by branch in the run record of each routed run. In run record route_2d93b5b the largest leaf
       error is 19.4 ps against 28.1 ps, no branch stands out, and the skew is 35 ps.
   * - 48
     - The offsets by which the tree stage and the global-route balance take the gated leaves later (10.5 and
       11.7 ps, from release 1.0) were means over every gated leaf, the lanes' branch included. Without that
       branch the gated leaves read 6.7 ps early against the register tree on the placement estimate and 7.8 ps on
       the global-route estimate (run record route_fa48343), so the other gated leaves were delayed a few
       picoseconds too little.
     - minor
     - The offsets are 6.7 and 7.8 ps, measured without the lanes' branch (commit a2916e3). In run record
       route_2d93b5b the gated leaves and the register tree stood 12.2 ps apart at the leaf drivers once
       extracted, not 6.7 ps, so an offset taken from one routing is good to about 5 ps on the next. The skew
       met its target with that error (35 ps); the weakness stands.
     - the leaf comparison by branch in the run record of each routed run
   * - 49
     - Each port budget counts from the register at the mean clock arrival. The SDC written after the tree names
       the register that was at the mean on the tree stage's estimate, while sign-off picks it on the extracted
       tree. In run record route_fa48343 the ECO read ``scan_in[7]`` at -0.5 ps of hold at SS and left it, and
       sign-off found -8.6 ps on the same path.
     - serious
     - The ECO reads the constraints again on the extracted parasitics, so that it picks the reference register
       as sign-off does (commit b98d896).
     - sign-off slack, hold in ``func`` and ``shift`` at every corner. In run record route_2d93b5b it passes
       (+20.4 ps at SS, +3.2 ps at FF). The ECO read +3.2 ps at FF on the same path, and +9.2 ps at SS on a
       scan-enable pin that the flow's constraints leave free and sign-off's modes hold by case analysis.
   * - 50
     - The project's clock-tree target measured a routed database on the placement estimate whenever its SPEF was
       missing, and said nothing of it. In the copy that sign-off's fault check made for ``slvt_over_share``,
       which left out the 156 MB SPEF, it read clk at 408 to 454 ps (46 ps of skew), so the check failed without
       its fault once the skew row had left the pending list, and ``--release`` failed on ``faults`` (run record
       route_2d93b5b).
     - moderate
     - ``scripts/targets.tcl`` fails on the routed database without its SPEF, and the fault copies the SPEF
       (commit 5aa5d5c).
     - the fault ``routed_without_parasitics`` of sign-off's ``faults`` check, and ``slvt_over_share`` passing
       its run without the fault
   * - 51
     - Spare flops could not be dont_touch and still be stitched and clocked. With whole clusters kept out of
       every change, the scan stitch, the scan order, the leaf delays and the tree builder all rewire a spare
       flop's pins, and OpenROAD refuses to touch a dont_touch instance (ODB-0369, ODB-0370). A flop with an open
       output would also leave the stitch a missing link.
     - serious
     - Only spare gates, buffers and ties are dont_touch. Spare flops are fixed but free, with QN on a net of its
       own that the stitch takes, and the ECO's threshold-voltage swaps leave every spare cell out by name.
     - the scan shift simulation through every chain, and the tree stage's log on the placed database with
       spares (146 spare flops in 16 chains of at most 769)
   * - 52
     - The revision cells would not survive the flow, and nothing would notice. Synthesis drops the unused tie of
       each pair, the floorplan's dead-logic sweep drops it too, and tie fanout repair replaces a used tie with a
       new cell beside its load. The block still reads 0x4650_4431, so the bench, ``rtl`` and ``equiv`` pass
       with no bit left that a metal change can flip.
     - serious
     - The pairs are kept in the RTL, dont_touch before the floorplan's sweep and tie repair, and fixed side by
       side after global placement. ``scripts/revision_check.tcl`` checks every bit on the routed database.
     - the own check ``revision`` and its fault ``revision_bit_on_wrong_cell``
   * - 53
     - An incremental route is not confined to the touched nets. The router also moves neighbours and clock
       trunks, and ``frozen``'s clock_tree item compares cells, places and sinks only, while clk skew had 5 ps of
       margin and FF hold 3.2 ps in release 1.1.
     - serious
     - The ECO stage routes the touched nets in a session in which every other net, the clock nets among them, is
       special wiring of its own shapes, and fails when a net that the description does not touch changed its
       wiring. The own skew, changed-path and revision checks run on the ECO's database.
     - the drill's record
   * - 54
     - The drill's testbench had no room for a new run. The bench already has twelve runs, the most that the
       design check allows, within 40 seconds together.
     - minor
     - The drill's testbench patch checks the new revision in every run's bring-up and the changed logic inside
       the existing overrun run.
     - the drill's sign-off with its bench
   * - 55
     - The drill would have held the release verdict. Inside ``make signoff`` a drill that misses timing blocks
       the release and makes the whole run longer than the five hours planned.
     - moderate
     - ``make drill`` is a target of its own on a build of the release, with its own configuration and record,
       tried first on a trial routed database with spares.
     - the drill's record and the release run's record
   * - 56
     - Spare cells that are dont_touch from their creation never get their supplies. ``global_connect`` skips
       dont_touch instances (ODB-0383), and the floorplan's grid was connected while the revision pairs were
       already dont_touch: on the placed database of the first trial all 1,622 spare and revision cells had
       VDD and VSS open, which LVS would have failed.
     - serious
     - The spare step lifts the revision pairs' mark, connects the supplies, and only then marks the spare
       gates, buffers, ties and the pairs.
     - LVS of the sign-off run
   * - 57
     - Spare flops on the scan enable port's net slow every SE pin. After global placement ``scan_en`` is
       already a buffered tree, and 146 spare flops spread over the core on its root net gave -755 ps of setup
       at SS on 11,307 SE pins in the first trial.
     - serious
     - Each spare flop takes the scan enable net of its nearest scan flop.
     - the placement timing summary (-4.1 ps at SS, 1 endpoint, against -13.4 ps in release 1.1)
   * - 58
     - A cluster's clock taken by flop count alone gives ``pclk`` no spare flop, because its 90 flops are
       outnumbered by ``clk`` flops within 25 um everywhere.
     - minor
     - A clock that no cluster took gets a cluster at the centre of its own flops.
     - the spare step's log (clusters by clock: 70 ``clk``, 2 ``fb_clk``, 1 ``pclk``) and ``spare_reach``
   * - 59
     - The ECO route does not see every spacing rule against held wiring. With the untouched nets held as
       special wiring, the router reported 0 markers for the drill, and sign-off's routing check then found two
       Corner_Spacing markers on M2 between rerouted nets and held neighbours (``_016204_`` and ``_047944_``,
       ``_046951_`` and ``net11950``, run record drill_trial_a70c7b7).
     - serious
     - The stage checks each merged database with the router's checker (``drt::check_drc``) around the touched
       nets, against a check of the input over the same region, and routes the touched nets again with
       obstructions over every new marker on them, for at most four rounds. On the trial's database the first
       round found exactly sign-off's two markers and the second none.
     - routing of the drill's sign-off run (not run again yet)
   * - 60
     - Repair skips a net that case analysis holds constant. The flow holds ``test_mode`` at 0 as ``func`` does,
       and one test-mode term of the reset logic (``rst_n`` or not ``test_mode``), which synthesis of the new RTL
       put on an INVx1 with 57 loads, kept 0.91 ns of slew and 88 fF through every repair. Sign-off's
       ``electrical`` check failed on it in both modes (run record drill_trial_a70c7b7).
     - serious
     - The high-fanout repair after placement runs with ``test_mode`` free (commit 7619a4c). On the trial's
       placed database it buffered that net (4 buffers).
     - ``electrical`` of the release sign-off run
   * - 61
     - A metal-only change that leaves a cell with no connection, or connects one that had none, counts as a cell
       removed or added: such a cell drops out of the netlist. The drill's first run gave ``frozen`` figures of
       1 cell added (the spare tie-high) and 2 removed (the revision cells that were cut loose), with none moved.
     - moderate
     - Every spare tie-high has an open net of its own, and the drill's description swaps the nets of each
       revision pair.
     - ``frozen`` figures of the drill's sign-off run
   * - 62
     - ``rtl`` could not pair the registers of the patched RTL with the drill's ECO netlist (2,060 of 11,549 next
       states differ, 217 registers without a partner), while ``equiv`` proved that netlist against the
       resynthesized patched RTL (run record drill_trial_a70c7b7).
     - serious
     - Closed: the drill's full sign-off run on the release build (run drill_0e5eb48) passed ``rtl`` in
       2,228 s, 11,771 of 11,774 registers proved and 3 on 64 random runs with no difference, with the rest of
       the run beside it. Earlier, run again alone on the same inputs
       (``signoff run signoff/drill.toml --only rtl -j 1``), ``rtl`` passed in 1,414 s: 11,775 of 11,778
       registers proved and 3 on 64 random runs with no difference, the same three as in release 1.1. The
       failing result of the full run came from sign-off's second, optimised reading of the RTL (its run folder
       holds ``read_slang-optimised``, which merges and renames registers), taken after its first reading had run
       49 minutes beside the other checks; the run folder keeps nothing of the first reading, so why the check
       switched is not known. Two syntheses are not the cause, as first assumed.
     - ``rtl`` of the drill's sign-off run; ``rtl`` alone on the same database
   * - 63
     - The slew repairs at the tree and at global routing judge slew on estimates, and nothing repairs slew after
       detailed routing. In run route_b1d1008 one clock gate's enable, driven by a NOR2x1 over 80 um of wire
       (21.3 fF routed), reached 356 ps at SS against the 320 ps limit, and ``electrical`` failed in both modes.
     - serious
     - The flow's ECO stage (``flow/eco.tcl``) reads slew on the extracted parasitics and moves the driver of
       each pin over its limit one threshold-voltage flavor faster where its hold keeps 5 ps (commit 0e5eb48). On
       a scratch build of that commit it found exactly this pin and cleared it with one swap, setup and hold
       unchanged (+15.1 ps at SS, +2.8 ps at FF), and ``signoff run --only electrical`` on that build passed
       13 of 13 items. A slew margin at global routing was not taken: it would have changed every routed result
       after it without a measured need.
     - ``electrical`` of the release sign-off run (run route_0e5eb48: 13 of 13 items, worst slew 318.3 ps at SS on ``_165013_/B``; see row 66)
   * - 64
     - The planted fault ``slvt_over_share`` swapped every logic cell's master, and the database refuses that for
       the spare cells under dont_touch (ODB-0368), so ``faults`` failed in run route_b1d1008.
     - moderate
     - The fault's input skips cells under dont_touch (commit b324e2f); on that run's database it swapped 100,170
       cells and ``targets`` failed ``slvt_share`` at 98.6%.
     - ``faults`` of the release sign-off run (run route_0e5eb48: 9 of 9 planted faults caught, ``slvt_over_share``
       by ``targets: FAIL slvt_share``)
   * - 65
     - The ECO stage's retry puts routing obstructions over the first round's markers. On the build of
       route_b1d1008 two of them lay on the pin access of a touched net (the drill's reset net), and the second
       round left two shorts against the obstructions, so ``make drill`` stopped before its sign-off run.
     - serious
     - A marker whose obstruction on M1 or M2 would overlap a pin of a net being routed releases its other
       nets instead: they lose their wiring and are routed again with the touched nets, so that the router
       clears the marker between regular nets; clock and supply nets are never released, and the report lists
       the released nets and fails when one changes its pins or is a clock net (seen failing on a list with
       ``clknet_3_1__leaf_pclk`` added). On a scratch build of 0e5eb48 the drill's rounds found 7, 1 and 0 new
       markers, with 5 neighbours released and 3 obstructions (commit d0fd2d0). Releasing alone, tried first,
       needed all four rounds then allowed and 10 neighbours, so the stage now allows six.
     - ``make drill`` on the release build (run drill_0e5eb48: the stage passed after three rounds, and the drill signed off)
   * - 66
     - The slew pass of the ECO stage acts only on pins over the limit, and the flow keeps no slew margin. In run
       route_0e5eb48 the worst slew left at SS is 318.3 ps on ``_165013_/B`` against 320 ps, so a small change of
       the routing, or a sign-off reading a little apart from the stage's own, can bring a violation back.
     - moderate
     - Release 1.3 keeps slews 10% inside the limit in every ``repair_design`` and has the ECO stage's slew pass
       work to 304 ps (row 70, commit 5308236).
     - ``electrical`` of the sign-off run of release 1.3 (run route_de7831a: worst slew 288.2 ps at SS)

Release 1.3 cuts the workload power at SS. Its plan was read against the SRAM and cell Liberty files, the
sign-off power check, the tree stage and the ECO stage, and the trial builds turned up the last two rows.

.. list-table:: Findings of the power recovery
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - 67
     - The SRAMs' share was taken as fixed. Each SRAM's Liberty charges about 1.35 pJ on every clock edge
       whatever ``ce_in`` does, and every SRAM ran on an ungated leaf, so the ten drew 28.6 mW of clock power on
       top of the configured 25 mW, and a cut aimed at the standard cells could not reach 10% of the block.
     - serious
     - The target is on ``power_mw`` (at most 74.6 mW, a goal of the sign-off configuration), the power is split
       by class, unit and SRAM before any change (run power_0e5eb48), and each RAM wrapper clocks its macro
       through a clock gate enabled by ``ce_in`` (commit a0e5d84). The saving rests on the Liberty's model of
       the macros.
     - the power table of the sign-off run of release 1.3 (run route_de7831a: ``power_mw`` 61.628 mW and
       ``macro_power_mw`` 34.790 mW, SRAM clock and access 8.501 mW) against run power_0e5eb48 (82.886, 54.915 and
       28.626 mW)
   * - 68
     - Holding operands by enable would save nothing behind clocks that already stop, and ASAP7 has no enable
       flop, so each held register would get a 2:1 mux on its D input, in the lanes on ``digits_q``, the worst
       path before the ECO.
     - moderate
     - No operand holding. Register banks outside the gated units get a clock gate only where the power table
       shows clock-pin power on banks that load on few cycles: the table builder's coefficient bank (768 flops)
       and G hold bank (192 flops), each gate enabled by an existing register (commit 66dd20b). Nothing is added
       on a D input.
     - setup at SS on the lanes' paths in the trial and release records (run trial_d6f2cb9: +5.7 ps at
       ``digits_i``; run route_de7831a: +6.8 ps worst, at the solver's ``write_queue``)
   * - 69
     - The tree stage (6.7 ps) and the balance step (7.8 ps) correct the leaves behind clock gates with offsets
       taken from one routing, and new gated branches move them.
     - moderate
     - The release 1.3 RTL was built first to routing and extraction as a trial (run trial_a3e8a12), both
       offsets were measured there by leaf comparison at the inputs of the leaf drivers (tree stage 5.3 ps,
       balance step 9.5 ps) and committed in 0e5dd1d, and the release record compares the offsets of its own
       build with them.
     - the leaf comparison of the release record (run route_de7831a: 5.1 and 8.5 ps measured against 5.3 and
       9.5 ps committed) and the 40 ps clk skew of ``scripts/targets.tcl`` (33 ps)
   * - 70
     - A pass of threshold-voltage swaps for leakage would pick the long, slack-rich nets that sit nearest the
       slew limit, and release 1.2 passed slew by 1.7 ps (row 66), for a gain of at most 0.5 mW of the 1.0 mW
       that the cells leak.
     - moderate
     - No leakage swaps. Every ``repair_design`` of the flow keeps slews 10% inside the limit, and the ECO
       stage's slew pass works to 304 ps (commit 5308236).
     - the ECO log line with no pin over 304 ps, and the worst slew of ``electrical`` in the release record
       (run route_de7831a: ``eco slew: 2 swaps, 0 pins over 304 ps after``; worst slew 288.2 ps at SS)
   * - 71
     - A project script giving the power over part of the workload would have to simulate and annotate a power
       session of its own, a copy of the sign-off check, and the workload has no clean stretch with the
       learning path idle.
     - minor
     - ``signoff/fedaia_dpd_idle.toml`` includes the same files and sets the power check's window on the stretch
       from the refresh swap that ends the update to the end of the run (70,115 ns on), run with ``--only
       power`` and reported as learning idle with a table build at each swap, not as a target.
     - the learning-idle runs of releases 1.2 (run power_0e5eb48: 78.06 mW over 14,021.9 ns) and 1.3 (run
       route_de7831a: 59.30 mW over the same 14,021.9 ns)
   * - 72
     - One late leaf set the bar for the whole clk tree. The tree stage delays every leaf more than 24 ps before
       the latest to 12 ps before it, and in release 1.2 the latest leaf held seven spare flops only, so 593 of
       613 leaves got a delay buffer (3.6 mW, insertion 401 to 436 ps, run tree_0e5eb48).
     - moderate
     - Tried in a3e8a12: before the target was taken, the leaves within the window of the latest got faster
       leaf buffers and their shared parents a BUFx24_SL. It lowered the bar by 8 ps on the estimate, but the
       late leaves of that placement hang on a net driven from the corner of its box, which the estimate reads
       20 ps early, and the extracted spread was 51.0 ps (run trial_a3e8a12). Withdrawn in 0e5dd1d; open.
     - insertion, leaf delay buffers and clock power in the release record against release 1.2
   * - 73
     - A leaf delay buffer took every load of its leaf net. In the first trial of release 1.3 one leaf net also fed
       three leaf buffers of the solver's bank gate, whose branches were delayed with it, and their own delay
       buffers put 60 leaves at 440 to 452 ps (spread 73.5 ps at the tree stage).
     - serious
     - A delay buffer takes only the register clock pins of its leaf net, and a leaf still early after one buffer
       gets a second one in series (commit a3e8a12).
     - the tree stage log and the clk skew of the trial and release records (run route_de7831a: leaves of clk
       from 387.7 to 421.4 ps after the delays, clk skew 33 ps)
   * - 74
     - The setup repairs of the tree and global-route stages may remove a buffer after the design repair has
       run, and nothing repairs slew after them. In run trial_a3e8a12 the global-route repair removed a BUFx2 of
       32 scan-enable loads and left its driver, another BUFx2, with 50; sign-off read 51 scan-enable pins of
       the table builder over the limit, the worst at 370 ps.
     - serious
     - The setup repairs of both stages remove no buffer (commit d6f2cb9).
     - ``electrical`` of the release sign-off run, and the ECO log line with no pin over 304 ps (run
       route_de7831a: 13 of 13 items, no pin over 304 ps after the ECO stage)
   * - 75
     - The ECO stage stopped when the router itself left a DRC marker, before the merged database's DRC could
       release the neighbour. ``make drill`` on the build of route_de7831a stopped in its first round on one M2
       short between the revision net ``gen_bit[0].high`` and a held neighbour beside the new tie pair.
     - serious
     - A marker the router leaves in a round before the last goes to the DRC of the merged database like any new
       marker, and only the last round fails on it (commit 8d632d0). The drill's rounds then found 4, 5 and 0 new
       markers, with 4 neighbours released and 5 obstructions.
     - ``make drill`` on the release 1.3 build

Release 1.4 builds the clk tree shallower at its causes, with the outline of release 1.3; the RTL changes of the
release are the mends of the next section. Its plan was read against the tree stage, the leaf and balance steps, the
SRAM clock hook, the interface constraints and the tree records of releases 1.1 to 1.3; the first five rows are the
findings of that reading, and the two trials (runs trial_9bf7ce8_first and trial_49b1e02) turned up the next ones.
Rows 85 and 86 are the testbench mutants that have survived since release 1.0, and row 87 came from the first clean
run (route_75ee9b9).

.. list-table:: Findings of the shallower tree
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - 76
     - Leaves of spare flops alone set the bar, so 300 delay buffers were out of reach. Release 1.2 delayed 593 of
       613 leaves behind a latest leaf of seven spare flops alone on 83.6 um of leaf net (run tree_0e5eb48), and
       the centroid step never touches such a leaf, since it moves only buffers that drive buffers.
     - serious
     - After the tree is built, a spare flop on a leaf net with no functional register joins the leaf net of the
       nearest functional register of its clock that no clock gate feeds, and a leaf buffer left without
       registers goes (commit 9bf7ce8). The spare flops stay clocked, scanned, in their clusters and in the skew
       target. In run trial_9bf7ce8_first 14 spare flops of two leaves moved, up to 67.8 um, and the leaves that
       took them became the latest (row 78). Since 12566a7 a spare flop joins only within 40 um of a functional
       register of the leaf (row 87), and the few beyond stay on a leaf of their own.
     - the tree stage log and the latest leaves of the trial and release records
   * - 77
     - The 410 ps latest arrival needed the balance buffers on the register trunk, which the plan left optional.
       The leaf rule only adds delay, and the 59.5 ps of those buffers matched the depth of the gated branches:
       each clock gate, an ICGx1 of the RVT flavor, drove a BUFx24 root of its branch.
     - serious
     - Each of the 30 clock gates of clk that drives only its branch root becomes an ICGx8DC in the root's place,
       and the root goes; then the register trunk's balance buffers go one at a time while that brings the
       register leaves' median nearer the gated leaves' (commit 9bf7ce8). Both went in each build
       (``delaybuf_16_clk`` and ``delaybuf_15_clk``), and the tree stage's mean clk arrival fell from 379.7 to
       321.2 ps at SS in run trial_49b1e02.
     - latest arrival and tree levels in the trial and release records
   * - 78
     - With the spare leaves gone, the spread's tail still set the bar. In run trial_9bf7ce8_first the latest
       leaves held spare flops on 55 to 113 um of leaf net behind a BUFx8, or sat last on the solver's lane-gate
       branches; the bar stood 5.6 ps after the next leaf and 428 leaves were delayed.
     - serious
     - A tail step before the leaf delays (commit 9bf7ce8): the leaves within 6 ps of the latest get the next
       faster leaf driver, one step a round, and a round that brings the latest less than 1 ps earlier is taken
       back and ends the step. The tail step of a3e8a12 (row 72) also resized the leaves' parents and took the
       whole 24 ps window; this one takes 6 ps and leaf drivers only, after the centroid move.
     - the tree stage log and the extracted skew of the trial and release records (run trial_49b1e02: 55 steps,
       55 delay buffers, clk skew 34 ps extracted after the ECO's balance)
   * - 79
     - The leaf rule's window was not derived from the estimate's error. A 24 ps window gave 35.3 ps of extracted
       spread in release 1.3, so the error adds about 11 ps.
     - moderate
     - The window is 26 ps and the target its middle (commit 9bf7ce8), which leaves about 3 ps of the 40 ps limit
       at the error of release 1.3.
     - the clk skew of ``scripts/targets.tcl`` in the trial and release records
   * - 80
     - The SRAM clocks stay put while the registers around them lose their delay buffers. Each SRAM gate hangs one
       level above the nearest ungated register leaf, about 40 ps before the delayed registers of release 1.3,
       and the hold at the SRAM inputs and the setup of the table read rely on that.
     - serious
     - After the leaf delays, each SRAM's clock is set against the mean arrival of the registers of its clock that
       launch into it and capture from it (commit 9bf7ce8): an SRAM whose lesser gap falls short of 19 ps (the
       mean of release 1.3's at the tree stage) gets its clock buffer one level higher where that brings the gap
       nearer 19 ps. The six table banks were raised in both trials; the coefficient RAM was not, since one level
       gave 36.5 ps. ``scripts/sram_pins.tcl`` gives the clock against its registers, setup and hold at the
       pins and the hold buffers at the inputs, at SS and FF.
     - the SRAM pin tables of the trial and release records against release 1.3 (run trial_49b1e02: 110 hold
       buffers at SRAM inputs against 201, worst hold at FF 3.2 ps at ``u_coef.u_macro/addr_in[7]`` against
       8.4 ps)
   * - 81
     - The mean clk arrival moves, and with it the interface. Port budgets count from the mean register arrival,
       and the integration notes asked the chip to balance its neighbours to 384.6 ps at SS; a neighbour balanced
       to release 1.3 would clock after the block's new mean, and the east outputs, closed with a minimum
       external delay of 0, could change before its edge at FF.
     - serious
     - The release record gives the mean clk arrival at SS and FF beside release 1.3's, and the integration notes
       state it as a changed figure that the chip must balance to; the views are built and checked again.
     - the release record, the views and ``make check-views``
   * - 82
     - The port budgets' reference register was chosen before the leaf delays. ``flow/cts_post.tcl`` read the SDC,
       which picks the register nearest the mean arrival, before inserting the delays; with part of the leaves
       delayed the reference can be off by about 10 ps at SS, and an 8 ps error of this kind gave -8.6 ps of hold
       at sign-off before (row 49).
     - serious
     - The tree stage reads the SDC again after the leaf delays and the SRAM step, before the scan order and the
       repairs (commit 9bf7ce8).
     - the port paths of the release sign-off run
   * - 83
     - The repairs work to 0 ps of setup on estimates, so the routed block keeps only what the estimate error
       leaves: +6.8 ps at SS in release 1.3, and -6.0 ps before the ECO in run trial_9bf7ce8_first, against the
       goal of at least +15 ps.
     - moderate
     - The ECO stage's setup swaps work to 16 ps on extracted parasitics (commit 75ee9b9), and the sign-off
       configuration has a goal of ``setup_slack_func_SS_ns`` at least 0.015 beside ``power_mw`` at most 61.63.
     - the ECO log and the goals of the release sign-off run (run trial_49b1e02: +16.2 ps after the ECO's 9
       swaps for setup and hold)
   * - 84
     - A what-if on a tree database read each delayed leaf at its delay buffer's input, which carries one buffer
       input instead of the leaf's flops, and so counted 245 leaves to delay where the tree stage then delayed
       55.
     - minor
     - None in the flow: the tree stage judges leaves before any delay buffer is in. The trial record gives the
       tree stage's count, not the what-if's.
     - run trial_49b1e02
   * - 85
     - Mutant 94 of the testbench's control draw (``align_base[5]`` of the sweep control stuck at 0,
       ``rtl/dpd_sweep_ctrl.sv`` line 145) has survived since release 1.0. At three lanes that bit is set only in
       the last of the eleven alignment sweeps, and is read once more at that sweep's end to set up a sweep that
       never runs; the mutant changes only the feedback capture RAM's address (1 for 9) for about 66 cycles
       while the sequencer waits for the lag, with that RAM's ``ce_in`` low and its clock gated off.
     - minor
     - None: the testbench is locked, and no port shows the change, since it reaches only the pins of an idle
       RAM, which a port-level test may not probe. A side-by-side simulation of the original and mutated sweep
       control at three to six lanes, outside the repository, differed only in that address while the RAM was
       idle. The mutant stays a listed survivor; it is not shown equivalent by proof (the mutation check's
       proof gave no verdict).
     - the mutation check of each release sign-off run
   * - 86
     - Mutant 109 of the control draw (the ``!wr_rst_n`` term stuck at 0 in the clock-gate enable of word 3 of the
       feedback FIFO, ``rtl/dpd_fb_fifo.sv`` line 91) has survived since release 1.0. During a write-side reset
       word 3 keeps its old content while the other words take ``fb_tdata``; after the reset both pointers start
       at 0 and only pushed words are popped, so word 3 is read only after the fourth push has overwritten it,
       and until then its content reaches only the capture RAM's write-data pins with ``we_in`` low.
     - minor
     - None: the testbench is locked, and under the specified clocks in functional mode no port shows the
       difference; a side-by-side simulation of the FIFO behind its reset synchronizers with 2,000 reset pulses
       in traffic, outside the repository, popped the same data in four seeds. With ``test_mode`` high and a
       reset shorter than one ``clk`` period, which the specification does not define, the popped data did
       differ. The mutant stays a listed survivor.
     - the mutation check of each release sign-off run
   * - 87
     - A spare flop far from every functional register of its clock stretched the leaf that it joined. In run
       route_75ee9b9 the two spare flops of cluster 45, in the die's south-east corner, joined a leaf whose
       nearest register lay 66.5 um away; the leaf net grew to 84.6 um with 25 loads, and their clock pins
       reached 61.0 ps of slew at TT against sign-off's 60 ps, with the leaf driver already a BUFx16f_SL
       (60.6 ps with a BUFx24_SL in a what-if). Neither trial ran sign-off's clock check.
     - serious
     - A spare flop joins a functional leaf only within 40 um of one of its registers, the tree builder's leaf
       cluster diameter, so that the join adds no more wire than a leaf may span; beyond that it stays on its
       own leaf, which the tail step speeds up if it comes last (commit 12566a7). On the tree stage of that
       commit 9 spare flops joined and 5 stayed on 2 leaves of their own.
     - ``clocks`` of the release sign-off run (clock slew at TT)

Defects against the documents
=============================

Release 1.4 also mends six defects that were found by reading the RTL and the hand-off views against the
interface description, the specification and the requirements. Each RTL defect has a check in the testbench that
failed on the RTL of release 1.3 and passes on the mended RTL, and the SDC defect has a check in ``make
check-views``.

.. list-table:: Defects against the documents
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - 88
     - PIVOT_FLOOR kept 23 bits. Written all ones it read 0x007FFFFF, and the solver took a floor shift of 63
       from any bit above [5:0], so PIVOT_FLOOR 0x2A (field 10, bit 5 set) let a constant-envelope tone update
       where 0x0A ends in PIVOT.
     - serious
     - The register, its read-back and the solver's floor shift are the field [4:0] alone.
     - bench run test=guard_tone (``check_pivot_floor``), and test=actuator's read-back of all ones
   * - 89
     - After a short ``presetn`` pulse the next APB access completed with the old access's acknowledge, with no
       wait state, and was never carried out. The slave took the acknowledge on the edge on which its
       synchronized reset asserted, and ``pready`` fell only one edge later.
     - serious
     - ``pready``, ``pslverr`` and ``irq`` are held low by the synchronized reset itself, and a waiting request
       whose access has left the bus is withdrawn unanswered.
     - bench run test=reset_side (``check_presetn_pulse``, 15 pulse places across a waiting write)
   * - 90
     - An ``fb_rst_n`` pulse in the CAP_DELAY wait moved the reference window by the length of the FIFO read
       side's reset, its release synchronizer and guard included (34 samples for a 30 ns pulse), because the
       wait counted only while the FIFO was out of reset.
     - serious
     - The wait counts every output sample. A window whose first sample comes while the FIFO is in reset is
       dropped with DROPPED.
     - bench run test=reset_side (``check_fb_reset_in_wait``: 30 ns and 0.4 ns pulses, and the reset held
       across the first sample)
   * - 91
     - A register write that met a short ``rst_n`` pulse ended with PSLVERR and still took effect (8 of 23 such
       writes in a sweep of 40 pulse places). The core left its reset within about 7 ns, before the pclk view of
       the reset asserted, and carried out a request that the pclk side then ended with PSLVERR.
     - serious
     - After its reset the core side takes no request until it has seen the pclk view of the reset assert and
       release, through a synchronizer into clk.
     - bench run test=reset_core (``check_rst_n_pulse_access``, 40 pulse places across a write of FB_TIMEOUT and
       a W1C write of STATUS)
   * - 92
     - CAP_DELAY 0xFFFD to 0xFFFF started the window at N - 3 to N - 1, on the old tables, because the wait was
       formed in 16 bits and wrapped when CAP_DELAY and the samples still ahead of ``m_axis`` reached 2^16.
     - serious
     - The wait has 17 bits.
     - bench run test=abort (``check_cap_delay_top``, CAP_DELAY 0xFFFF exactly and 0xFFFD)
   * - 93
     - The hand-off SDC of both modes sourced the sign-off installation's SDC helper and set every port budget
       with its ``at_mean_arrival``, so in an STA session without that installation every input and output delay
       was lost. ``make check-views`` read the file where the helper exists.
     - serious
     - ``make views`` writes each mode's SDC with the reference pins that the helper picks on the final database
       written in, and ``make check-views`` reads both files in a session without the helper.
     - ``make check-views`` of the release build, and the planted fault of the release run
   * - 94
     - After a late swap, the wait counts the ``m_axis`` samples from the cycle after the swap's state change,
       which comes in the cycle after edge a + 6, a being the edge that accepts F, the first sample on the new
       tables. It counts from the sample accepted at edge a - 4 or later (F - 4 at one sample a cycle), so a
       CAP_DELAY below 4 starts the window on up to four samples of the old tables (a directed simulation outside
       the repository, CAP_DELAY 3 at one sample a cycle: F 8015, window from 8014). The documents gave no lowest
       CAP_DELAY.
     - minor
     - The block is unchanged, since a late swap arises only from a sender that breaks the message rules. The
       specification's Capture section states the count by the edges at the ports, the first counted sample F - k
       (k the samples accepted at edges a - 4 to a - 1, 0 to 4), and that a CAP_DELAY of 4 or more keeps the window
       on the new tables at any input rate.
     - documented. A directed simulation outside the repository compared the first word written to ``u_cap_ref``
       with the ``m_axis`` samples in 18 runs at three and six lanes (CAP_DELAY 1,500 to 1,800, N 200 to 500
       samples before the message): window from F - 4 + CAP_DELAY at one sample a cycle, F - 3 + CAP_DELAY at
       the bench's nominal rate and with irregular bubbles. No bench run covers it.
   * - 95
     - The first clean run of the mends (route_86a85dc) measured 54 ps of clk skew on extraction. The 17
       latest leaves hung under two register-tree buffers that came about 21 ps after their level's mean, and
       they launch paths with 10 to 14 ps of hold, so the ECO stage's leaf swaps, which kept 12 ps, could not
       speed them. The earliest leaves capture paths with 9.8 ps of hold.
     - serious
     - The ECO stage moves a whole branch one flavor when all its leaves lie within 20 ps of the latest or the
       earliest register, before the leaf swaps, and both keep 9 ps on the checks that a move shortens; the
       hold swaps after them repair what a move leaves under 1 ps.
     - ``targets`` of the release run (clk skew)
   * - 96
     - ``make views`` measured clock-to-output at the first load index of the raw timing model, so two
       outputs whose drivers' Liberty has another index had no flat timing, and the models were not written
       (route_86a85dc).
     - minor
     - The sweep takes every load of every delay table of the raw model.
     - ``make views`` and ``make check-views`` of the release build
