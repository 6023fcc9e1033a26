=========================
Fedaia-DPD specification
=========================

Fedaia-DPD predistorts one transmit chain of a 5G handset transceiver. It takes one 32-bit I/Q sample a cycle
at 1.0625 GHz on the west edge, multiplies each sample by magnitude-indexed complex gains for three memory taps,
and hands the result to the DAC interface on the east edge exactly 12 cycles later. While the chain transmits, the
block captures its own output and the PA feedback, fits new coefficients by least squares, blends them into the
coefficient set of the gain state in use and rebuilds the tables. The MIPI RFFE sequencer tells it ahead of time
which gain state the PA enters and on which sample, and the block swaps tables on exactly that sample.

The block is one flat level, ``fedaia_dpd``, on ASAP7, built with three learning lanes (``LANES`` = 3). The
transceiver places two instances, one per transmit chain, so every figure here is for one instance. Ports,
registers and the rules that software and the sequencer must follow are in the Fedaia-DPD interface description,
and the chip-level hook-up of the two instances in the Fedaia-DPD integration notes.

Function
========

Model
-----

We use the generalized memory polynomial of Chani-Cahuana, *Digital Compensation Techniques for Power Amplifiers*,
section 2.2, equation 2.4, with nonlinear order P = 5, memory length M = 3 (taps m = 0, 1, 2) and one lagging
cross-term:

* aligned terms ``a(p,m) x(n-m) |x(n-m)|^(p-1)`` for p = 1 to 5 on every tap (15 coefficients)
* cross-terms ``b(p,m) x(n-m) |x(n-m-1)|^(p-1)`` for p = 2 to 4 on every tap (9 coefficients)

The cross-terms are the l = 1 terms of equation 2.4, with the envelope of the previous sample. We keep orders 2 to 4
only, so the model has 24 complex coefficients. Magnitudes are taken relative to full scale (``|x|`` = 32768 is 1.0).

Every term of one tap shares the factor x(n-m), so the output is::

    y(n) = sum over m of x(n-m) * (G_m(idx(n-m)) + C_m(idx(n-m-1)))

with the tap gain G_m(i) = sum over p of a(p,m) r_i^(p-1), the cross-term gain C_m(i) = sum over p of b(p,m)
r_i^(p-1), and r_i = (2i+1)/256, the centre of magnitude bin i. Each tap therefore needs one table read and one
complex multiply per sample, in the way that a lookup-table predistorter applies one complex gain per cell
(Gilabert et al., *FPGA Implementation of an LMS-based Real-Time Adaptive Predistorter for Power Amplifiers*,
section II).

The coefficients of one tap are stored in slot order, and the same numbering serves as the basis index of the
least-squares problem (j = 8m + q).

.. list-table:: Coefficient slots
   :header-rows: 1

   * - slot q
     - coefficient
     - basis term
   * - 0 to 4
     - a(q+1, m)
     - ``x(n-m) |x(n-m)|^q``
   * - 5 to 7
     - b(q-3, m)
     - ``x(n-m) |x(n-m-1)|^(q-4)``

Learning is indirect (Chani-Cahuana, section 5.1). The block fits a postdistorter that maps the PA feedback y to
the actuator output z that produced it, and copies the result into the predistorter. The feedback receiver is
expected to deliver y at the scale of z, so the block applies no normalization gain of its own. Because each fit
maps the measured y to the z that produced it, the tables in use while a window is captured do not bias the fit,
and a refresh swap inside a capture window is harmless. A change of PA gain state is not, because the PA itself
changes.

Magnitude index
---------------

The index of a sample with signed 16-bit I and Q is::

    idx = 127 when s >= 2^30, otherwise isqrt(floor(s / 2^16)), with s = I^2 + Q^2

This equals ``min(127, floor(|x| / 256))`` exactly. For any real v >= 0 and integer k, k <= sqrt(v) holds exactly when
k^2 <= floor(v), so floor(sqrt(floor(s / 2^16))) = floor(sqrt(s) / 256). Below the clamp, floor(s / 2^16) is
under 2^14 and its root fits 7 bits. At s >= 2^30 the magnitude is at least 32768, whose bin would be 128, and the
clamp folds it into bin 127 (only the corners of the I/Q square reach it).

The root is taken in two steps, each a set of parallel compares rather than a chain of trial subtractions. The top
four root bits R are the largest r with r^2 <= s[29:22], found by comparing those eight bits with the fifteen
squares 1 to 225 at once. The last three bits are the largest r in 0 to 7 with 16Rr + r^2 <= 64 (s[29:22] - R^2) +
s[21:16], again seven compares at once.

Tables and their build
----------------------

Each tap has two 128x64 banks. Word i of a bank holds G_m(i) and C_m(i), each as signed Q1.14 I and Q
(1.0 = 16384), so one read gives the gain for this sample and the cross-term gain that the next sample needs. One
bank of every tap is active and the other idle, under one select bit common to all taps.

The builder evaluates both polynomials by Horner's rule for every index, with r = 2i + 1 (the bin centre times
256) and coefficients in Q3.12 shifted to Q1.14:

* G: acc = a5 << 2, then four times acc = ((acc * r + 128) >>> 8) + (a_p << 2) for p = 4, 3, 2, 1, then G = sat16(acc)
* C: acc = b4 << 2, then acc = ((acc * r + 128) >>> 8) + (b_p << 2) for p = 3, 2, then acc = (acc * r + 128) >>> 8,
  then C = sat16(acc)

I and Q are evaluated separately in a 21-bit signed accumulator with no saturation before the last step. Word i of
each idle bank receives {C.Q, C.I, G.Q, G.I}, high to low.

A build first reads the state's 24 coefficients from the coefficient RAM, then runs one complex-by-real MAC per tap.
A Horner step takes two cycles before its result feeds the next step of the same word, so two words are in flight,
one on even and one on odd cycles. Each word costs seven steps (four for G, three for C), so the 128 words take
896 cycles, and with the 24 reads and the pipeline a build takes about 930 cycles. The budget is 1,200 cycles from
the message (or from the moment a waiting message leaves the queue), waits for a blend burst included. The builder
never writes while a swap is armed or pending.

Units
=====

.. list-table:: Units
   :header-rows: 1

   * - unit
     - RTL
     - job
   * - actuator
     - ``dpd_actuator``, ``dpd_index``, ``dpd_cmul``, ``dpd_booth_encode``, ``dpd_mul_csa``
     - input register, magnitude index, sample history, three complex multipliers, tap sum, rounding
   * - table banks
     - ``dpd_table_banks``
     - six 128x64 banks, bank select and swap, cross-term history
   * - table builder
     - ``dpd_table_builder``, ``dpd_horner_mac``
     - Horner evaluation of the 24 coefficients into the idle banks, one complex-by-real MAC per tap
   * - scheduler
     - ``dpd_scheduler``
     - RFFE messages, build order, swaps, refresh
   * - coefficient port
     - ``dpd_coef_port``
     - arbitration of the coefficient RAM between builder, blend and APB
   * - capture
     - ``dpd_capture``, ``dpd_fb_fifo``
     - reference and feedback windows, start, drop and time-out, feedback FIFO, reference energy
   * - basis front end
     - ``dpd_basis``
     - magnitude powers of the feedback samples, operands of the lanes
   * - lanes
     - ``dpd_lane`` (LANES instances)
     - 12-bit complex MAC with 40-bit accumulators each
   * - sweep control
     - ``dpd_sweep_ctrl``, ``dpd_sweep_walk``
     - alignment, Gram and right-hand-side sweeps, lag decision, normal-equation writes
   * - solver
     - ``dpd_solver``, ``dpd_solver_round``, ``dpd_rsqrt``
     - Cholesky and substitutions on the lanes, reciprocal square root
   * - blend
     - ``dpd_blend``
     - 24 read-modify-writes into the coefficient RAM
   * - learning top
     - ``dpd_learning``
     - capture and normal-equation RAMs, lane operand multiplexer, clock gates of the learning path
   * - registers and APB
     - ``dpd_regs``, ``dpd_apb``
     - register file, APB4 slave, handshake, interrupt

SRAMs, clock gates and synchronizers sit behind the wrappers ``dpd_sram_*``, ``dpd_clock_gate``, ``dpd_sync`` and
``dpd_reset_sync``.

The rule for the lane count takes the count in 3 to 6 whose cell count is nearest 50,000. Every count
synthesizes well above that, and one lane with its operand paths costs about 11,000 cells, so the smallest accepted
count, 3, is taken. The RTL default and CONFIG.LANES are 3, and the frozen netlist has 106,235 cells (run
route_f843e90).

The RTL accepts 3 to 6 lanes. The sign-off bench runs the shipped three lanes, and ``make bench-lanes4``, which
CI runs, builds the same testbench at LANES = 4 and runs all twelve of its tests. Every test also passes at five
and six lanes. The workload figures are:

.. list-table:: Workload run of the testbench by lane count
   :header-rows: 1

   * - LANES
     - GRAM_CYCLES
     - LANE_CYCLES
     - UPDATE_CYCLES
   * - 3
     - 51,200
     - 56,955
     - 63,649
   * - 4
     - 38,400
     - 42,798
     - 49,016
   * - 5
     - 31,232
     - 34,943
     - 40,906
   * - 6
     - 25,600
     - 28,721
     - 34,610

Above three lanes the solver and the alignment sweeps take the extra interlocks described under `Solve and
guards`_ and `Alignment`_. At three lanes the parameter switches them off, except the wait of a diagonal load for
its pivot, which every lane count needs.

Actuator
========

The actuator is twelve registers in series. A sample accepted on ``s_axis`` at edge t appears on ``m_axis`` at
edge t + 12, and ``m_axis_tvalid`` is the accept strobe delayed by exactly 12 cycles. The pipeline never stalls.
Only the history registers, x(n-1), x(n-2), idx(n-1), idx(n-2) and the three cross-term halves C_m, advance on
accepted samples, so a bubble at the input leaves a bubble at the output 12 cycles later.

No stage holds a carry-propagate add wider than 18 bits. The squares, the products and the tap sum stay in
carry-save form across registers, and each final add is split over two stages.

.. list-table:: Actuator registers
   :header-rows: 1

   * - register
     - work before it
     - RTL
   * - 0
     - ``s_axis`` input register (data and valid)
     - ``dpd_actuator``
   * - 1
     - I^2 and Q^2 as radix-4 Booth products, each left as a carry-save pair (four rows)
     - ``dpd_index``
   * - 2
     - two 3:2 levels take the four rows to two, the low 16 bits are added, and only their carry goes on beside the
       two high halves
     - ``dpd_index``
   * - 3
     - high halves and carry added (s[31:16]), clamp flag, root bits 1 to 4 and their remainder
     - ``dpd_index``
   * - 4
     - root bits 5 to 7, index register, sample number (the address stage)
     - ``dpd_index``, ``dpd_actuator``
   * - 5
     - address flight to both banks of every tap through the bank-select mux (the SRAM input latch is this register)
     - ``dpd_table_banks``
   * - 6
     - bank read, bank mux, G + C add into the 17-bit complex summed gain g_m, and the sample and its history as
       Booth digits
     - ``dpd_table_banks``, ``dpd_actuator``
   * - 7
     - the twelve real products (xI gI, xQ gQ, xI gQ, xQ gI per tap), each as Booth partial products reduced to a
       carry-save pair
     - ``dpd_cmul``
   * - 8
     - three-tap sum of the twelve pairs and the rounding constant 2^13 per component, five 3:2 levels, left in
       carry-save form (36 bits)
     - ``dpd_cmul``
   * - 9
     - low 18 bits of the sum added, carry into bit 18 kept beside the high rows
     - ``dpd_actuator``
   * - 10
     - high rows added, y = sat16 of bits 35 to 14 per component
     - ``dpd_actuator``
   * - 11
     - ``m_axis`` output register
     - ``dpd_actuator``

Stages 8 to 10 therefore give y = sat16((acc + 8192) >>> 14) with acc = p_0 + p_1 + p_2 and p_m = x(n-m) * g_m.
The complex multiply is re = xI*gI - xQ*gQ, im = xI*gQ + xQ*gI. C_m for sample n is the C half of sample n-1's read
of tap m, kept in a history register, so each tap is read once per sample. The history registers reset to zero.

Until the first table set has been swapped in after ``rst_n`` (TABLES_VALID low), g_0 = 16384 and g_1 = g_2 = 0,
so the actuator passes x unchanged at the same latency. While TABLES_VALID is low every read loads zero into the
cross-term history, except the swap's read of both banks, so the first sample on the new tables takes its
cross-term halves from the new bank as at every swap.

The sample number is the count of accepted ``s_axis`` samples since the first sample after ``rst_n`` was released,
modulo 2^16, starting at 0. The actuator numbers the samples as they enter register 4 and keeps ``addr_count``,
the number of the next valid sample to get there. A swap armed for sample N works at that stage:

* When a valid sample numbered N-1 is at the address stage, both banks of every tap are read with its addresses,
  and its cross-term half for sample N is taken from the idle bank, which holds the new tables.
* When sample N is at the address stage, the select bit flips for that sample, TABLES_VALID becomes 1 and the
  scheduler is told that the swap is done.

The first sample on the new tables needs the cross-term half of its predecessor's read of the new bank. A swap
therefore takes effect only at an accepted sample whose previous accepted sample read both banks of every tap after
the build's last write. A swap ordered "now" (late or refresh) follows the same rule with two samples: the next
valid sample at the address stage reads both banks and still runs on the old tables, and the valid sample after it
is the first on the new tables. Bubbles between the two change nothing, because the history advances only on
accepted samples.

While a swap is armed or pending the builder is idle, so both banks of a tap take the sample address and the swap
comparison stays out of the address path.

Learning
========

One update runs capture, alignment, Gram and right-hand-side accumulation, solve, blend, build and swap. Only one
update is solved at a time, but the next capture may start while the previous update solves.

Capture
-------

While LEARN_EN is set and a table set is live (TABLES_VALID), a capture starts after each start event:

* a PA state change, that is the swap of an RFFE message, even to the state already in use
* the end of an update (blend finished, or the update dropped or aborted)
* the rising edge of LEARN_EN

After a PA state change on time the reference window starts with output sample N + CAP_DELAY, N being the
effective sample of the swap. After any other event the wait skips CAP_DELAY output samples, counted from a cycle
that the event sets, and the window starts with the next one:

* A late swap is counted from the samples accepted at edge a - 4 or later, F being the first sample on the new
  tables and a the edge that accepts it. F is at the address stage in the cycle after edge a + 4, the banks report
  the swap at edge a + 5, and the state change follows in the cycle after edge a + 6. In that cycle ``m_axis``
  carries the sample accepted at edge a - 5, and the wait counts the ``m_axis`` samples of the cycles after it:
  those that leave at edge a + 8 or later. The window starts with output sample max(N, M) + CAP_DELAY, M being the
  first counted sample. M is F - k, k being the number of samples accepted at edges a - 4 to a - 1: F - 4 with a
  sample every cycle, and one sample nearer F for each of those edges without one, down to F itself. With N at or
  before M and CAP_DELAY below k, the window's first k - CAP_DELAY samples therefore run on the old tables; a
  CAP_DELAY of 4 or more keeps the whole window on the new tables at any input rate.
* UPDATE_DONE, WEAK and PIVOT are counted from the first cycle in which their STATUS bit reads set, and DROPPED,
  FB_TIMEOUT and ABORTED from the cycle before it. A drop or abort by a PA state change is that state change.
* The rising edge of LEARN_EN is counted from the second cycle after the one in which the core takes the CTRL
  write, inside that APB access.

A start event during the wait restarts it. No capture starts before the first table swap after ``rst_n``, so the
first RFFE swap is the first start event even when LEARN_EN is already set. Clearing LEARN_EN stops new captures,
while a capture or update already under way runs to its end.

The update belongs to the PA state, the state of the latest RFFE swap that took effect, as it is at the start of
the reference window. It blends into that state's coefficients even if a later message has already named another
state. Captures are tagged, started and aborted by the swap that takes effect at the address stage (the scheduler's
``state_change``), never by the arrival of a message, and the latest message only chooses builds. A late swap moves
the tables later than sample N, and its state change comes with that swap, so it drops or aborts any capture that
overlaps it.

An update end starts a capture, or restarts a waiting one, only while no capture is running or held. A capture is
held from its last feedback word until the sweeps of its update release the capture RAMs, so no capture starts
while an update still needs them. An update that ends while another capture is held starts nothing, and the
held capture's own update end is the next start event.

The reference window is 512 consecutive ``m_axis`` samples z, four to a 128-bit word of ``u_cap_ref``. During the
capture the block also accumulates the reference energy E = sum of zi12^2 + zq12^2 with z12 = z >>> 4.

The feedback arrives on ``fb_clk`` as 64-bit words of two samples and crosses into ``clk`` through an 8-word
asynchronous FIFO with Gray pointers. Outside a capture the core side pops and discards every word. The feedback
window starts FB_DELAY/2 FIFO words after the reference window starts and takes 274 words, 548 samples: 512
samples plus 32 lags plus three samples of tap history, rounded up to whole words. No basis value is therefore
padded. Inside the window the core side pops two words a cycle and writes them as one 128-bit word of
``u_cap_fb``. If the feedback window is not full FB_TIMEOUT cycles after the reference window started, the capture
is dropped with FB_TIMEOUT.

A PA state change between the first reference sample and the last feedback word drops the capture (DROPPED).
``fb_rst_n`` drops it too. The CAP_DELAY wait counts every output sample, also while the FIFO is in reset, so a
``fb_rst_n`` pulse in the wait leaves the window where it was. A window whose first sample comes while the FIFO's
read side is in reset starts and is dropped in the next cycle with DROPPED, and no update is made. As after any
drop, a new wait begins while LEARN_EN is set.

Alignment
---------

For each lag L = 0 to 31 the lanes accumulate corr(L) = sum over t = 0 to 127 of conj(z12(t)) * y12(t + L + 3),
with y12 = y >>> 4 and y indexed by its position u in the feedback window. With re and im the 40-bit components,
the metric is::

    m(L) = (re >>> 12)^2 + (im >>> 12)^2

(each shifted component, rounded down, a 28-bit signed value, m unsigned and at most 57 bits). The largest m wins,
and ties go to the smaller lag. The sum ``|re| + |im|`` is not used, because it depends on the loop phase by up to a
factor of sqrt(2), and on an oversampled signal the neighbouring lags correlate within a few percent of the true
one, so the sum can pick a lag one sample off. ``model/test_model.py`` keeps a set of windows in which the sum
misses and requires the squared metric to find every true lag. Sweep k gives lag k * LANES + lane to each lane and
streams 127 + LANES feedback samples for the staggered lags, so the alignment takes ceil(32 / LANES) sweeps. Sweep
control forms the metrics one at a time behind the sweeps, each in 19 shift-and-add steps that square both
components at once. The writer spends 23 cycles on each metric and must be idle again when the next sweep ends, so a
sweep lasts at least 23 x LANES cycles. Only six lanes are affected, and their sweeps end with five idle cycles (138
instead of 133).

The true loop delay D, in samples from ``m_axis`` to the FIFO output, must satisfy FB_DELAY + 3 <= D <= FB_DELAY +
34 for the search to find it.

Basis and normal equations
--------------------------

The basis front end computes idx_y(u), the magnitude index of feedback sample u (the same function as the
actuator's), and the constant powers rpow_k(i) = min(4095, floor(((2i+1)^k * 4096 + 256^k / 2) / 256^k)) for
k = 1 to 4. For reference sample t at lag L the feedback sample is n = t + L + 3, and the basis value j = 8m + q is,
per component and 12 bits signed:

* q = 0: phi = y12(n-m)
* q = 1 to 4: phi = (y12(n-m) * rpow_q(idx_y(n-m))) >>> 12
* q = 5 to 7: phi = (y12(n-m) * rpow_(q-4)(idx_y(n-m-1))) >>> 12

The lanes then accumulate

* the Gram matrix R[j][k] = sum over t = 0 to 511 of conj(phi_j) * phi_k for j <= k, 300 entries
* the right-hand side b[j] = sum over t of conj(phi_j) * z12(t), 24 entries

The right-hand side is summed first, then the 24 diagonal and the 276 off-diagonal entries, as described in
`Sweep order`_.

The storage shift s is the smallest s >= 0 with (max(E, max_j R[j][j]) >> s) < 2^31, and every stored component is
acc >>> s in 32 bits. One shift fits every entry, because ``|R[j][k]|`` is at most the largest diagonal and, by the
Cauchy-Schwarz inequality, ``|b[j]| <= sqrt(R[j][j] E) <= max(E, R[j][j])``.

Sweep control stores every entry as the solver's 23-bit operand, {Q, I} in bits [45:0] of the entry, so the solver
never converts an entry. The diagonal entries are written at full width until s is known. Sweep control then works
out the normalization of `Solve and guards`_ (D, WEAK, the loading and t) and converts the 24 diagonal entries in
one pass. The off-diagonal entries are converted as they are written. The right-hand side is summed before the
diagonal sets s, so each of its sums is written at full width, {Q[39:0], I[39:0]}, into spare word 192 + j. A last
pass after the off-diagonal sweeps reads it, applies s and converts it into entry 300 + j once its shift tb is
known. The largest magnitude for tb is gathered before s is known and shifted afterwards, which is exact because
every component fits 32 bits after the shift. The two passes take about 145 and 170 cycles. WEAK, t and tb go to
the solver with the done of the sweeps.

Each lane is a 12-bit complex MAC with 40-bit I and Q accumulators. An operation sampled at edge t has its product
registered at t + 1 and is accumulated at t + 2. The operands can be conjugated, the product shifted left by 11 or
negated, and the accumulator cleared. A conjugate is formed by folding the sign into the products, so a Q part of
-2048 conjugates to +2048 exactly. Every sweep reads each capture RAM once every four cycles, plus once at a turn,
and broadcasts one sample a cycle.

Sweep order
~~~~~~~~~~~

The 324 sums are taken in one chain of sweeps: the right-hand side in ceil(24 / LANES) sweeps, then the 24
diagonal entries in ceil(24 / LANES) and the 276 off-diagonal entries in ceil(276 / LANES). A sweep gives each
lane one entry and takes exactly 512 cycles, one window t a cycle, with no gap between sweeps. The sums do not
depend on the order of t, so the sweeps alternate direction, even sweeps from t = 0 up to 511 and odd sweeps from
511 down to 0. A sweep that ends at t = 511 leaves the basis values of window 511 in place, and these are what the
next sweep needs first. The same holds at t = 0. Only the first sweep of the chain needs history, so three cycles
before it stream u = L, L + 1 and L + 2 once per update.

The basis front end keeps its values in chains:

* Each former forms one kind q of one sample a cycle. There are three formers, and four above three lanes.
* A former holds a chain of three slots, in which slot m is its kind for tap m of the current window, phi(n-m).
  Either operand of a lane can read any slot of any former.
* Going up, the new sample is n. It enters slot 0 while the others move one tap on. Going down, the new sample
  is n-2. It enters slot 2 while the others move back.
* A cross kind needs the envelope of the sample below. Going up, that is the sample issued just before. Going
  down, the former takes the sample issued one cycle earlier, whose lower neighbour has just been issued.

.. list-table:: Feedback samples of a chained sweep (cycle c = 0 to 511)
   :header-rows: 1

   * - sweep
     - cycle 0
     - cycles 1 to 511
   * - first (up)
     - issues and forms u = L + 3
     - issue and form u = L + 3 + c
   * - later, up
     - issues u = L + 3 and forms nothing
     - issue and form u = L + 3 + c
   * - down
     - issues u = L + 511 and forms nothing
     - issue u = L + 511 - c and form u = L + 512 - c

In cycle 0 of a later sweep the lanes run the first window on the chains as the sweep before left them. The
sample issued in that cycle is the one that the next formation pairs with.

A kind that stays from one sweep to the next keeps its former, and its chain stays valid through the turn. A kind
that the next sweep adds is given a former that neither sweep uses. That former switches to the new kind for the
last three samples of the sweep before, so all three of its slots are filled at the turn. This requires that two
neighbouring sweeps use no more kinds than there are formers. In the walk order a sweep holds at most two kinds at
three lanes, and two neighbours at most three. Above three lanes a sweep can hold three kinds and two neighbours
four. ``model/fedaia_model.py`` (``accumulate_chained()``) runs the schedule on integers, and
``model/test_model.py`` compares it with the direct sums at three to six lanes.

Solve and guards
----------------

The solver factors the loaded Gram matrix by Cholesky, with the right-hand side carried as a 25th row so that the
forward substitution comes out of the factorization, and finishes with a back substitution. Every product runs on
the lanes as 12-bit complex operations on 23-bit operands, and one reciprocal square-root unit turns each pivot into
a scale factor. The model (``model/fedaia_model.py``, functions ``solve()``, ``solver_program()``, ``lane_ops()``,
``rsqrt()`` and ``blend()``) defines every bit, and the RTL follows it step for step. The formats are collected in
`Number formats`_.

The normalization uses D, the largest real part of a diagonal entry. Sweep control computes it and stores the
operands (see above), so the rules below are applied before the solver starts.

* If D < DIAG_THRESH the update is dropped with WEAK, before anything is written (a muted receiver gives a zero
  matrix). D is taken from the stored entries, after the storage shift.
* The loading lambda = max(LOAD_MIN, D >> LOAD_SHIFT), in entry units, is added to every diagonal entry.
* The Gram shift t = bitlength(D + lambda) - 22 puts the largest loaded diagonal in [2^21, 2^22).
* The right-hand-side shift is tb = max(t + 3, bitlength(bmax) - 22), where bmax is the largest of (v >= 0 ? v :
  ~v) over the 48 components, and u = tb - t - 3.
* Each entry is normalized as it is read, sat23(rs(entry, t)) per component with rs(v, s) = (v + 2^(s-1)) >>> s
  for s > 0 and v << -s otherwise. A right-hand-side entry uses tb.

An operand x is split into a signed 12-bit high half h = x >>> 11 and an unsigned 11-bit low half l = x & 2047.
The lane product keeps three partial products and drops the low-by-low one::

    P(a, b) = ((a.h * b.h) << 11) + a.h * b.l + a.l * b.h

Here conj(a) negates the Q part of each half, conj(a).h = conj(a.h) and conj(a).l = conj(a.l), so the Q part of
conj(a).l lies in -2047 to 0.

The solver uses three groups of lane operations.

.. list-table:: Solver lane operations
   :header-rows: 1

   * - group
     - operations (a, b, flags)
     - result
   * - LOAD x
     - (x.h, -2048, clear shift11 negate), (x.l, -2048, negate)
     - acc = x << 11
   * - MAC a, b
     - (a.h, b.h, conj shift11 negate), (a.h, b.l, conj negate), (a.l, b.h, conj negate)
     - acc = acc - P(conj(a), b)
   * - SCALE M, R
     - (M.h, R.h, clear shift11), (M.h, R.l), (M.l, R.h)
     - acc = P(M, R)

LOAD multiplies by -2048 because it is the only power of two a signed 12-bit operand holds. A LOAD of a
lower-triangle entry A[i][j] (i > j) reads the stored A[j][i] with conj set.

Results leave the accumulator through take(v, s) = sat23((v + 2^(s-1)) >>> s) per component. The dropped
low-by-low products have a non-zero mean, which each extraction removes with a constant.

.. list-table:: Extraction
   :header-rows: 1

   * - extraction
     - rule
   * - pivot j
     - p = acc.re - 1364 j
   * - residual of column j or back step j
     - R = take(acc - (1023 n, 0), 12 - E[j]), with n = j for a column and 23 - j for a back step
   * - after SCALE
     - take(acc + (512, 512), 10)

The program is data-independent:

* pivot j, for j = 0 to 23: LOAD A[j][j], MAC L[j][k], L[j][k] for k < j, then the pivot guard and (M[j], E[j]) =
  rsqrt(p)
* column j, rows i = j+1 to 24: LOAD A[j][i] conj (B[j] for row 24), MAC L[j][k], L[i][k] for k < j, residual,
  SCALE M[j], R, and L[i][j] is the scaled result
* back j, for j = 23 down to 0: LOAD L[24][j] conj, MAC L[k][j], C[k] for k = j+1 to 23, residual, SCALE M[j], R,
  and C[j] is the scaled result
* output c_j = sat16(rs(C[j], 7 - u)) per component, in slot order j = 8m + q, produced from slot 23 down to 0

The bits depend only on which products enter each accumulation and on the extraction points, because the
accumulations are modular sums. A dot product can therefore be split over the lanes and summed by a 40-bit
wrapping adder, in any order.

The pivot guard compares each pivot with a fraction of its own loaded diagonal::

    PIVOT if p < max(2^11, (A[j][j] << 11) >> PIVOT_FLOOR)

A[j][j] is the loaded, normalized diagonal operand that the LOAD of pivot step j reads, and p is in units of
2^-33. The 2^11 term keeps the reciprocal square root's input at 1 or more in F23. A fixed floor cannot work,
because every pivot of the loaded matrix is at least the normalized loading, which is 512 to 1,024 F23 at
LOAD_SHIFT 12. A constant envelope gives a Gram matrix of rank 1, in which the linear terms of taps 1 and 2 have a
diagonal near D and a pivot below twice the loading, so their ratio p / A[j][j] is below about 2^-(LOAD_SHIFT-1).
The floor of 2^-PIVOT_FLOOR therefore drops such a tone with PIVOT as long as PIVOT_FLOOR is at most
LOAD_SHIFT - 2, and the reset values (LOAD_SHIFT 12, PIVOT_FLOOR 10) meet this with a bit to spare. A muted
receiver is dropped with WEAK. A normal capture has its smallest ratio where the last tap is fitted given the
others (j = 16 or 17), and that ratio falls as the signal narrows. ``model/test_model.py`` checks the reset floor
both ways: the full-scale tone and a set of tones must drop at PIVOT_FLOOR 10 and 11, and the learning case and two
multitones must pass at PIVOT_FLOOR 10 and 8. Two limits remain:

* Below D = LOAD_MIN << LOAD_SHIFT (65,536 at reset), LOAD_MIN sets the loading, the ratio of a weak tone rises,
  and such a tone is not dropped with PIVOT.
* Signals narrow enough to come near a tone's ratio are dropped with PIVOT.

The reciprocal square root takes p as a 34-bit unsigned value, at least 2^11 and clamped to 2^34 - 1, and returns
(M, E) with 1 / sqrt(p / 2^33) = M / 2^22 * 2^E:

* n = bitlength(p), s = 2 floor((33 - n) / 2), xn = p << s, or p >> 2 when s = -2, so xn lies in [2^31, 2^33),
  and E = 1 + s / 2
* seed y = SEED[(xn >> 26) - 32] << 12, with SEED[k] = isqrt(floor(2^30 / (2(k + 32) + 1))), 96 entries of 12 bits
  from 4064 down to 2052
* X = xn >> 7, then two Newton steps, unsigned and truncating: a = (y * y) >> 24, b = (X * a) >> 24, y = (y * ((3
  << 24) - b)) >> 25
* M = min(2^22 - 1, max(2^21, (y + 2) >> 2))

The widest product is 26 by 26 bits, and the relative error is below 2^-21.

The factor is written in place in ``u_neq``. L[i][j] (i <= 23) takes the entry of A[j][i], and L[24][j] and
later C[j] take the entry of B[j]. (M[j], E[j]) go to word 162 + j, [21:0] M and [25:22] E. A word holds two
entries and the RAM writes whole words, so the other half of each write is known data:

* factors of one column are written in pairs, since their entries are consecutive. A lone first or last factor
  shares its word with a diagonal entry that its pivot has already loaded.
* L[24][j] for even j is written beside B[j+1], which the row-24 load of column j keeps. For odd j it is written
  beside L[24][j-1].
* C[j] for odd j is written beside L[24][j-1], which the load of back step j keeps. For even j it is written
  beside C[j+1].

The lanes run in step. Each operation group (a load with its products, a scale, the last pivot term) ends with
its sums held in the accumulators for one cycle, where a bank of LANES registers takes them, and one rounding unit
extracts them lane by lane. Each step reads its operands one word a cycle into one of two operand sets, and a set
takes new words once its previous step has at most two op cycles left, so product steps follow each other
without a gap.

A group reaches the bank three cycles after its last op, and every group step takes three op cycles, which at
three lanes is enough to drain a full bank before the next group lands. Above three lanes the bank drains over
more cycles than that, and three interlocks keep the order:

* A group step is held at issue until the previous group of n lanes has its last op at least n cycles before
  its own.
* A residual group that waits for the residual registers enters them at the first op of the scale that reads
  them, not after its last, so that a full group has drained before the scale's own group lands. Its first value
  is written after the scale's last read.
* A residual group does not start into the residual registers while the lanes of the group before are still
  in the rounding unit. This happens when that group waited for its exponent.

The pivot floor comes from the diagonal that the first batch of column j - 1 loads, held in one register until
pivot j is taken. The first batch of column j can be loaded before that, so its load waits until pivot j has been
compared with its floor. Without this wait, the three-lane learning case compared pivots 0 and 17 to 22 with the
floor of the next diagonal (364,024 in place of the model's 4,920,782 for pivot 0), so the PIVOT verdict could
differ from the model's for a pivot lying between the two floors. The wait costs 51 cycles of the three-lane
update.

Column j runs its rows in batches of LANES. The first batch carries the partial pivot of row j+1 in lane 0, and
the last term of that pivot follows the second scale of the column, so the next reciprocal square root runs in the
background. Each batch loads, runs its products and then scales the batch before it, so no lane waits for an
extraction except at the last batch of a column. The back substitution runs on lane 0, with each step's load and
products overlapping the scale of the step before. There are 10,224 lane operations and 24 reciprocal square roots.
The RTL takes 5,036 cycles at three lanes on the model's learning case. The model's reference schedule
(``estimate_solver_cycles()``) takes 4,095, with the back substitution split over the lanes and a 10-cycle
reciprocal square root, where the RTL's unit takes about 48.

The loading acts as a ridge term of D / 2^LOAD_SHIFT on every coefficient. The high-order basis functions carry far
less energy than the linear ones, so a heavy loading pulls their coefficients towards zero and learning stalls.
LOAD_SHIFT therefore resets to 12 rather than 8, and ``model/test_model.py`` requires the NMSE to fall at each of
eight updates at the reset values, and by at least 7 dB in all.

Blend
-----

The blend moves each of the 24 coefficients of the update's state towards the new value c_new::

    d = sat16(c_new - c), then c = sat16(c + ((d + 2^(STEP-1)) >>> STEP)) for STEP >= 1, and c = c_new for STEP = 0

The blend keeps no buffer of the 24 results. As each c_new leaves the solver, the blend writes it into a
scratch word of the coefficient RAM with tap field 3, which no state uses: result k (k = 0 to 23, k = 8m + q) goes
to address {k / 8, 3, k % 8}, that is the tap-3 words of states 0, 1 and 2. After the last result the blend runs
one burst of 24 read-modify-writes, in 25 groups of three accesses (read the scratch word of k, read the old word
of k, write the blended k - 1), 75 accesses without a gap. A build waits for the burst, so no build ever reads a
half-blended set. An ``rst_n`` inside the burst stops it; that state's set then holds the blended value in the
words already written and the old value in the rest, and its next build reads that set. APB reads of the scratch
words return the latest solver output.

A coefficient stops moving when d lies in [-2^(STEP-1), 2^(STEP-1) - 1], so a blend settles within half a step of
c_new. After the burst the learning path asks the scheduler for a refresh build of that state, at the cycle that
the Fedaia-DPD interface description gives (RFFE messages).

Cycle budget
------------

The lanes do every sweep and the sweeps run back to back, so the accumulation time scales inversely with LANES.

.. list-table:: Update, capture start to refresh swap
   :header-rows: 1

   * - phase
     - LANES = 3
     - LANES = 4
     - derivation
   * - reference capture
     - 554
     - 554
     - 512 samples at 983.04 Msps average, 512 x 1062.5 / 983.04
   * - end of the feedback window and FIFO
     - 370
     - 370
     - up to 300 samples of loop delay plus 548 samples end 917 cycles after the capture start, 363 after the
       reference window, plus synchronizer latency
   * - alignment
     - 1,430
     - 1,048
     - ceil(32 / LANES) sweeps of 127 + LANES
   * - Gram
     - 51,200
     - 38,400
     - ceil(24 / LANES) + ceil(276 / LANES) sweeps of 512, 100 sweeps at three lanes
   * - right-hand side
     - 4,099
     - 3,075
     - three samples of history, then ceil(24 / LANES) sweeps of 512
   * - operand conversion of the diagonal and the right-hand side
     - about 315
     - about 315
     - two passes of 24 read-modify-writes
   * - lag decision and last writes
     - about 150
     - about 150
     - estimate
   * - Cholesky, forward and back substitution
     - about 5,040
     - about 4,600
     - RTL on the model's learning case
   * - blend burst
     - about 80
     - about 80
     - 75 accesses, the scratch writes overlap the back substitution
   * - build into the idle banks
     - about 930
     - about 930
     - 24 reads, 896 MAC cycles, pipeline
   * - total
     - about 63,600
     - about 49,000
     -

The lane cycles (alignment, Gram and right-hand side with the lag decision, the conversion passes and the last
writes) are about 57,000 at three lanes and 42,800 at four. The requirements state the Gram at 38,400 cycles and
the update under 50,000 cycles, both at four lanes. The sign-off goals normalize the measured figures to four lanes:

* gram_cycles_at_four_lanes = GRAM_CYCLES x LANES / 4, at most 38,400
* update_cycles_at_four_lanes = UPDATE_CYCLES + LANE_CYCLES x (LANES / 4 - 1), under 50,000

At three lanes the Gram takes 100 sweeps of 512, 51,200 cycles, which is 38,400 normalized and meets the target
exactly. Four lanes give 75 sweeps, the same 38,400. No margin is left, because at three and four lanes the 300
entries fill every lane of every Gram sweep and no sweep can be shorter than its 512 windows. The update
measures 63,649 cycles with 56,955 lane cycles, 49,410 normalized, under 50,000. A build at four lanes measures
GRAM_CYCLES 38,400 and UPDATE_CYCLES 49,016 directly, with 42,798 lane cycles.

Scheduler
=========

The scheduler turns RFFE messages and refresh requests into builds and swaps. We call the state of the latest
accepted message the current state, and the state of the latest RFFE swap that took effect the PA state.

* Every message is accepted, and the current state becomes its state at once.
* The scheduler holds up to three outstanding messages (Fedaia-DPD interface description, RFFE messages): one
  being built or waiting for its swap, and two waiting in arrival order.
* With no RFFE build running, no swap pending and no message waiting, a message starts its build at once. A refresh
  build under way is abandoned.
* Waiting messages are built in arrival order, each once the previous swap has taken effect. A message that arrives
  with two already waiting replaces the newer of the two and sets OVERRUN, so the last state sent is always the one
  applied.
* A finished build arms a swap for its sample N. If (addr_count - N) mod 2^16 lies in 0 to 4,095 in the cycle in
  which the build ends, sample N-1 has already passed the address stage and cannot read the new tables, so the swap
  is late: LATE is set, sample addr_count reads both banks and is still on the old tables, and sample
  addr_count + 1 is the first on the new tables.
* A refresh build starts only when no RFFE build, waiting message or pending swap exists and the refreshed state is
  the current state. Otherwise the refresh is skipped, which loses nothing, because the blended set stays in the
  coefficient RAM for that state's next build. A refresh swap takes effect in the same way, with addr_count taken
  in the cycle in which its build ends, and is not a PA state change.
* The coefficient RAM serves the builder first, then the blend, then APB. A grant holds for a whole burst.

The late test needs addr_count of the cycle in which the build ends, which arrives from the actuator late in the
cycle. The scheduler therefore registers addr_count - N one cycle ahead from the sample of the build under way, then
the window for each of the three counts that addr_count can have reached two cycles later. At the end of the build
the change in the two low bits of the count picks one of them, so a 2-bit subtract and a multiplexer are all that
stand before the swap registers. A late swap also hands N to the learning path with its state change, so that a
capture still starts at N + CAP_DELAY when N has not yet left the actuator.

Message timing
--------------

We count clock edges at which the block samples its inputs, and write B for the build time as BUILD_CYCLES counts
it, at most 1,200 cycles with a blend burst included (926 cycles measured without one). A sample accepted at edge a
is at the address stage in the cycle after edge a + 4.

* Notice. A message sampled at edge m that finds the scheduler idle has ``swap_arm`` high from edge m + B. Sample N-1
  reads both banks if it reaches the address stage from then on, so the swap is on time when N-1 is accepted at
  edge m + B - 4 or later, that is at least 1,196 cycles after the message.
* Spacing. A waiting message is built once the previous swap has taken effect. If that swap took effect at sample N'
  accepted at edge a', ``swap_done`` follows at edge a' + 5, the next build starts at edge a' + 7 and ``swap_arm``
  is high from edge a' + 6 + B. N-1 must then be accepted at edge a' + 2 + B or later. At most one sample is
  accepted a cycle, so N - N' >= B + 3 = 1,203 guarantees it: the build, the two samples N-1 and N of the swap rule,
  and one cycle of hand-over. After a late or refresh swap, N' is the sample at which that swap took effect.
* Outstanding messages. With notice at most T cycles and the outstanding rule of the interface description, the
  samples N of all messages outstanding at one moment are accepted within T + 5 cycles of each other, and at the
  spacing above they are at least 1,203 cycles apart, so at most floor((T + 5) / 1,203) + 1 are outstanding. The
  2 us notice (T = 2,125) gives at most two, and the three places of the scheduler cover notices up to
  3 x 1,203 - 6 = 3,603 cycles (3.39 us).

The sender's rules are therefore: effective samples in increasing order (modulo 2^16), N-1 at least 1,196 cycles
after its message, consecutive effective samples at least 1,203 apart, and at most three messages outstanding.
When they hold, every swap takes effect on exactly sample N. With the measured build of 926 cycles swaps are on
time down to a spacing of 929 samples, so three messages for T, T + 1,000 and T + 2,000 with 2 us of notice each are
all on time, although the third arrives while the first waits for its swap and the second waits in the queue.

The late window of 4,096 samples covers the longest wait a message with 2 us of notice can meet when the spacing
rule is broken: the swap ahead of it, within its own notice of 2,131 cycles, then the build and swap of the message
waiting between them, and then its own build, each of which adds at most 1,203 cycles. Its build therefore ends at
most 4,537 cycles after it arrived, about 2,410 samples past N. Effective samples up to 2^16 - 4,096 = 61,440
samples ahead (about 62 us) are read as future. The rules for the sequencer are in the Fedaia-DPD interface
description, section RFFE messages.

Memories
========

All SRAMs are on ``clk``, behind the wrappers ``dpd_sram_table``, ``dpd_sram_capture`` and ``dpd_sram_coef``. A
write stores the word, and a read returns the word held before the edge one cycle later. With ``ce_in`` low the read
data holds. The withdrawn fakeram_256x64 is deleted from the run-time copy of the platform by the kit set-up script
(``flow/kit.sh``), so it cannot link. fakeram7_128x64 ships no simulation model, so we keep our own models of all
three shapes in ``tb/models/``.

.. list-table:: Memories
   :header-rows: 1

   * - instance
     - macro
     - words used
     - word contents
   * - ``u_tab_a0`` to ``u_tab_a2``, ``u_tab_b0`` to ``u_tab_b2``
     - fakeram7_128x64
     - 128
     - word i: [15:0] G.I, [31:16] G.Q, [47:32] C.I, [63:48] C.Q, signed Q1.14
   * - ``u_cap_ref``
     - fakeram_256x128
     - 0 to 127
     - reference sample 4w+k at bits [32k+31:32k], each {Q, I}
   * - ``u_cap_fb``
     - fakeram_256x128
     - 0 to 136
     - feedback sample u at word u/4, slot u%4, each {Q, I}
   * - ``u_neq``
     - fakeram_256x128
     - 0 to 215
     - entries 2w (bits [63:0]) and 2w+1 (bits [127:64]). Gram entry (j,k), j <= k, is entry e = 24j - j(j-1)/2 +
       (k - j), and right-hand-side entry j is e = 300 + j. A stored entry is a solver operand {Q[22:0], I[22:0]}
       in bits [45:0]. The diagonal is {I[39:0]} until its conversion pass, and right-hand-side sum j waits in
       word 192 + j as {Q[39:0], I[39:0]} until its own. The solver overwrites the entries with the factor and
       keeps (M[j], E[j]) in word 162 + j.
   * - ``u_coef``
     - fakeram7_256x32
     - 216 of 256
     - address {state[2:0], tap[1:0], slot[2:0]}, [15:0] I and [31:16] Q, signed Q3.12. Taps 0 to 2 hold the 192
       coefficients. The tap-3 words of states 0 to 2 hold the latest solver output (24 words), and the tap-3
       words of states 3 to 7 are unused.

None of the SRAMs is reset. After ``rst_n`` alone the coefficient RAM keeps every state's set, so the first
message rebuilds its tables from the coefficients held before the reset. After power-up its contents are unknown
until software has written all 192 coefficient words.

Clocks, resets and crossings
============================

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - pin
     - logic
   * - ``clk``
     - 941 ps (1.0625 GHz)
     - north
     - actuator, learning path, scheduler, builder, SRAMs, register file
   * - ``fb_clk``
     - 2,034 ps (491.52 MHz)
     - south
     - feedback FIFO write side
   * - ``pclk``
     - 10 ns
     - north
     - APB4 slave, interrupt register

The three clocks are asynchronous to each other. Setup uncertainty is 3% of each period (28, 61 and 300 ps) and
hold uncertainty 10 ps. Every crossing goes through ``dpd_sync`` (two flops, no reset):

* the feedback FIFO, with Gray pointers both ways
* the APB request and acknowledge, four-phase, with address, data and strobes held stable while the request is high
* the interrupt, a core status synchronized into ``pclk`` and registered there

Crossing paths have a data-path-only maximum delay and no hold check. From ``fb_clk`` and ``pclk`` into ``clk``,
and from ``clk`` into ``fb_clk``, the bound is 941 ps, one period of the fastest clock, so that the bits of a Gray
pointer land within one increment of each other and the fields held with a request have settled long before they
are sampled. From ``clk`` into ``pclk`` (acknowledge, interrupt level and the read data held with the acknowledge)
it is one ``pclk`` period. The reset pins are bounded by the period of the fastest clock they reach and have no
hold check, because the synchronizers release them. These are the only timing exceptions, and we use them because
the synchronizers, not the clock relation, make the paths safe. The SRAM delays are derated by 10% each way,
because their views are typical only.

Each domain has its own active-low reset pin, synchronized by ``dpd_reset_sync``. The pin clears the first two
stages asynchronously, so even a short pulse is caught, and two plain flops of the same clock follow them. The
synchronized reset therefore asserts and releases right after a rising edge of its own clock and never inside the
setup window of a running flop. In ``test_mode`` the pin is handed straight through. Every other flop has a
synchronous reset, because ASAP7 scan flops have none, so each clock must run while its reset is low. Every clock
gate has its enable forced on while its domain is in reset, so the reset reaches the flops behind it.

A synchronized reset asserts after the second rising edge that follows the fall of its pin, or the third when the
fall comes within a setup time of the first edge. It releases after the fourth edge that follows the rise, or the
fifth when the rise comes within the recovery time of the first edge. The FIFO sides add a synchronizer of their own
behind the domain resets.

.. list-table:: Reset latency
   :header-rows: 1

   * - synchronized reset
     - pin
     - clock
     - asserted after
     - released after
   * - core (``u_rst_sync_core``)
     - ``rst_n``
     - ``clk``
     - 2 or 3 edges, at most 2.8 ns
     - 4 or 5 edges, 2.8 to 4.7 ns
   * - core as seen by the APB slave (``u_rst_core_in_apb``)
     - ``rst_n``
     - ``pclk``
     - 2 or 3 edges, at most 30 ns
     - 4 or 5 edges, 30 to 50 ns
   * - feedback (``u_rst_sync_fb``)
     - ``fb_rst_n``
     - ``fb_clk``
     - 2 or 3 edges, at most 6.1 ns
     - 4 or 5 edges, 6.1 to 10.2 ns
   * - APB (``u_rst_sync_apb``)
     - ``presetn``
     - ``pclk``
     - 2 or 3 edges, at most 30 ns
     - 4 or 5 edges, 30 to 50 ns
   * - FIFO write side (``u_rst_sync_fifo_wr``)
     - ``rst_n`` or ``fb_rst_n``
     - ``fb_clk``
     - the domain reset, then 2 or 3 ``fb_clk`` edges
     - the domain reset, then 4 or 5 ``fb_clk`` edges
   * - FIFO read side (``u_rst_sync_fifo_rd``)
     - ``rst_n`` or ``fb_rst_n``
     - ``clk``
     - the domain reset, then 2 or 3 ``clk`` edges
     - the domain reset, then 4 or 5 ``clk`` edges

Every user takes the output of its synchronizer and nothing else: the synchronous resets of each domain,
``s_axis_tready``, the APB slave's view of the core reset, the inputs of the FIFO side synchronizers and the
capture drop on a FIFO reset. A domain's local reset, ``s_axis_tready``, the core-reset view behind PSLVERR and the
capture drop each change on one rising edge of their own clock.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - reset
     - what it does
   * - ``rst_n``
     - Resets the actuator, learning path, scheduler, builder and register file. ``s_axis_tready`` falls with the
       core's synchronized reset, samples in the pipeline are lost, and ``m_axis_tvalid`` stays low until 12 cycles
       after the first sample accepted after release. The configuration returns to its reset values, the tables are
       invalid until the next RFFE swap, no capture starts before that swap, and the sample count restarts at 0 with
       the first accepted sample (COUNT_RESTART). Waiting messages, a pending swap and an update in progress are
       lost, and a blend burst stops as `Blend`_ says. The feedback FIFO is emptied and stays empty until both
       domains are out of reset. In ``pclk``, APB accesses to the block complete with PSLVERR while the reset is
       seen.
   * - ``fb_rst_n``
     - Empties the feedback FIFO and holds its write side. A capture in progress, or one whose window would start
       during the reset, is dropped (DROPPED), and the CAP_DELAY wait runs on (`Capture`_). ``fb_tvalid`` is
       ignored until the write side is out of reset. Nothing else changes.
   * - ``presetn``
     - Resets the APB slave and the interrupt register. An access in flight is lost on the APB side. If the core
       has already taken it, the core carries it out from its own copy of address and data and never
       acknowledges it, and the next request rises only once that acknowledge is low. The configuration is kept.
       ``pready``, ``pslverr`` and ``irq`` are low during the reset.

Either reset empties the FIFO the same way. The two synchronized resets are combined and synchronized again into
each side, so both pointers clear together, and after release each side waits until the other side's cleared
pointer has passed its synchronizer.

``s_axis_tready`` is the core's synchronized reset itself. It falls right after the edge from which the core logic
is in reset, and rises right after the edge from which it runs, so no transfer is accepted while the logic behind
it is in reset. A sample accepted at the edge on which the reset asserts is taken by running logic and is lost with
the pipeline. The synchronized core reset drives the synchronous resets of the core through a buffer tree that must
close in one cycle.

``rst_n`` is also synchronized into ``pclk``, so even a short pulse is seen there. An APB access that is waiting for
the core when that view asserts ends with PSLVERR on a ``pclk`` edge, and PREADY and PSLVERR come from the same edge.
After its reset the core takes an APB request only once it has seen the ``pclk`` view of ``rst_n`` assert and
release and the request low (interface description, Resets at the ports). The core leaves reset at most 4.7 ns
after the pin rises and the view asserts up to 30 ns after the pin falls, so after a short pulse the core runs
before the bridge has seen the reset; a request taken then would be carried out while the bridge ends it with
PSLVERR, which the wait for the view rules out.

Test
====

The block has two modes, ``func`` and ``shift``. In ``func``, ``test_mode`` and ``scan_en`` are held low. In
``shift`` both are high and all three clocks run at 100 MHz from their own pins. ``test_mode`` bypasses the reset
synchronizers, so every reset comes straight from its pin, and every clock gate takes ``scan_en`` on its test enable.

The block has 16 full-scan chains of at most 800 flops, each within one clock domain, so no lock-up latch is
needed. Chains 0 to 13 are in ``clk``, chain 14 in ``fb_clk`` and chain 15 in ``pclk``, and chain k runs from
``scan_in[k]`` to ``scan_out[k]``. Each scan port has half the period of its chain's clock as its budget, that is
5 ns in ``shift`` and 470.5 ps for the ``clk`` chains in ``func``. The flow replaces every flop by its scan twin
after the floorplan and stitches the chains twice. After global placement, where no clock leaf exists yet, each
domain is cut into stripes of equal flop count. Once the clock tree is built, and before any hold repair, each
domain is cut again into its chains by whole clock leaves, west to east, and each chain visits its leaves from the
latest clock arrival to the earliest. No scan link then runs into a leaf that clocks later than its own, so a link
needs a hold buffer only where the derates of the two branches outweigh its flop's own hold margin. The first
stages of the synchronizers and the SRAMs stay out of the chains. Either step stops when a chain would hold more
than 800 flops.

.. list-table:: Scan chains (run record tree_0d6a3c5)
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0 to 13
     - ``clk``
     - 750 to 770
   * - 14
     - ``fb_clk``
     - 526
   * - 15
     - ``pclk``
     - 90
   * - all 16
     -
     - 11,231 scan flops

Two project scripts check the test logic, and both run among the project's own checks of ``make signoff``
(``scripts/checks.mk``):

* ``scripts/scan_shift.py`` builds the netlist of the placed or routed database with Verilator and shifts a pattern
  through every chain. It passed through all 16 chains on the routed database of run route_c60f219.
* ``scripts/four_state.py`` runs the design in Icarus with the resets asserted and checks that no control output
  (``s_axis_tready``, ``m_axis_tvalid``, ``pready``, ``pslverr``, ``irq``, ``scan_out``) and no reset register
  behind them is unknown after reset. It checked 1,565 reset bits of 395 registers in run route_c60f219.

Floorplan
=========

Sizes
-----

The macros take a fixed area:

.. list-table:: Macro area
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um^2)
   * - fakeram7_128x64
     - 16.72 x 21.60
     - 6
     - 2,167
   * - fakeram_256x128
     - 16.72 x 84.00
     - 3
     - 4,213
   * - fakeram7_256x32
     - 8.36 x 42.00
     - 1
     - 351
   * - total
     -
     - 10
     - 6,731

The outline is fixed at RTL freeze: a die of 280.80 x 140.40 um (39,424 um^2, against the limit of 39,425 um^2 on
die area) with a core of 276.48 x 136.08 um (504 rows). ``flow/die.tcl`` gives exactly this outline whatever the
netlist, and the floorplan check fails when the die or the core differs from it.

The outline was sized by this rule from the synthesized netlist of the frozen RTL (commit c60f219). The die
follows the synthesized area at 52% utilization of cells and macros over the core, where every flop counts at the
area of its scan twin, because the twins replace the flops right after the floorplan. The core is H tall and
2H + 4.32 um wide, and the die adds a 2.16 um margin on every side, so the die is exactly twice as wide as tall. H
is a multiple of 2.16 um (eight rows, and a multiple of the M4 track pitch, so that SRAMs set flush with an edge
have their pins on track), and of the heights on that grid the one whose utilization comes nearest 52% is taken.

.. list-table:: Outline from the frozen netlist (LANES = 3, floorplan of run route_c60f219)
   :header-rows: 1

   * - quantity
     - value
   * - cell area, flops at scan-twin area
     - 12,891 um^2
   * - macro area
     - 6,732 um^2
   * - core height H
     - 136.08 um (63 steps of 2.16 um)
   * - core
     - 276.48 x 136.08 um (37,623 um^2, 504 rows)
   * - utilization of cells and macros
     - 52.2%
   * - die
     - 280.80 x 140.40 um

Arrangement
-----------

The samples flow west to east across the north half, and the learning path stands in the middle and east, flush
with the south edge. Macro signal pins are on M4 on the west edge of each macro, so R0 puts them west and MY puts
them east. Every macro keeps R0 or MY, and its pins face the logic that uses them. Rows stop 2 um short of every
macro, and a run of rows beside a macro is at least 14 um long or closed. ``flow/macros.tcl`` places the macros by
these rules:

* The six banks form two columns flush with the north edge, tap 0 on top, with the banks of a column 0.96 um
  (20 M4 tracks) apart. Abutted, each bank's lowest read-data pin lies 48 nm from the M4 obstruction of the bank
  below, inside the 72 nm that wide M4 needs, and the router leaves a spacing marker there (run route_c60f219).
  Column A stands 20 um from the west edge of the core, and column B 20 um east of it. Bank A of each tap is MY and
  bank B is R0, so their pins face the channel between them, which holds that tap's address registers, bank mux,
  gain adder and cross-term history.
* ``u_coef`` abuts column B at the north edge and faces east, to the builder.
* ``u_cap_ref`` (MY) and ``u_cap_fb`` (R0) stand flush with the south edge and face a 32 um lane channel between
  them, centred at 0.57 of the core width, so the 128-bit buses stay short.
* ``u_neq`` (R0) stands 20 um east of ``u_cap_fb``, facing a channel of its own for the solver and sweep control.

.. list-table:: Macro placement (core coordinates, lower left, um)
   :header-rows: 1

   * - instance
     - orientation
     - x
     - y
     - pins face
   * - ``u_tab_a0``, ``u_tab_a1``, ``u_tab_a2``
     - MY
     - 20.00
     - 114.48, 91.92, 69.36
     - east, the bank channel
   * - ``u_tab_b0``, ``u_tab_b1``, ``u_tab_b2``
     - R0
     - 56.72
     - 114.48, 91.92, 69.36
     - west, the bank channel
   * - ``u_coef``
     - MY
     - 73.44
     - 94.08
     - east, the builder
   * - ``u_cap_ref``
     - MY
     - 124.87
     - 0.00
     - east, the lane channel
   * - ``u_cap_fb``
     - R0
     - 173.59
     - 0.00
     - west, the lane channel
   * - ``u_neq``
     - R0
     - 210.31
     - 0.00
     - west, the solver channel

No placement region is set, and the timing-driven placer pulls the logic to its macros and pins. The channels are
sized for this arrangement:

* west strip (x 0 to 20): input register and magnitude index, beside the ``s_axis`` pins
* bank channel (x 36.72 to 56.72): address registers, bank-select mux, G + C adders, cross-term history
* south of the bank columns and between ``u_coef`` and ``u_cap_ref``: complex multipliers, tap sum, table builder,
  scheduler, coefficient port
* lane channel (x 141.59 to 173.59): capture, FIFO read side, basis front end, lanes, with the FIFO write side at
  the south pins
* solver channel (x 190.31 to 210.31) and the rows east of ``u_neq``: sweep control, solver, reciprocal square root
* north of the capture RAMs: register file, APB slave, blend, and the rounding and output registers towards the
  east pins

The lanes reach ``u_neq`` over ``u_cap_fb`` on M6, with a register at each end.

Pins
----

The west and east pins are placed at the offsets of their order files, ``flow/pins_west.txt`` and
``flow/pins_east.txt``, which list them in the bus order of the crest-factor reduction block and of the DAC
interface. The other pins are spread evenly over a span of their edge, given as fractions of the edge from its south
or west end, in the order below. ``flow/plan.tcl`` names the files and holds the spans, and ``flow/pins.tcl`` places
the pins.

.. list-table:: Pin sides and orders
   :header-rows: 1

   * - edge
     - pins, in order
     - layer
     - span
   * - west
     - ``s_axis_tdata[0]`` to ``s_axis_tdata[31]``, ``s_axis_tvalid``, ``s_axis_tready``, south to north
     - M4
     - order file, 35.820 to 83.532 um
   * - east
     - ``m_axis_tdata[0]`` to ``m_axis_tdata[31]``, ``m_axis_tvalid``, south to north
     - M4
     - order file, 42.876 to 90.492 um
   * - south
     - ``fb_clk``, ``fb_rst_n``, ``fb_tdata[0]`` to ``fb_tdata[63]``, ``fb_tvalid``, west to east
     - M5
     - 0.56 to 0.78, under the lane channel and ``u_cap_fb``
   * - north
     - ``clk``, ``rst_n``, ``rffe_valid``, ``rffe_state``, ``rffe_sample``, west to east
     - M5
     - 0.06 to 0.26
   * - north
     - ``pclk``, ``presetn``, ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``pstrb``, ``pprot``,
       ``prdata``, ``pready``, ``pslverr``, ``irq``, west to east
     - M5
     - 0.34 to 0.74
   * - north
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, west to east
     - M5
     - 0.80 to 0.96

Power grid
==========

* Rails run on M1 and M2 along the rows. Beyond the rails the supply uses straps on M8 and M9 only, in VDD and VSS
  pairs, and the M9 straps are the block's supply pins.
* Every M8 strap runs upright under the M9 strap of its net and is joined to it over its whole length. Run along the
  rows, an M8 strap would lie over rails of both nets and cut the via stacks of the other net's rails (PDN-0179), so
  the flow turns the layer upright for the grid and back afterwards.
* Via stacks join the rails to M8 where a strap of their net crosses them, and join the SRAMs' M4 supply pins to
  M8. The stacks are two cuts wide and keep a cut pitch of 0.114 um on every cut layer, which the V6 and V8 spacing
  rules need. At the strap's full width their pads would block M3, M5 and M7 for vertical wires over a third of the
  core.
* The straps are 1.2 um wide at a pitch of 6.48 um per net, with VSS half a pitch from VDD. A strap of each net then
  lies over every macro, the 8.36 um coefficient RAM included.
* No strap is placed on M3 to M7, which are left to signals.

The static drop is limited to 3% per rail at SS, 0.63 V, that is 18.9 mV on VDD and 18.9 mV on VSS, measured from
the block's M9 pins. The transceiver's grid above those pins has its own share of the chip budget, because the drops
of the two levels add. For the analysis each SRAM draws 2.5 mW (25 mW for ten), which is an estimate. The grid was
sized on a planning figure of about 0.57 uW per cell, 62 mW for 109,000 cells, so about 138 mA in all, or
3.4 uA/um^2 over the core.

.. list-table:: IR budget per rail (planning estimate)
   :header-rows: 1

   * - part
     - drop
     - derivation
   * - M1 and M2 rails between stacks
     - 0.3 mV
     - 1.8 uA/um per rail, 28 ohm/um for M1 and M2 in parallel, 6.48 um between stacks, i r P^2 / 8
   * - rail via stack, M2 to M8
     - 1.0 mV
     - 12 uA through about 81 ohm of single cuts
   * - coefficient RAM via stacks, M4 to M9
     - up to 3.4 mV
     - 4.0 mA over about 54 stacks of 46 ohm under one strap of a net
   * - M9 straps
     - none inside the block
     - the straps are the supply pins

The sign-off IR check measured 8.35 mV (1.33%) on VDD, worst at ``u_table_banks.u_tab_b1``, and 1.16% on VSS, at
81.3 mW at SS (run route_c60f219). The block's own drop thus takes under half of its 18.9 mV, more than the
planning sum above. Run route_f843e90 measured 7.36 mV (1.17%) on VDD and 6.73 mV (1.07%) on VSS at 81.5 mW, and
run route_2d93b5b the same drops at 82.4 mW.

Vt rule
=======

SLVT cells may be at most 28% of the standard cells, macros excluded. The flow reads the LVT, RVT and SLVT
libraries, with LVT first so that flops and clock buffers are LVT, and synthesis and repair take SLVT only where a
path needs it. The routed block of run route_c60f219 has 8.9% SLVT cells. ``scripts/targets.tcl`` counts them in the
placed or routed database and fails above the limit.

Spare cells and metal revisions
===============================

The layout is ready for metal-only changes. Spare cells stand in clusters over the whole core, and the revision
byte of the ID register is set by tie cells whose connection a metal change can move, so that a late fix changes
only the metal and the part can say which metal revision it is.

A cluster holds the cells of a change of a few gates and one or two registers, so that one cluster can carry such a
change without long wires to a second one:

.. list-table:: Cells of one spare cluster
   :header-rows: 1

   * - cells
     - count
     - use
   * - INVx2
     - 4
     - inversions, the select of the mux
   * - NAND2x1, NOR2x1
     - 3 each
     - gates of two inputs, and of more from pairs
   * - AOI22x1, OAI22x1
     - 1 each
     - and-or and or-and of two pairs
   * - AO22x1
     - 1
     - a two-input mux, with an inverter on the select
   * - XOR2x1, XNOR2x1
     - 1 each
     - compares and parity
   * - BUFx2
     - 2
     - hold delay
   * - BUFx4f
     - 1
     - splitting a load
   * - SDFHx1
     - 2
     - registers, D tied, already clocked and on a scan chain
   * - TIEHIx1, TIELOx1
     - 1 each
     - the tie-low holds every spare input, the tie-high is a spare constant

Every input of a spare gate, buffer or flop D is on the cluster's tie-low cell, and the outputs of the gates are
open. Spare gates, buffers and ties are dont_touch from their creation on, so repair, resizing, buffering and fill
leave them alone. Spare flops are not, because the scan stitch, the scan order, the tree builder and the leaf
delays must rewire their pins. Each is a scan flop on the clock of the logic around it, with QN on its chain and SE
on the scan enable of its nearest scan flop, so a change that uses one moves no clock wire. The ECO stage's
threshold-voltage swaps leave every spare cell out by name.

The clusters are placed and fixed on legal sites right after global placement (``flow/spares.tcl``). Seeds on a
staggered lattice of 40 um pitch cover the core in diamonds of 20 um, which leaves 5 um of the 25 um reach for the
cluster's own extent, and further clusters go where a row point is still out of reach. A cluster's flops take the
clock with the most flops within 25 um, and ``fb_clk`` and ``pclk`` each get a cluster at the centre of their own
flops if no cluster took them by count. The aim is that every point of the core rows, outside the macros' halos, is
within 25 um (Manhattan) of every cell of a complete cluster, with 1% to 2% of the standard-cell area in spares.
The project's own check ``scripts/spare_reach.tcl`` samples every row every 0.25 um, draws the distance map and
fails beyond 25 um or on an incomplete cluster. In the trial of commit a70c7b7 (run record trial_a70c7b7) the step
placed 73 clusters, 39 of them on the lattice, with 1,606 cells and 190.5 um^2 (1.36% of the standard-cell area),
and the worst row point was 24.6 um from its nearest whole cluster. The 146 spare flops are in 70 ``clk``
clusters, 2 ``fb_clk`` clusters and 1 ``pclk`` cluster, and lengthen the chains to at most 786 flops.

The eight bits of REVISION come from ``dpd_revision``, a tie-high and a tie-low cell for each bit, both kept in the
RTL. Both cells of a pair are dont_touch from the floorplan on, because the floorplan's dead-logic sweep would drop
the open one and tie fanout repair would replace the used one. After global placement each pair is fixed side by
side at the centre of the read logic that its bit feeds. The project's own check ``scripts/revision_check.tcl``
reads the routed database and fails unless every bit has both cells, abutting, and its net on the cell of the
documented value.

Timing budget at SS
===================

The corner is SS, 0.63 V, 100 C, with 5% on-chip variation on data and clock paths, and hold is also checked at FF.
We plan with a flop clock-to-output of about 70 ps and a setup of about 30 ps at SS, so a flop-to-flop stage of
``clk`` has 941 - 28 - 70 - 30 = 813 ps for logic and wire, less 5% of the path. The budget allows 40 ps of
clock skew, and every margin below must cover it. The routed ``clk`` tree meets it with 35 ps with extracted
parasitics in run route_2d93b5b (42 ps in run route_f843e90, release 1.0). Logic figures are planning estimates, and
those that rest on the SRAM model (one typical corner only, 218 ps clock to output, 50 ps setup and hold) are
estimates too. We take
about 100 ps for a Booth select with its fan-out, 50 ps for a 3:2 level, 140 ps for a 16- to 18-bit add and 100 to
120 ps for an 8- to 11-bit compare.

.. list-table:: Actuator stages at SS (ps)
   :header-rows: 1

   * - stage
     - path
     - estimate
     - left of 813
   * - 1
     - Booth select, four 3:2 levels
     - 300
     - 513
   * - 2
     - two 3:2 levels, 16-bit add of the low half
     - 240
     - 573
   * - 3
     - 16-bit add of the high halves, fifteen 8-bit compares, select and 5-bit remainder
     - 320
     - 493
   * - 4
     - candidates 16Rr + r^2, seven 11-bit compares, select, clamp
     - 270
     - 543
   * - 5
     - address flight into the SRAM: mux 40, about 100 um of wire 100, five hold buffers 100
     - 240
     - 553
   * - 6
     - from the SRAM read data: bank mux and wire 150, 17-bit add 140
     - 290
     - 353
   * - 7
     - gain across the B banks 50, Booth select, four 3:2 levels
     - 350
     - 463
   * - 8
     - five 3:2 levels, 36 bits
     - 250
     - 563
   * - 9
     - 18-bit add
     - 140
     - 673
   * - 10
     - 18-bit add, saturation
     - 200
     - 613
   * - 11
     - about 120 um to the east-edge output register with one buffer
     - 100
     - 713

The last column is 813 less the estimate, except that stage 5 ends at the SRAM's 50 ps setup and stage 6 starts
at its 240 ps clock to output instead of the flop's 30 and 70 ps. Stage 6 is the tightest. The SRAM's 218 ps
grows by 10% to 240 ps for SS, because the model has one corner only, and about 350 ps remain before skew. The
table read and its bank mux must stay in this stage. The routed block meets setup at SS with extracted parasitics
in run route_2d93b5b (+14.0 ps; +9.6 ps in run route_f843e90).

The address flight runs from the index and history registers to the address pins of both banks of every tap, at
most about 100 um. Each SRAM input needs about 50 + 10 - 20 = 40 ps of added delay at FF (model hold, hold
uncertainty, less the shortest clock-to-output), about five hold buffers, and the budget keeps room for them.

Port budgets count from the mean clock arrival at the registers. Every input is driven by BUFx4_ASAP7_75t_R and
every output loads 5 fF. The minimum external delay is 0, so the port registers must not be early or late against
the mean by more than their hold margin, and the flow adds delay where needed.

.. list-table:: Port budgets at SS (ps)
   :header-rows: 1

   * - ports
     - clock
     - budget
     - remaining for the block path
     - margin
   * - ``s_axis_tdata``, ``s_axis_tvalid``
     - ``clk``
     - input 330
     - 941 - 330 - 28 - 30 = 553
     - about 510 after the input buffer and 20 um of wire
   * - ``s_axis_tready``
     - ``clk``
     - output 330
     - 941 - 330 - 28 = 583
     - about 490, from the reset synchronizer near the west edge
   * - ``m_axis_tdata``, ``m_axis_tvalid``
     - ``clk``
     - output 375
     - 941 - 375 - 28 = 538
     - about 450 from the east-edge register
   * - ``rffe_valid``, ``rffe_state``, ``rffe_sample``
     - ``clk``
     - input 470
     - 941 - 470 - 28 - 30 = 413
     - about 370 to an input register under the pins
   * - ``fb_tdata``, ``fb_tvalid``
     - ``fb_clk``
     - input 1,000
     - 2,034 - 1,000 - 61 - 30 = 943
     - about 850
   * - APB inputs
     - ``pclk``
     - input 5,000
     - 10,000 - 5,000 - 300 - 30 = 4,670
     - over 4,000
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - ``pclk``
     - output 5,000
     - 10,000 - 5,000 - 300 = 4,700
     - over 4,000, registered outputs
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - half its period, 470.5 for the ``clk`` chains in ``func`` and 5,000 in ``shift``
     - half the period
     -

``s_axis_tready`` has no budget in the requirements. It changes only at reset, and we give it the west interface's
330 ps as an output delay so that no port is left unconstrained. ``test_mode`` and ``scan_en`` are static in each
mode and are set by case analysis.

Number formats
==============

.. list-table:: Formats
   :header-rows: 1

   * - quantity
     - format
   * - samples x, z, y
     - signed 16-bit I and Q, word [15:0] I, [31:16] Q
   * - table gains G, C
     - signed Q1.14 (1.0 = 16384)
   * - summed gain g_m
     - signed 17-bit I and Q, no saturation
   * - coefficients a, b
     - signed Q3.12 (1.0 = 4096)
   * - capture samples for learning z12, y12
     - x >>> 4, signed 12-bit
   * - basis powers rpow_k
     - unsigned 12-bit, 4096 = 1.0, clamped to 4095
   * - lane accumulators
     - 40-bit I and Q, wrapping
   * - stored normal-equation entries
     - signed 32-bit I and Q after the storage shift
   * - solver operand (F23)
     - signed 23-bit x read as x / 2^22, high half signed 12-bit, low half unsigned 11-bit
   * - Gram operand A, factor L
     - F23, largest loaded diagonal in [2^21, 2^22)
   * - right-hand-side operand B
     - F23, scaled 2^-(3+u) further than A
   * - forward row L[24][j]
     - conj(w_j) / 8 in F23
   * - solution C
     - c / 2^(3+u) in F23
   * - solver accumulator
     - 40-bit signed, wrapping, in units of 2^-33 (an F23 value x is held as x << 11)
   * - pivot p
     - unsigned 34-bit in units of 2^-33, at least 2^11
   * - pivot floor
     - unsigned 33-bit in units of 2^-33, max(2^11, (A[j][j] << 11) >> PIVOT_FLOOR)
   * - reciprocal square root M, E
     - M unsigned 22-bit in [2^21, 2^22), used as an operand with Q = 0, E 4 bits from 0 to 11
   * - solver output c_new
     - signed Q3.12 I and Q, saturated

PA model of the testbench
=========================

The testbench and the model pass the actuator output z, in output order, through the same integer PA model, a
memory polynomial with compression and one memory tap. It is test-only and has no counterpart in the RTL::

    s(n) = (zI^2 + zQ^2) >>> 15                     (0 to 2^16)
    k(n) = A1 + ((A3 * s(n)) >>> 16)                per component, Q1.14
    v(n) = z(n) * k(n) + z(n-1) * B1                complex multiplies, z(-1) = 0
    f(n) = sat16((v(n) + 8192) >>> 14)              per component

.. list-table:: PA model constants (Q1.14)
   :header-rows: 1

   * - constant
     - I
     - Q
     - value
   * - A1
     - 15073
     - 819
     - 0.92 + 0.05j
   * - A3
     - -3277
     - 655
     - -0.20 + 0.04j
   * - B1
     - 1638
     - -819
     - 0.10 - 0.05j

At full scale (s = 2^16) the gain falls from A1 to A1 + A3 = 0.72 + 0.09j, about 2.1 dB of compression. The
feedback stream is f, delayed by the loop delay that each test sets.
