=========================
Fedaia-DPD specification
=========================

Fedaia-DPD predistorts one transmit chain of a 5G handset transceiver. It takes one 32-bit I/Q sample a cycle
at 1.0625 GHz on the west edge, multiplies each sample by magnitude-indexed complex gains for three memory taps,
and hands the result to the DAC interface on the east edge exactly 12 cycles later. While the chain transmits, the
block captures its own output and the PA feedback, fits new coefficients by least squares, blends them into the
coefficient set of the current gain state and rebuilds the tables. The MIPI RFFE sequencer tells it ahead of time
which gain state the PA enters and on which sample, and the block swaps tables on exactly that sample.

The block is one flat level, ``fedaia_dpd``, on ASAP7. The transceiver places two instances, one per transmit
chain, so every figure here is for one instance. Ports, registers and the rules that software and the sequencer
must follow are in ``interface.rst``.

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
clamp folds it into bin 127 (only the corners of the I/Q square reach it). The root is seven digit steps, and step
k works on a remainder of k + 2 bits, so the widest step is 9 bits.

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
Each index costs seven MAC steps (four for G, three for C), so the three taps take 128 x 7 = 896 cycles, and with
the 24 reads and the pipeline the build takes about 1,000 cycles. The budget is 1,200 cycles from the message (or
from the moment a waiting message leaves its slot), waits for a blend burst included. The builder never writes while a swap is armed or pending.

Units
=====

.. list-table:: Units and cell estimates
   :header-rows: 1

   * - unit
     - job
     - cells (estimate)
   * - actuator
     - input register, magnitude index, delay lines, gain sum, three complex multipliers, tap sum, rounding
     - 16,000
   * - table banks
     - six 128x64 banks, bank select, cross-term history
     - 1,000
   * - table builder
     - Horner evaluation of the 24 coefficients into the idle banks, one complex-by-real MAC per tap
     - 7,000
   * - capture
     - reference and feedback windows, start and drop, feedback FIFO, word packing
     - 2,000
   * - basis front end
     - magnitude powers of the feedback samples, broadcast to the lanes
     - 1,500
   * - lanes (4)
     - 12-bit complex MAC with 40-bit accumulators each
     - 20,000
   * - sweep control
     - alignment, Gram and right-hand-side sweeps, normal-equation writes
     - 800
   * - solver
     - Cholesky and substitutions on the lanes, reciprocal square root
     - 2,500
   * - blend
     - 24 read-modify-writes into the coefficient RAM
     - (in the solver figure)
   * - scheduler
     - RFFE messages, build order, swaps, refresh
     - 800
   * - registers and APB
     - register file, APB4 slave, handshake, interrupt
     - 1,500
   * - total
     -
     - 53,000

SRAMs, clock gates and synchronizers sit behind the wrappers ``dpd_sram_*``, ``dpd_clock_gate``, ``dpd_sync`` and
``dpd_reset_sync``. A lane costs about 5,000 cells, so the count of lanes moves the area most.

Actuator
========

The actuator is twelve registers in series. A sample accepted on ``s_axis`` at edge t appears on ``m_axis`` at
edge t + 12, and ``m_axis_tvalid`` is the accept strobe delayed by exactly 12 cycles. The pipeline never stalls.
Only the history registers, x(n-1), x(n-2), idx(n-1), idx(n-2) and the three cross-term halves C_m, advance on
accepted samples, so a bubble at the input leaves a bubble at the output 12 cycles later.

.. list-table:: Actuator registers
   :header-rows: 1

   * - register
     - work before it
     - placed in
   * - 0
     - ``s_axis`` input register (data and valid)
     - west strip
   * - 1
     - I^2 and Q^2
     - west strip
   * - 2
     - s = I^2 + Q^2 (only the clamp flag and s[29:16] go on)
     - west strip
   * - 3
     - root steps 1 to 4
     - west strip
   * - 4
     - root steps 5 to 7, index register
     - west strip
   * - 5
     - address flight to both banks of every tap through the bank-select mux (the SRAM input latch is this register)
     - tap channel
   * - 6
     - bank read, bank mux, G + C add into the 17-bit complex summed gain g_m
     - tap channel
   * - 7
     - complex multiply, partial products
     - multiplier region
   * - 8
     - complex multiply, p_m = x(n-m) * g_m
     - multiplier region
   * - 9
     - tap sum acc = p_0 + p_1 + p_2 (36 bits)
     - multiplier region
   * - 10
     - y = sat16((acc + 8192) >>> 14) per component
     - north band
   * - 11
     - ``m_axis`` output register
     - east edge

The complex multiply is re = xI*gI - xQ*gQ, im = xI*gQ + xQ*gI. C_m for sample n is the C half of sample n-1's read
of tap m, kept in a history register, so each tap is read once per sample. The history registers reset to zero.

Until the first table set has been swapped in after ``rst_n`` (TABLES_VALID low), g_0 = 16384 and g_1 = g_2 = 0,
so the actuator passes x unchanged at the same latency.

The sample number is the count of accepted ``s_axis`` samples since the first sample after ``rst_n`` was released,
modulo 2^16, starting at 0. The actuator keeps this count at the address stage (``addr_count``, the number of the
next valid sample to reach the address stage). A swap armed for sample N works there:

* When a valid sample numbered N-1 is at the address stage, both banks of every tap are read with its addresses,
  and its cross-term half for sample N is taken from the idle bank, which holds the new tables.
* When sample N is at the address stage, the select bit flips for that sample, TABLES_VALID becomes 1 and the
  scheduler is told that the swap is done.
* A swap ordered "now" (late or refresh) flips for the next valid sample at the address stage, whose cross-term
  half then still comes from the old bank.

Learning
========

One update runs capture, alignment, Gram and right-hand-side accumulation, solve, blend, build and swap. Only one
update is solved at a time, but the next capture may start while the previous update solves.

Capture
-------

While LEARN_EN is set and TABLES_VALID is 1, a capture is started CAP_DELAY output samples after each start event:

* a PA state change (the swap of an RFFE message, even to the state already in use)
* the end of an update (blend finished, or the update dropped or aborted)
* the rising edge of LEARN_EN

A start event during the CAP_DELAY wait restarts the wait. The capture is tied to the PA state, which is the
state of the latest RFFE swap, and the update blends into that state's coefficients even if a later message
has already named another state. Before the first swap no gain state is in use, so no capture starts. Clearing
LEARN_EN stops new captures, while a capture or update already under way runs to its end.

The reference window is 512 consecutive ``m_axis`` samples z, four to a 128-bit word of ``u_cap_ref``. During the
capture the block also accumulates the reference energy E = sum of zi12^2 + zq12^2 with z12 = z >>> 4.

The feedback arrives on ``fb_clk`` as 64-bit words of two samples and crosses into ``clk`` through a 16-word
asynchronous FIFO with Gray pointers. Outside a capture the core side pops and discards every word. The feedback
window starts FB_DELAY/2 FIFO words after the reference window starts and takes 274 words, 548 samples: 512
samples plus 32 lags plus three samples of tap history, rounded up to whole words. No basis value is therefore
padded. If the feedback window is not full FB_TIMEOUT cycles after the reference window started, the capture is
dropped with FB_TIMEOUT.

A PA state change between the first reference sample and the last feedback word drops the capture (DROPPED).
``fb_rst_n`` drops it too.

Alignment
---------

For each lag L = 0 to 31 the lanes accumulate corr(L) = sum over t = 0 to 127 of conj(z12(t)) * y12(t + L + 3),
with y12 = y >>> 4 and y indexed by its position u in the feedback window. The lag with the largest ``|re| + |im|``
wins, and ties go to the smaller lag. Sweep k gives lag k * LANES + lane to each lane.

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

The 24 diagonal entries come first. The storage shift s is the smallest s >= 0 with (max(E, max_j R[j][j]) >> s)
< 2^31, and every stored component is acc >>> s in 32 bits. One shift fits every entry, because ``|R[j][k]|`` is at
most the largest diagonal and, by the Cauchy-Schwarz inequality, ``|b[j]| <= sqrt(R[j][j] E) <= max(E, R[j][j])``. The
diagonal entries are held at full width until s is known. Sweeps are packed back to back, so a sweep after the last
diagonal entries may already carry off-diagonal ones.

Each lane is a 12-bit complex MAC with 40-bit I and Q accumulators. An operation sampled at edge t has its product
registered at t + 1 and is accumulated at t + 2. The operands can be conjugated, the product shifted left by 11 or
negated, and the accumulator cleared. Every sweep reads each capture RAM once every four cycles and broadcasts one
sample a cycle.

Solve and guards
----------------

The solver factors the loaded Gram matrix by Cholesky, with the right-hand side carried as a 25th row so that the
forward substitution comes out of the factorization, and finishes with a back substitution. Every product runs on
the lanes as 12-bit complex operations on 23-bit operands, and one reciprocal square-root unit turns each pivot into
a scale factor. The model (``model/fedaia_model.py``, functions ``solve()``, ``solver_program()``, ``lane_ops()``,
``rsqrt()`` and ``blend()``) defines every bit, and the RTL follows it step for step. The formats are collected in
`Number formats`_.

The solver first reads the 24 diagonal and the 24 right-hand-side entries, and D is the largest real part of a
diagonal entry.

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
lower-triangle entry A[i][j] (i > j) reads the stored A[j][i] with conj set. Note that the conjugate of a high half
of -2048 has a Q part of +2048, so the lane must form the product exactly, by folding the sign into the product
rather than negating a 12-bit input.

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
* output c_j = sat16(rs(C[j], 7 - u)) per component, in slot order j = 8m + q

An update is dropped with PIVOT when p < max(PIVOT_FLOOR, 1) << 11, so PIVOT_FLOOR is in F23 units of the
normalized matrix. Note that a pivot of the loaded matrix is never smaller than the loading, which is about 2^21 /
2^LOAD_SHIFT in these units (2^13 at LOAD_SHIFT 8). A constant envelope gives a Gram matrix of rank 1, but with the
reset PIVOT_FLOOR of 16 its capture is solved as a ridge problem and blended rather than dropped. Software that
wants such captures dropped sets PIVOT_FLOOR above the normalized loading. The bits depend only on which
products enter each accumulation and on the extraction points, because the accumulations are modular sums. A dot
product can therefore be split over the lanes and summed by a 40-bit wrapping adder, in any order.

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

The factor is written in place in ``u_neq``. L[i][j] (i <= 23) takes the entry of A[j][i], L[24][j] and later C[j]
take the entry of B[j], and (M[j], E[j]) take the entry of A[j][j]. Row j of L is copied to free words from word
162 while pivot j is formed, so the batches of column j read it as one contiguous row.

The model's schedule assumes one ``u_neq`` access a cycle, two cycles from operation to accumulator, one cycle of
extraction and a 10-cycle reciprocal square root. Column j runs its rows in batches of LANES, with the partial
pivot of row j+1 in the first batch so that the next reciprocal square root runs in the background, and batches go
in pairs so that no lane waits for an extraction. The back substitution splits each dot product over the lanes.
This gives 41 cycles of normalization, 2,894 of Cholesky with the forward row and 429 of back substitution, 3,364
in all at four lanes, for 10,224 lane operations and 24 reciprocal square roots.

The loading acts as a ridge term of D / 2^LOAD_SHIFT on every coefficient. The high-order basis functions carry far
less energy than the linear ones, so a large loading pulls their coefficients towards zero.

Blend
-----

The blend moves each of the 24 coefficients of the capture's state towards the new value c_new::

    d = sat16(c_new - c), then c = sat16(c + ((d + 2^(STEP-1)) >>> STEP)) for STEP >= 1, and c = c_new for STEP = 0

It runs as one burst of 24 read-modify-writes on the coefficient RAM, which a build waits for, so no build ever
reads a half-blended set. A coefficient stops moving when d lies in [-2^(STEP-1), 2^(STEP-1) - 1], so a blend
settles within half a step of c_new. After the burst the learning path asks the scheduler for a refresh build of
that state.

Cycle budget
------------

The lanes do every sweep and the sweeps run back to back, so the accumulation time scales inversely with LANES.
With four lanes an update takes 47,884 cycles from the start of the capture to the refresh swap.

.. list-table:: Update at four lanes
   :header-rows: 1

   * - phase
     - cycles
     - derivation
   * - reference capture
     - 554
     - 512 samples at 983.04 Msps average, 512 x 1062.5 / 983.04
   * - end of the feedback window and FIFO
     - 370
     - up to 300 samples of loop delay plus 548 samples end 917 cycles after the capture start, 363 after the
       reference window, plus synchronizer latency
   * - alignment
     - 1,024
     - 8 sweeps of 128
   * - Gram
     - 38,400
     - 75 sweeps of 512
   * - right-hand side
     - 3,072
     - 6 sweeps of 512
   * - Cholesky, forward and back substitution
     - 3,364
     - the model's solver schedule (planned at 3,000)
   * - blend
     - 100
     - one burst of 24 read-modify-writes
   * - build into the idle banks
     - 1,000
     - 896 MAC cycles, 24 reads, pipeline
   * - total
     - 47,884
     -

For LANES = 3 to 6 the phases that use the lanes scale as follows, and the others stay as above:

* alignment 128 x ceil(32 / LANES)
* Gram 512 x 300 / LANES, which is 38,400 x 4 / LANES and exact for every count from 3 to 6
* right-hand side 512 x ceil(24 / LANES)
* solve as the model's schedule gives it, 4,095, 3,364, 2,998 and 2,868 cycles at 3, 4, 5 and 6 lanes

.. list-table:: Update against the lane count
   :header-rows: 1

   * - LANES
     - alignment
     - Gram
     - right-hand side
     - lane cycles
     - solve
     - update
   * - 3
     - 1,408
     - 51,200
     - 4,096
     - 56,704
     - 4,095
     - 62,823
   * - 4
     - 1,024
     - 38,400
     - 3,072
     - 42,496
     - 3,364
     - 47,884
   * - 5
     - 896
     - 30,720
     - 2,560
     - 34,176
     - 2,998
     - 39,198
   * - 6
     - 768
     - 25,600
     - 2,048
     - 28,416
     - 2,868
     - 33,308

The lane cycles are the alignment, Gram and right-hand-side sweeps together. The 38,400-cycle Gram and the
50,000-cycle update of the requirements hold at four lanes. At another count the sign-off goals normalize the
measured figures to four lanes (Gram x LANES / 4, and update + lane cycles x (LANES / 4 - 1)), which gives 48,647
at three lanes, 47,742 at five and 47,516 at six, all under 50,000.

LANES is chosen after the first synthesis, as the count in 3 to 6 that brings the synthesized cell count nearest
50,000, and the chosen value is stated here. Until then LANES = 4, the RTL default.

Scheduler
=========

The scheduler turns RFFE messages and refresh requests into builds and swaps. We call the state of the latest
accepted message the current state, and the state of the latest RFFE swap the PA state.

* Every message is accepted, and the current state becomes its state at once.
* With no RFFE build running and no swap pending, a message starts its build at once. A refresh build under way is
  abandoned.
* Otherwise the message waits in a single slot. A newer message replaces a waiting one and sets OVERRUN, so the last
  state sent is always the one applied.
* A finished build arms a swap for its sample N. If sample N-1 has already passed the address stage, that is,
  (addr_count - N) mod 2^16 lies in 0 to 4,095, sample N can no longer take its cross-term half from the new tables,
  so the swap is made on the next sample and LATE is set.
* A refresh build starts only when no RFFE build, waiting message or pending swap exists and the refreshed state is
  the current state. Otherwise the refresh is skipped, which loses nothing, because the blended set stays in the
  coefficient RAM for that state's next build. A refresh build swaps at once when it finishes and is not a PA state
  change.
* The coefficient RAM serves the builder first, then the blend, then APB. A grant holds for a whole burst.

The late window of 4,096 samples covers the longest wait a message can meet, a pending swap of up to the 2 us
notice (2,125 cycles) plus a build of 1,200 cycles, 3,325 cycles and so at most 3,325 samples. Effective samples up to 2^16 - 4,096 =
61,440 samples ahead (about 62 us) are read as future. The timing rule for the sequencer is in ``interface.rst``.

Memories
========

All SRAMs are on ``clk``, behind the wrappers ``dpd_sram_table``, ``dpd_sram_capture`` and ``dpd_sram_coef``. A
write stores the word, and a read returns the word held before the edge one cycle later. With ``ce_in`` low the read
data holds. The withdrawn fakeram_256x64 is deleted from the run-time copy of the platform by the kit set-up script,
so it cannot link. fakeram7_128x64 ships no simulation model, so we keep our own models of all three shapes in
``tb/models/``.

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
     - 0 to 173
     - entries 2w (bits [63:0]) and 2w+1 (bits [127:64]), each {Q[31:0], I[31:0]}. Gram entry (j,k), j <= k, is
       entry e = 24j - j(j-1)/2 + (k - j), and right-hand-side entry j is e = 300 + j. The solver then overwrites
       them with the factor, and words from 162 hold a copy of the factor row in use.
   * - ``u_coef``
     - fakeram7_256x32
     - 192 of 256
     - address {state[2:0], tap[1:0], slot[2:0]}, [15:0] I and [31:16] Q, signed Q3.12, with tap 3 unused

None of the SRAMs is reset. After ``rst_n`` alone the coefficient RAM keeps every state's set, so the first
message rebuilds its tables from the coefficients held before the reset. After power-up its contents are unknown
until software has written all 192 words.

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

Crossing paths are constrained with a data-path-only maximum delay of 941 ps, one period of the fastest clock, so
that Gray pointer bits and handshake data arrive well inside the synchronizer's settling time. This is the only
timing exception on them, and we use it because the synchronizer, not the clock relation, makes them safe.

Each domain has its own active-low reset, asserted asynchronously and released through ``dpd_reset_sync`` two
edges later. Every other flop has a synchronous reset, because ASAP7 scan flops have none, so each clock must run
while its reset is low. Every clock gate has its enable forced on while its domain is in reset, so the reset
reaches the flops behind it.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - reset
     - what it does
   * - ``rst_n``
     - Resets the actuator, learning path, scheduler, builder and register file. ``s_axis_tready`` falls with
       ``rst_n`` itself, samples in the pipeline are lost, and ``m_axis_tvalid`` stays low until 12 cycles after
       the first sample accepted after release. The configuration returns to its reset values, the tables are
       invalid until the next RFFE swap, and the sample count restarts at 0 with the first accepted sample
       (COUNT_RESTART). A waiting message, a pending swap and an update in progress are lost. Both FIFO pointers
       and their synchronizers are reset, so the FIFO stays empty until both domains are out of reset. In
       ``pclk``, APB accesses to the block complete with PSLVERR while the reset is seen.
   * - ``fb_rst_n``
     - Resets the FIFO write side, both pointers and both pointer synchronizers. A capture in progress is dropped
       (DROPPED). ``fb_tvalid`` is ignored until the write side is out of reset. Nothing else changes.
   * - ``presetn``
     - Resets the APB slave and the interrupt register. An access in flight is lost, the core completes or
       ignores it whole, and the configuration is kept. ``pready``, ``pslverr`` and ``irq`` are low during the
       reset.

``s_axis_tready`` is the output of the ``clk`` reset synchronizer itself, so it falls asynchronously with
``rst_n`` and no sample can be accepted into logic in reset. The ``rst_n`` synchronizer output drives the
synchronous reset of about 10,000 flops through a buffer tree that must close in one cycle. ``rst_n`` is also
synchronized into ``pclk`` with asynchronous assertion, so even a short pulse is seen there, and after release the
core accepts an APB request only once it has seen the request low.

Test
====

The block has two modes, ``func`` and ``shift``. In ``func``, ``test_mode`` and ``scan_en`` are held low. In
``shift`` both are high and all three clocks run at 100 MHz from their own pins. ``test_mode`` bypasses the reset
synchronizers, so every reset comes straight from its pin, and every clock gate takes ``scan_en`` on its test enable.

We build 16 full-scan chains of at most 800 flops, each within one clock domain, so no lock-up latch is needed.
The flop counts are estimates until scan insertion, which fixes the split from the synthesized counts.

.. list-table:: Planned chains
   :header-rows: 1

   * - domain
     - flops (estimate)
     - chains
     - capacity
   * - ``clk``
     - 9,000 to 10,000
     - 13
     - 10,400
   * - ``fb_clk``
     - about 1,100 (FIFO words, pointers, synchronizers)
     - 2
     - 1,600
   * - ``pclk``
     - about 150
     - 1
     - 800

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The asynchronous flops of the reset synchronizers stay out of
the chains. The SRAMs are not scanned. A project script shifts a pattern through every chain in simulation, and a
four-state Icarus run checks that no control output is unknown after reset.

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

The core area is (cell area + 6,731) / 0.52. The 53,000 cells of the unit estimates at a mean of about 0.126 um^2, an
estimate that the first synthesis replaces, give 6,670 um^2 of cells, so the core needs about 25,770 um^2. A core
twice as wide as tall then measures 2H^2 = 25,770, H = 113.5 um. We take a core of 228 x 113 um (25,764 um^2) inside
a 230 x 115 um outline with a 1 um margin. The macros fill 26% of the core and the cells the other 26%. The outline
joins the limits at RTL freeze, sized from the synthesized area by the same rule.

Arrangement
-----------

The samples flow west to east along the north half, and the learning path sits in the middle and east, flush with
the south edge. Macro signal pins are on M4 on the west edge of each macro, so R0 puts them west and MY puts them
east. Every macro keeps R0 or MY, and its pins face the logic that uses them. Rows beside a macro are at least 14 um
wide or blocked.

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
     - 90.40, 66.80, 43.20
     - east, the tap channel
   * - ``u_tab_b0``, ``u_tab_b1``, ``u_tab_b2``
     - R0
     - 54.72
     - 90.40, 66.80, 43.20
     - west, the tap channel
   * - ``u_coef``
     - R0
     - 74.00
     - 0.00
     - west, the builder
   * - ``u_cap_ref``
     - MY
     - 98.00
     - 0.00
     - east, the lane channel
   * - ``u_cap_fb``
     - R0
     - 160.72
     - 0.00
     - west, the lane channel
   * - ``u_neq``
     - R0
     - 193.44
     - 0.00
     - west, its own channel

.. list-table:: Regions
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
   * - west strip
     - 0 to 20
     - 0 to 113
     - input register, squares, index root, sample history
   * - tap channel
     - 36.72 to 54.72 (18 um)
     - 43 to 112
     - address registers, bank-select mux, G + C adders, cross-term history
   * - builder area
     - 20 to 74
     - 0 to 43
     - table builder, coefficient port and arbiter
   * - multiplier region
     - 71.44 to 98
     - 43 to 113
     - three complex multipliers, tap sum
   * - scheduler area
     - 82.36 to 98
     - 0 to 42
     - scheduler
   * - lane channel
     - 114.72 to 160.72 (46 um)
     - 0 to 84
     - capture, feedback FIFO at the south end, basis front end, lanes
   * - solver channel
     - 177.44 to 193.44 (16 um)
     - 0 to 84
     - sweep control, solver, reciprocal square root, normal-equation port
   * - north band
     - 98 to 228
     - 84 to 113
     - rounding, output path, register file, APB slave, blend, lanes overflow
   * - east strip
     - 210.16 to 228 (17.8 um)
     - 0 to 84
     - rows kept for hold and repair buffers

The three banks of a column are 2 um apart and the gaps are blocked. The index crosses the A banks on M6 to the tap
channel, and the summed gains cross the B banks on M6 to the multipliers. The capture RAMs face each other across
the lane channel, so the 128-bit buses stay short. The lanes reach ``u_neq`` over the feedback RAM on M6, with a
register at each end, and the solver channel gives ``u_neq`` rows for the hold buffers of its 138 inputs. The
rounding register sits at the west end of the north band, and the output register at the east edge, about 120 um
away.

Pins
----

.. list-table:: Pin sides and orders
   :header-rows: 1

   * - edge
     - pins, in order
     - position
   * - west
     - ``s_axis_tdata[0]`` to ``s_axis_tdata[31]``, ``s_axis_tvalid``, ``s_axis_tready``, south to north
     - middle third of the edge, beside the input register
   * - east
     - ``m_axis_tdata[0]`` to ``m_axis_tdata[31]``, ``m_axis_tvalid``, south to north
     - north band, y 85 to 112
   * - south
     - ``fb_clk``, ``fb_rst_n``, ``fb_tdata[0]`` to ``fb_tdata[63]``, ``fb_tvalid``, west to east
     - under the lane channel and the feedback RAM, x 140 to 180
   * - north
     - west to east, ``clk``, ``rst_n``, ``rffe_valid``, ``rffe_state``, ``rffe_sample``, then ``pclk``,
       ``presetn`` and the APB group with ``irq``, then ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - RFFE group over the multiplier region, APB over the north band, test group at the east end

The west order is that of the crest-factor reduction block and the east order that of the DAC interface. Both are
handed over with the layout as the block's pin orders.

Power grid
==========

* Rails run on M1 and M2 along the rows. Beyond the rails the supply uses only M8 (horizontal) and M9 (vertical)
  straps, in VDD and VSS pairs, and the block's supply pins are its M9 straps.
* Via stacks join the rails to M9 where an M9 strap crosses a rail of its net, and join the SRAMs' horizontal M4
  supply stripes to M9 where a strap crosses them.
* M9 straps are 0.5 um wide at a pitch of 6.48 um per net, with VSS offset by half a pitch. A strap of each net
  then lies over every macro, the 8.36 um coefficient RAM included. M8 straps are 0.5 um wide at a pitch of 12.96 um
  per net.
* No strap is placed on M3 to M7, which keeps those layers for signals.

The static drop is within 3% per rail at SS, 0.63 V, that is 18.9 mV on VDD and 18.9 mV on VSS, measured from the
block's M9 pins. The transceiver's grid above those pins has its own share of the chip budget, because the drops of
the two levels add. For the analysis each SRAM draws 2.5 mW (25 mW for ten), and the cells draw the power of the
sustained-workload activity. As a planning figure we take 30 mW for the cells, so about 87 mA in all, or 3.4
uA/um^2 over the core.

.. list-table:: IR budget per rail (planning estimate)
   :header-rows: 1

   * - part
     - drop
     - derivation
   * - M1 and M2 rails between stacks
     - 0.3 mV
     - 1.83 uA/um per rail, 28 ohm/um for M1 and M2 in parallel, 6.48 um between stacks, i r P^2 / 8
   * - rail via stack, M2 to M9
     - 1.0 mV
     - 12 uA through about 81 ohm of single cuts
   * - coefficient RAM via stacks, M4 to M9
     - up to 3.4 mV
     - 4.0 mA over about 54 stacks of 46 ohm under one strap of a net
   * - M8 and M9 mesh
     - the rest, about 14 mV
     - checked by the sign-off grid and IR checks

Vt rule
=======

Synthesis maps to RVT cells, and repair may use LVT and SLVT. SLVT cells are at most 28% of the standard cells,
macros excluded. A project script counts the cells with the SLVT suffix in the placed and routed design.

Timing budget at SS
===================

The corner is SS, 0.63 V, 100 C, with 5% on-chip variation on data and clock paths, and hold is also checked at FF.
We plan with a flop clock-to-output of about 70 ps and a setup of about 30 ps at SS, so a flop-to-flop stage of
``clk`` has 941 - 28 - 70 - 30 = 813 ps for logic and wire, less 5% of the path. The clock tree keeps the skew
within 40 ps, and every margin below must cover it. Logic figures are planning estimates, and those that rest on
the SRAM model (one typical corner only, 218 ps clock to output, 50 ps setup and hold) are estimates too.

.. list-table:: Actuator stages at SS (ps)
   :header-rows: 1

   * - stage
     - path
     - estimate
     - margin
   * - 1
     - 16 x 16 squares
     - 550
     - 235
   * - 2
     - 32-bit sum, clamp flag
     - 180
     - 620
   * - 3
     - root steps 1 to 4 (3, 4, 5, 6 bits)
     - 510
     - 275
   * - 4
     - root steps 5 to 7 (7, 8, 9 bits)
     - 540
     - 245
   * - 5
     - address flight: mux 40, about 100 um of wire 100, five hold buffers 100, SRAM setup 50
     - 290
     - 540
   * - 6
     - SRAM clock to output 240, mux and wire 150, 16-bit add 120, setup 30
     - 540
     - 345
   * - 7 and 8
     - complex multiply, 450 and 250, with the gain crossing the B banks
     - 700
     - 300 and 550
   * - 9
     - 36-bit three-input add
     - 250
     - 550
   * - 10
     - rounding and saturation
     - 150
     - 650
   * - 11
     - about 120 um to the east edge with one buffer
     - 100
     - 710

Stage 6 is the tightest. The SRAM's 218 ps grows by 10% to 240 ps for SS, because the model has one corner only.
After the read, the mux and the add, about 345 ps remain before skew, which is the reserve if the multiplier needs
a third stage (part of the multiply would then move into stage 6).

The address flight runs from the index and history registers to the address pins of both banks of every tap, at
most about 100 um. Each SRAM input needs about 50 + 10 - 20 = 40 ps of added delay at FF (model hold, hold
uncertainty, less the shortest clock-to-output), about five hold buffers, and the budget keeps room for them.

The root split puts the four narrow steps in stage 3 and the three widest in stage 4. We estimate a step at about
60 ps of select plus 15 ps per remainder bit, which gives 195 ps for the 9-bit step, close to the 200 ps we
planned for a step, and 510 and 540 ps for the two stages. If placed timing shows stage 3 short, step 1 can move into
stage 2, which has over 600 ps to spare, without changing the latency.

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
   * - ``scan_in``, ``scan_out`` and every other port in ``shift``
     - each clock at 10 ns
     - 5,000
     - half the shift period
     -

``s_axis_tready`` has no budget in the requirements. It changes only at reset, and we give it the west interface's
330 ps as an output delay so that no port is left unconstrained. ``test_mode`` and ``scan_en`` are static in each
mode and are set by case analysis. The reset pins reach only the asynchronous inputs of the reset synchronizers, so
paths from them are not timed, because the synchronizers release the resets.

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
