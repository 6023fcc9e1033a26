======================
Fedaia-DPD interface
======================

The block has four interfaces in three clock domains. Samples enter on the west edge and leave on the east edge
on ``clk``. The PA feedback enters on the south edge on ``fb_clk``. The RFFE sequencer's messages and the APB4
register port enter on the north edge, the messages on ``clk`` and APB on ``pclk``. The three clocks are
asynchronous to each other. The function, the pipeline and the clocking behind these ports are in
``specification.rst``.

Ports
=====

Budgets are external delays counted from the mean clock arrival at the block's registers, with a minimum of 0.
Every input is driven by BUFx4_ASAP7_75t_R and every output loads 5 fF. Complex samples are 32-bit words, [15:0]
I and [31:16] Q, both signed.

.. list-table:: West edge, from crest-factor reduction
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk``
     - input 330 ps
     - sample x
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - input 330 ps
     - a sample is offered
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - output 330 ps
     - the core's synchronized reset: low from the second or third ``clk`` edge after ``rst_n`` falls until the
       fourth or fifth edge after it rises

A sample is accepted at a rising edge of ``clk`` with ``s_axis_tvalid`` and ``s_axis_tready`` both high. The block
needs 983.04 Msps on average and accepts one sample every cycle it is out of reset.

.. list-table:: East edge, to the DAC interface
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - output 375 ps
     - predistorted sample y, registered
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - output 375 ps
     - the accept strobe of ``s_axis`` delayed by exactly 12 cycles, registered

The east interface has no ready. A sample accepted at edge t leaves at edge t + 12, whatever the bubbles, swaps or
learning, and its output number is its input number.

.. list-table:: South edge, PA feedback
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``fb_clk``
     - in
     - 1
     -
     -
     - feedback clock, 491.52 MHz
   * - ``fb_rst_n``
     - in
     - 1
     - asynchronous
     -
     - feedback reset, active low
   * - ``fb_tdata``
     - in
     - 64
     - ``fb_clk``
     - input 1.0 ns
     - two feedback samples, [31:0] the older and [63:32] the newer
   * - ``fb_tvalid``
     - in
     - 1
     - ``fb_clk``
     - input 1.0 ns
     - the word is valid

The feedback interface has no ready. A word is taken at every rising edge of ``fb_clk`` with ``fb_tvalid`` high
while the write side is out of reset. Two samples a cycle at 491.52 MHz match the 983.04 Msps of the transmit
stream. The 8-word FIFO cannot fill, because the core side pops at least one word every cycle it sees one and runs
more than twice as fast, and 8 words cover the round trip of the pointers through their synchronizers.

.. list-table:: North edge, core clock and RFFE messages
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 1.0625 GHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
     - core reset, active low
   * - ``rffe_valid``
     - in
     - 1
     - ``clk``
     - input 470 ps
     - one-cycle message strobe
   * - ``rffe_state``
     - in
     - 3
     - ``clk``
     - input 470 ps
     - gain state of the message
   * - ``rffe_sample``
     - in
     - 16
     - ``clk``
     - input 470 ps
     - effective sample N of the message

.. list-table:: North edge, APB4
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - asynchronous
     -
     - APB reset, active low
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - input 5.0 ns
     - byte address, bits [1:0] ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - input 5.0 ns
     - APB4 control
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - input 5.0 ns
     - write data
   * - ``pstrb``
     - in
     - 4
     - ``pclk``
     - input 5.0 ns
     - byte strobes, honoured by every register and by the coefficient RAM
   * - ``pprot``
     - in
     - 3
     - ``pclk``
     - input 5.0 ns
     - ignored
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - output 5.0 ns
     - read data, valid with ``pready``
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - output 5.0 ns
     - ends the access
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - output 5.0 ns
     - error response, valid with ``pready``
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - output 5.0 ns
     - interrupt, active high level, registered in ``pclk``

.. list-table:: North edge, test
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``test_mode``
     - in
     - 1
     - static
     - case analysis
     - low in ``func``, high in ``shift``, where it bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - case analysis
     - low in ``func``, high in ``shift``, and the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - the chain's clock
     - input 5.0 ns in ``shift``
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - the chain's clock
     - output 5.0 ns in ``shift``
     - chain outputs, tied low before scan insertion

Resets at the ports
===================

Each reset pin is synchronized into its own clock. The synchronized reset asserts after the second rising edge that
follows the fall of the pin (the third if the fall is close to the first edge) and releases after the fourth edge
that follows the rise (the fifth if the rise is close to the first edge). It changes only right after a rising edge,
and so does every port that follows it. Each clock must run while its reset is low. No port accepts a transfer while
the logic behind it is in reset.

.. list-table:: Reset latency at the ports
   :header-rows: 1

   * - pin
     - clock
     - asserted after
     - released after
   * - ``rst_n``
     - ``clk``
     - at most 2.8 ns
     - 2.8 to 4.7 ns
   * - ``rst_n``, as seen by the APB slave
     - ``pclk``
     - at most 30 ns
     - 30 to 50 ns
   * - ``fb_rst_n``
     - ``fb_clk``
     - at most 6.1 ns
     - 6.1 to 10.2 ns
   * - ``presetn``
     - ``pclk``
     - at most 30 ns
     - 30 to 50 ns

* ``rst_n``: ``s_axis_tready`` falls with the synchronized reset and ``m_axis_tvalid`` is low from the next ``clk``
  edge. A sample accepted on the edge on which ``s_axis_tready`` falls is lost with the pipeline. ``rffe_valid`` is
  ignored. APB accesses complete with PSLVERR while the reset is seen in ``pclk``, and an access that is waiting
  when it is first seen ends with PSLVERR on a ``pclk`` edge. After its reset the core takes no APB request until
  it has seen the reset in ``pclk`` assert and release, so an access launched before then is never carried out.
  Every register returns to its reset value, the tables
  are invalid, and the actuator passes samples unchanged at the same latency until the next RFFE swap. No capture
  starts before that swap. The coefficient RAM keeps its contents.
* ``fb_rst_n``: feedback words are ignored, and a capture in progress is dropped (DROPPED), as is a capture
  whose window would start during the reset. The CAP_DELAY wait runs on, so a pulse in it does not move the
  window. The FIFO stays empty until both ``clk`` and ``fb_clk`` logic are out of reset. The transmit path is not
  affected.
* ``presetn``: ``pready``, ``pslverr`` and ``irq`` are low from the ``pclk`` edge on which the synchronized reset
  asserts until it releases. An access that the core has already taken is carried out even though ``presetn`` ends
  it on the APB side, so a write takes effect and a read has no effect, and it is never acknowledged. An access
  that leaves the bus before its response (only a master reset does that) is withdrawn, so its acknowledge never
  completes the next access. The configuration is kept. A new access after ``presetn`` waits while the slave is in
  reset and is then served with its own address and data, and its request to the core rises only once the
  acknowledge of the old access is low.

Sample numbers and the sequencer after ``rst_n``
================================================

The number of a sample is the count of samples accepted on ``s_axis`` before it since ``rst_n`` was last released,
modulo 2^16. The first sample accepted after the release is number 0, and samples offered while ``s_axis_tready``
was low do not count. The output sample leaving at edge t + 12 carries the number of the sample accepted at edge t.

After every ``rst_n`` the sequencer must:

* restart its sample count at 0 with the first sample accepted after release
* send a message for the PA's gain state, because the tables are invalid until an RFFE swap

COUNT_RESTART reads 1 after every ``rst_n``, so software can tell that the count restarted.

RFFE messages
=============

A message is one cycle of ``rffe_valid`` with the gain state and the effective sample N. Sample N is the first
output sample that uses that state's tables. The block accepts every message, one a cycle at most, including
messages in consecutive cycles. The current state becomes the state of the latest message at once.

The swap is on time, with sample N the first output to use the new tables and LATE clear, when the sequencer keeps
these rules:

* Order: effective samples increase from message to message, modulo 2^16.
* Notice: sample N-1 is accepted at least 1,196 cycles after the message's ``rffe_valid`` cycle.
* Spacing: N - N' >= 1,203, where N' is the sample at which the previous swap took effect.
* Outstanding: at most three messages are outstanding, a message being outstanding from the edge that samples its
  ``rffe_valid`` through the fifth edge after the edge that accepts its sample N.

``specification.rst`` derives these figures from the build time of 1,200 cycles. The guaranteed 2 us of notice,
2,125 cycles, meets the notice rule with more than 900 cycles to spare, and with the spacing rule it leaves at most
two messages outstanding. Outstanding messages are served in arrival order, and a message that finds three
outstanding replaces the newest waiting one and sets OVERRUN.

A swap that misses these rules is made late. Let count be the number of the next sample to reach the address
stage in the cycle in which the build ends. If (count - N) mod 2^16 lies in 0 to 4,095, sample N-1 has passed and
could not read the new tables, so LATE is set, sample count reads both banks and is still on the old tables, and
sample count + 1 is the first on the new tables. Any other value is read as a sample in the future, up to 61,440
samples (about 62 us) ahead. After an update the block rebuilds the tables of its state (a refresh). The refresh
request comes with UPDATE_DONE, and the refresh build starts in the cycle after that bit is set, unless the
request is skipped (see the table below). A refresh swap takes effect in the same way as a late one, with count
taken in the cycle in which its build ends.

Registers
=========

APB accesses reach the register file in the core domain through a four-phase handshake, so every access has wait
states. A register access completes a few ``pclk`` cycles after its access phase begins, and a coefficient access
can also wait behind a build's coefficient reads and a blend burst. Unmapped addresses, and every access while the
core reset is seen in ``pclk``, complete with PSLVERR, read data 0 and no effect. Writes to read-only registers
and read-only bits are ignored and complete without error. Unused bits read 0.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x4650_4431
     - [31:8] block identifier 0x46_5044, [7:0] REVISION (0x31, set by metal)
   * - 0x004
     - CONFIG
     - RO
     - 0x0000_0003
     - [3:0] LANES, the lane count built (3)
   * - 0x008
     - CTRL
     - RW
     - 0x0000_0C30
     - [0] LEARN_EN, [6:4] STEP (reset 3), [11:8] LOAD_SHIFT (reset 12)
   * - 0x00C
     - STATUS
     - W1C and RO
     - 0x0000_0100
     - event bits [9:0], state bits [25:16]
   * - 0x010
     - IRQ_EN
     - RW
     - 0x0000_0000
     - [9:0] enables of STATUS[9:0]
   * - 0x014
     - CAP_DELAY
     - RW
     - 0x0000_0040
     - [15:0] output samples from a start event to the first reference sample, counted from sample N after a
       PA state change
   * - 0x018
     - FB_DELAY
     - RW
     - 0x0000_0000
     - [9:0] samples from the reference start to the feedback window start, bit 0 stored but ignored
   * - 0x01C
     - FB_TIMEOUT
     - RW
     - 0x0000_1000
     - [15:0] ``clk`` cycles from the reference start within which the feedback window must fill
   * - 0x020
     - DIAG_THRESH
     - RW
     - 0x0000_1000
     - [31:0] an update is dropped with WEAK when its largest stored diagonal entry is below this
   * - 0x024
     - PIVOT_FLOOR
     - RW
     - 0x0000_000A
     - [4:0] a shift: an update is dropped with PIVOT when a pivot p < max(2^11, (A[j][j] << 11) >> PIVOT_FLOOR),
       with A[j][j] the pivot's loaded, normalized diagonal
   * - 0x028
     - LOAD_MIN
     - RW
     - 0x0000_0010
     - [22:0] smallest diagonal loading, in units of the stored entries
   * - 0x02C
     - LEARN_INFO
     - RO
     - 0x0000_0000
     - [4:0] lag, [12:8] storage shift, [18:16] gain state, of the latest update that finished its sweeps
   * - 0x030
     - UPDATE_COUNT
     - RO
     - 0x0000_0000
     - updates blended, wrapping at 2^32
   * - 0x034
     - BUILD_CYCLES
     - RO
     - 0x0000_0000
     - cycles of the last build, from its start to its last table write
   * - 0x038
     - GRAM_CYCLES
     - RO
     - 0x0000_0000
     - cycles of the last Gram phase, ceil(24 / LANES) + ceil(276 / LANES) sweeps of 512 cycles with no fill
       between them (51,200 at three lanes)
   * - 0x03C
     - LANE_CYCLES
     - RO
     - 0x0000_0000
     - cycles of the last alignment, Gram and right-hand-side sweeps, from the first alignment sweep to the last
       normal-equation write
   * - 0x040
     - UPDATE_CYCLES
     - RO
     - 0x0000_0000
     - cycles of the last update, from the reference capture start to its refresh swap
   * - 0x400 to 0x7FC
     - COEF
     - RW
     - none (SRAM)
     - coefficient word (address - 0x400) / 4, [15:0] I, [31:16] Q, signed Q3.12

Every other address is unmapped. BUILD_CYCLES counts from the build start, which is the message itself, the moment a
waiting message leaves the queue, or the refresh request. An update whose refresh is skipped leaves UPDATE_CYCLES
unchanged. A capture that is dropped, or whose update is aborted, leaves no trace in it, so the next update counts
from its own first reference sample. The sign-off goals normalize GRAM_CYCLES and UPDATE_CYCLES to four lanes with
LANES and LANE_CYCLES, as ``specification.rst`` derives.

ID fields:

* ID[31:8] is fixed in the logic.
* REVISION, ID[7:0], is the metal revision of the layout. Each bit is driven by one cell of a pair of tie cells,
  a tie-high and a tie-low placed side by side beside the register read logic, and a metal-only change moves the
  bit's net from one cell of its pair to the other. Any value from 0x00 to 0xFF can be set this way. The first
  layout reads 0x31, and each metal revision that ships sets a new value.

CTRL fields:

* LEARN_EN starts and stops learning. Its rising edge is a capture start event, and clearing it lets an update
  under way finish.
* STEP is the blend step, 0 to 7, with 0 taking the new coefficients whole.
* LOAD_SHIFT sets the diagonal loading, max(LOAD_MIN, largest diagonal >> LOAD_SHIFT).

A constant-envelope tone gives a Gram matrix of rank 1, and with the reset values (LOAD_SHIFT 12, PIVOT_FLOOR 10)
its update is dropped with PIVOT. A muted receiver gives a zero matrix, dropped with WEAK. PIVOT_FLOOR must stay at
most LOAD_SHIFT - 2 for tones to be dropped.

FB_DELAY should place the loop delay D, in samples from ``m_axis`` to the FIFO output, inside FB_DELAY + 3 to
FB_DELAY + 34, the range of the lag search.

The coefficient word of state s, tap m and slot q is at 0x400 + 4 (32s + 8m + q). Slots 0 to 4 hold a(1,m) to
a(5,m) and slots 5 to 7 hold b(2,m) to b(4,m). A write with some byte strobes low is a read-modify-write of the
word, done within one grant of the RAM.

No build reads the words of tap 3 (m = 3). The learning path uses those of states 0 to 2 as scratch words: solver
result k (k = 8m + q, 0 to 23) is written to the tap-3 word of state k / 8, slot k % 8, that is to 0x400 + 4 (32
(k / 8) + 24 + k % 8), before the blend. APB reads of these 24 words return the latest solver output, and a value
written there is overwritten by the next update. The tap-3 words of states 3 to 7 are plain storage.

Status and interrupt
--------------------

.. list-table:: STATUS
   :header-rows: 1

   * - bit
     - name
     - access
     - set when
   * - 0
     - OVERRUN
     - W1C
     - a newer message replaced a waiting one
   * - 1
     - LATE
     - W1C
     - a swap was made after its effective sample had passed
   * - 2
     - UPDATE_DONE
     - W1C
     - an update was blended into its state's coefficients
   * - 3
     - DROPPED
     - W1C
     - a capture was dropped by a PA state change or by ``fb_rst_n``
   * - 4
     - ABORTED
     - W1C
     - an update was aborted by a PA state change before its last normal-equation write
   * - 5
     - WEAK
     - W1C
     - an update was dropped because its largest diagonal was below DIAG_THRESH
   * - 6
     - PIVOT
     - W1C
     - an update was dropped because a pivot fell below PIVOT_FLOOR
   * - 7
     - FB_TIMEOUT
     - W1C
     - a capture was dropped because its feedback window did not fill within FB_TIMEOUT cycles
   * - 8
     - COUNT_RESTART
     - W1C
     - the sample count restarted, set by every ``rst_n``
   * - 9
     - BUILD_DONE
     - W1C
     - a build, RFFE or refresh, finished
   * - 16
     - TABLES_VALID
     - RO
     - a table set has been swapped in since ``rst_n``
   * - 22:20
     - CURRENT_STATE
     - RO
     - the state of the latest accepted message
   * - 24
     - BUSY
     - RO
     - set while a capture runs or is held and while an update sweeps, solves or blends, that is from the first
       reference sample of a capture until its update's blend burst ends or the capture or update is dropped;
       clear in the CAP_DELAY wait and during the refresh build and swap
   * - 25
     - SWAP_PENDING
     - RO
     - a finished build waits for its swap

Writing 1 to an event bit clears it, and writing 0 leaves it. ``irq`` is the OR of STATUS[9:0] AND IRQ_EN,
synchronized into ``pclk`` and registered, so it follows the status a few ``pclk`` cycles later and stays high until
software clears the bits or their enables.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or resource, or says that their order
is free.

.. list-table:: Scheduler and swaps
   :header-rows: 1

   * - case
     - outcome
   * - a message while an RFFE build runs or a swap is pending
     - The message waits in the queue. The pending swap goes ahead at its own sample, and the waiting messages build
       after it, in arrival order, each after the swap before it has taken effect.
   * - a message while two messages wait
     - The new message replaces the newer of the two, which is never built, and OVERRUN is set.
   * - messages in consecutive cycles, scheduler idle
     - The first starts its build, and the second and third wait without OVERRUN. A fourth in the next cycle
       replaces the third and sets OVERRUN.
   * - a message in the cycle its predecessor's swap takes effect
     - The message builds right after that swap, into the banks just made idle.
   * - a message while a refresh build runs
     - The refresh build is abandoned and the message builds at once.
   * - a message while a refresh swap is pending
     - The message waits until the refresh swap, which takes effect at sample count + 1 (count taken in the cycle
       in which the refresh build ends), and then builds.
   * - a refresh request while an RFFE build runs, a message waits or a swap is pending
     - The refresh is skipped. The blended set stays in the coefficient RAM and reaches the tables at that state's
       next build.
   * - a refresh request for a state other than the current state
     - The refresh is skipped.

.. list-table:: Coefficient RAM
   :header-rows: 1

   * - case
     - outcome
   * - builder, blend and APB request together
     - The builder is served first, then the blend, then APB. A burst in progress is never interrupted.
   * - a build requested during a blend burst
     - The build waits for the end of the burst, 75 accesses, and reads the fully blended set. The wait is inside
       the 1,200-cycle build time.
   * - a build requested while the solver's results are written to the scratch words
     - Each scratch write is a single access, so the build is served first and the result waits. The burst starts
       only after the last result.
   * - an APB write to a coefficient of a state that is being built
     - The order is free. A write granted before the build's 24 reads is used, a later one waits for the next
       build of that state. A build may take a mix of old and new words if software writes a set while a message
       for it is pending, so software writes a set completely before sending a message for that state.
   * - an APB write to a coefficient that a blend updates
     - The order is free. A write before the burst is blended, and a write after it replaces the blended value.
   * - an APB access to a scratch word (tap 3 of states 0 to 2) while an update writes its results
     - The order is free. A read returns an older or a newer solver result, and a write may be overwritten before
       the burst reads it, which then blends the written value.
   * - an APB access while builds and blends keep the RAM busy
     - The access waits with ``pready`` low and is never refused for this reason.

.. list-table:: Learning
   :header-rows: 1

   * - case
     - outcome
   * - LEARN_EN set before the first table swap after ``rst_n``
     - No capture starts. The first RFFE swap is the start event, and the window starts with sample N + CAP_DELAY.
   * - a PA state change during the CAP_DELAY wait
     - The wait restarts, and the window starts with sample N + CAP_DELAY of the new swap.
   * - a PA state change between the first reference sample and the last feedback word
     - The capture is dropped with DROPPED, and a new window starts with sample N + CAP_DELAY.
   * - a PA state change after the capture and before its update's last normal-equation write
     - The update is aborted with ABORTED, the coefficients are unchanged, and a new window starts with sample
       N + CAP_DELAY.
   * - a PA state change in the cycle of the update's last normal-equation write, or later
     - The update finishes and blends into the state of its capture. A new window starts with sample N + CAP_DELAY,
       and its sweeps wait until the previous update has finished its blend. The refresh of the old state is
       skipped unless the change was to the same state.
   * - a message for another state during an update, with no swap yet
     - The update blends into the PA state at the start of its reference window, whatever the current state is.
       Its refresh is skipped, because the refreshed state is not the current state.
   * - a refresh swap during a capture
     - The capture goes on, because a refresh swap is not a PA state change.
   * - an update end or the rising edge of LEARN_EN while a capture runs or is held for its sweeps
     - The event is ignored, so no capture starts while an update still needs the capture RAMs. The end of the held
       capture's update is itself a start event.
   * - LEARN_EN cleared during the CAP_DELAY wait
     - The wait ends, and no capture starts.
   * - LEARN_EN cleared during a capture or an update
     - It runs to its end, and no new capture starts.
   * - a configuration register written during an update
     - The order is free, and the update may use the old or the new value. Software changes CAP_DELAY, FB_DELAY,
       FB_TIMEOUT, DIAG_THRESH, PIVOT_FLOOR, LOAD_MIN, LOAD_SHIFT and STEP only while BUSY is clear.

.. list-table:: Registers and resets
   :header-rows: 1

   * - case
     - outcome
   * - a W1C write and a new event of the same STATUS bit in one cycle
     - The event wins, and the bit stays set.
   * - a W1C write of some bits
     - Only the written ones clear. Other bits, and events on them, are not affected.
   * - an APB write to a read-only register or bit
     - Ignored, completes without error.
   * - an APB access while the core reset is seen in ``pclk``
     - Completes with PSLVERR and read data 0, with no effect.
   * - an APB access in flight when ``rst_n`` asserts
     - Completes with PSLVERR if it still waits when the reset is seen in ``pclk``, and normally if the core's
       acknowledge reached ``pclk`` first. A coefficient write may or may not have been stored, and register writes
       are undone by the reset.
   * - the first APB access after ``rst_n`` is released
     - Served normally once the core has seen the reset in ``pclk`` assert and release and the request low, so it
       cannot be answered twice, and an access that ends with PSLVERR is never carried out.
   * - an APB access in flight when ``presetn`` asserts
     - Lost without a response. An access the core has taken is carried out whole (a write takes effect, a read has
       no effect) and never acknowledged. One it has not taken is not performed.
   * - a new APB access shortly after ``presetn``
     - Waits with ``pready`` low while the slave is in reset, then is served with its own address and data. Its
       request rises only once the old access's acknowledge is low, so it never takes the old access's
       acknowledge.
   * - an APB read of a counter or of STATUS while it changes
     - The order is free. The read returns the whole old or the whole new value.
