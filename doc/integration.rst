==========================
Fedaia-DPD integration
==========================

The transceiver places ``fedaia_dpd`` twice, one instance per transmit chain, as a hard block of 280.80 x 140.40 um.
Each instance takes the crest-factor reduced stream on its west edge, hands the predistorted stream to the DAC
interface on its east edge 12 cycles later, and takes the PA feedback on its south edge. The core clock, the RFFE
messages, APB and the scan ports enter on the north edge. Every figure in these notes is for one instance. The
function and the rules for software and the sequencer are in the Fedaia-DPD specification and the Fedaia-DPD
interface description.

The block is signed off as release 1.6, whose layout is that of release 1.4, rebuilt from an empty build folder (run
route_80150ee, SIGNOFF PASS with ``--release``); release 1.6 adds a testbench check, and release 1.5 changed only
the documents. Release 1.4 was signed off on run route_dadf06b (SIGNOFF PASS with ``--release``), at 60.7 mW on the
workload at SS, and every target of the specification is met, the clk skew among them (32 ps against 40 ps,
insertion 337 to 370 ps at SS). Release 1.4 makes the clk tree shallower, so the registers of ``clk`` are clocked at
a mean of 329.8 ps at SS and 206.2 ps at FF, against 384.6 and 238.5 ps in release 1.3, and a chip balanced to
release 1.3 must balance its neighbours again to the new mean (see `Clocks`_). It also mends the APB slave's
behaviour around short ``presetn`` and ``rst_n`` pulses (Fedaia-DPD interface description, Resets at the ports) and
delivers SDC that reads without the sign-off installation (`Views`_). Release 1.3 added the clock gates of the SRAMs
and two register banks (`Power`_), and release 1.2 the spare cells, the revision pairs and the metal-only ECO stage
(`Metal-only changes`_). The figures of the sections below that name an older run were not taken again on release
1.4, except the timing models, which ``make check-views`` compared again on route_dadf06b, route_1889a37 and
route_80150ee. The
items that stand are listed under `Open items`_.

Views
=====

Chip integration works from the views of the block, not from its RTL. ``make views`` builds them under
``build/views`` from the routed block, and ``make check-views`` compares them with the database and with flat
timing. On the routed database of run route_2d93b5b, with the views that its ``make signoff`` built, the abstract
agrees with the database and the pin order files, and both Liberty models agree with flat timing to within 0.2 ps
(see `Timing models`_).

.. list-table:: Views of the block
   :header-rows: 1

   * - view
     - use
   * - GDS
     - the layout, for the chip's merge, DRC and LVS
   * - abstract LEF
     - outline, pins, and the obstructions that the chip's placer and router see
   * - Liberty models at SS and at FF, mode ``func``
     - the block's timing at the chip level
   * - final Verilog netlist
     - chip netlist, gate-level simulation and LVS
   * - SPEF at each corner
     - the block's parasitics, for timing the chip with the block's netlist
   * - SDC of ``func`` and of ``shift``
     - the clocks, budgets and exceptions under which the block was closed

The Liberty models cover ``func`` only. In ``shift`` the block is timed from its netlist and SPEF with the ``shift``
SDC, or held to the scan budgets given under `Scan`_.

Each SDC reads in a plain STA session on the delivered netlist and SPEF. Its port budgets count from the propagated
clock at one register per clock, written in as ``-reference_pin``: the register nearest the mean register arrival
of that clock, within 1 ps of it at SS and at FF on the final database. The file sets the clocks propagated.

Timing models
-------------

Each model is the block's flat timing at its corner, with the block's extracted parasitics and the ``func`` SDC
without its port budgets. Every input is timed from its clock pin with no external delay and no input slew, and
every output from the clock pin to the output pin. The models include the block's own derates
(5% on cells and nets, 10% on the SRAMs), because the chip's STA does not apply them inside a model. The chip's own
derates must therefore not be applied to the model's arcs as well. The models hold no clock uncertainty, so the
chip adds its own.

.. list-table:: Content of the timing models
   :header-rows: 1

   * - arc
     - value
   * - setup and hold at an input
     - one value for each data edge, against the rising edge of the related clock pin. Setup takes the late derate
       on the data path and the early one on the clock path, and hold the reverse. The values do not depend on the
       slew at the pin, so a slow edge from the chip's driver is not reflected in them.
   * - clock to output
     - a table over the load on the pin (1.44 to 92.16 fF) for each edge, measured in flat timing at each load.
       A Liberty arc has one table per edge, so the SS model holds the late arrival and the FF model the early one.
   * - clock insertion
     - the least and the greatest latency from each clock pin to the block's registers, with the early and the late
       derate
   * - ``rst_n``, ``fb_rst_n``, ``presetn``
     - setup only, the recovery of the reset synchronizers against the clock pin. The block's SDC has no hold check
       on them.

The chip must therefore check setup with the SS model and hold with the FF model. A hold check with the SS model, or
a setup check with the FF model, sees the wrong clock-to-output.

``write_timing_model`` alone gives neither figure. It sets the SDC's derates aside, and it sizes each clock-to-output
table on the output driver's own delay, leaving out the net that the driver loads inside the block. On run
route_f60705e its model was optimistic at SS by up to 35 ps in setup, 27 ps in hold and 94 ps in clock-to-output.
``make views`` keeps its pins and arcs and replaces every value by a measurement in derated flat timing. This takes
about 12 minutes with the two corners side by side at 2 threads each, most of it in reading the parasitics again
at each load of the output tables.

``make check-views`` repeats the flat analysis in a session of its own and compares every setup, hold and
clock-to-output value, edge by edge, at the SDC's load of 5 fF. The tolerance is 5 ps, half the hold uncertainty of
every clock. It covers the linear interpolation of the output tables, because 5 fF falls between two of their loads.
A model with the hold of ``s_axis_tdata[0]`` lowered by 20 ps fails the check.

.. list-table:: Timing models against flat timing, run route_2d93b5b
   :header-rows: 1

   * - corner
     - values compared
     - setup and hold
     - clock to output at 5 fF
   * - SS
     - 906
     - within 0.1 ps
     - within 0.2 ps (late arrival)
   * - FF
     - 906
     - within 0.1 ps
     - within 0.2 ps (early arrival)

None of the 559 flat path reports behind these figures at each corner passes through an SRAM, so none of them rests
on the typical-only SRAM views.

Clocks
======

The three clocks are asynchronous to each other, and every crossing inside the block goes through its own
synchronizers, so the chip needs no phase or frequency relation between them.

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - pin
     - period in ``func``
     - period in ``shift``
     - setup uncertainty in ``func``
     - times
   * - ``clk``
     - north
     - 941 ps (1.0625 GHz)
     - 10 ns
     - 28.3 ps
     - ``s_axis``, ``m_axis``, the RFFE messages, the actuator, the learning path and every SRAM
   * - ``fb_clk``
     - south
     - 2,034 ps (491.52 MHz)
     - 10 ns
     - 61.1 ps
     - ``fb_tdata`` and ``fb_tvalid``, and the write side of the feedback FIFO
   * - ``pclk``
     - north
     - 10 ns (100 MHz)
     - 10 ns
     - 300 ps
     - the APB4 slave and ``irq``

Hold uncertainty is 10 ps on every clock. ``clk`` must be the clock of the crest-factor reduction block, the DAC
interface and the RFFE sequencer, because the stream and the messages are timed against it with no synchronizer.
``fb_clk`` comes with the feedback stream, and ``pclk`` is the clock of the APB bus that serves the block.

Every port budget counts from the mean clock arrival at the block's registers, not from the clock pin. The chip's
clock tree must therefore balance the neighbours' registers against that mean arrival, which the Liberty model will
carry. The figures measured so far are these:

.. list-table:: Clock insertion inside the block
   :header-rows: 1

   * - clock
     - insertion at SS, late arrivals over the flops
     - mean register arrival at SS
     - mean register arrival at FF
   * - ``clk``
     - 381 to 416 ps
     - 368.6 ps
     - 228.9 ps
   * - ``fb_clk``
     - 193 to 206 ps
     - 184.2 ps
     - 107.0 ps
   * - ``pclk``
     - 85 to 89 ps
     - 81.0 ps
     - 47.6 ps

All figures are from run route_2d93b5b with extracted parasitics. They have changed since: release 1.3 (run
route_de7831a) had a mean ``clk`` arrival of 384.6 ps at SS and 238.5 ps at FF, and release 1.4 (run route_dadf06b)
has 329.8 ps and 206.2 ps (insertion 337 to 370 ps at SS), with ``fb_clk`` at 188.1 and 109.1 ps and ``pclk`` at 86.2
and 52.1 ps, from sign-off's clock arrival figures. The chip must balance its neighbours to the figures of the
release it integrates. The insertion range comes from the project's own
clock-tree check, and the mean arrivals, which the port budgets count from, from the sign-off run.

Resets
======

Each clock has its own active-low reset pin, which the block synchronizes into that clock. A reset may be asserted
at any time, and even a short pulse is caught. Every clock must run while its reset is low, because the flops behind
the synchronizers have synchronous resets.

.. list-table:: Resets
   :header-rows: 1

   * - pin
     - clock
     - asserted after
     - released after
     - resets
   * - ``rst_n``
     - ``clk``
     - at most 2.8 ns
     - 2.8 to 4.7 ns
     - actuator, learning path, scheduler, builder and register file. ``s_axis_tready`` is low while it is asserted.
   * - ``rst_n``, as seen by the APB slave
     - ``pclk``
     - at most 30 ns
     - 30 to 50 ns
     - APB accesses complete with PSLVERR while it is seen
   * - ``fb_rst_n``
     - ``fb_clk``
     - at most 6.1 ns
     - 6.1 to 10.2 ns
     - the write side of the feedback FIFO. A capture in progress is dropped.
   * - ``presetn``
     - ``pclk``
     - at most 30 ns
     - 30 to 50 ns
     - the APB slave and the interrupt register. The configuration is kept.

The block needs no order between the three resets. The feedback FIFO leaves reset only once both ``rst_n`` and
``fb_rst_n`` have been released. None of the SRAMs is reset, so after power-up the coefficient RAM holds unknown
data. We bring an instance up in this order:

#. Power up with all three resets low and all three clocks running.
#. Release ``presetn`` and ``rst_n``, and ``fb_rst_n`` whenever the feedback receiver runs.
#. Write all 192 coefficient words over APB. Until then a table build would use unknown coefficients.
#. Let the sequencer send a message for the PA's gain state. The actuator passes samples unchanged until that
   message's swap, and the sequencer counts samples from 0 at the first sample accepted after ``rst_n``.
#. Set LEARN_EN when learning is wanted.

After any later ``rst_n`` the coefficient RAM keeps its contents, and only the last two steps are needed. In
``shift`` the reset synchronizers are bypassed, and the tester holds ``rst_n``, ``fb_rst_n`` and ``presetn`` still.

Ports
=====

Every input is timed as driven by BUFx4_ASAP7_75t_R, and every output as loading 5 fF. A chip driver weaker than
that, or a heavier load, lies outside what the block was closed for. The budget is the external delay that the
chip's path may take, counted from the mean clock arrival at the block's registers. The minimum external delay is 0
on every port, so the block closes hold with data that arrives no earlier than that mean arrival, and the chip needs
no delay of its own on these paths.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``s_axis_tdata``, ``s_axis_tvalid``
     - ``clk``
     - input 330 ps
     - input 330 ps
   * - ``s_axis_tready``
     - ``clk``
     - output 330 ps
     - output 330 ps
   * - ``m_axis_tdata``, ``m_axis_tvalid``
     - ``clk``
     - output 375 ps
     - output 375 ps
   * - ``rffe_valid``, ``rffe_state``, ``rffe_sample``
     - ``clk``
     - input 470 ps
     - input 470 ps
   * - ``fb_tdata``, ``fb_tvalid``
     - ``fb_clk``
     - input 1.0 ns
     - input 1.0 ns
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``pstrb``, ``pprot``
     - ``pclk``
     - input 5.0 ns
     - input 5.0 ns
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - ``pclk``
     - output 5.0 ns
     - output 5.0 ns
   * - ``scan_in[0]`` to ``scan_in[13]``, ``scan_out[0]`` to ``scan_out[13]``
     - ``clk``
     - 470.5 ps
     - 5.0 ns
   * - ``scan_in[14]``, ``scan_out[14]``
     - ``fb_clk``
     - 1,017 ps
     - 5.0 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 5.0 ns
     - 5.0 ns
   * - ``rst_n``
     - asynchronous
     - at most 941 ps to the synchronizers
     - at most 10 ns
   * - ``fb_rst_n``
     - asynchronous
     - at most 2,034 ps to the synchronizers
     - at most 10 ns
   * - ``presetn``
     - asynchronous
     - at most 10 ns to the synchronizers
     - at most 10 ns
   * - ``test_mode``, ``scan_en``
     - static
     - held low
     - held high

A scan port has half the period of its chain's clock in each mode. The sign-off configuration holds every scan port
to at least 470.5 ps in both modes and keeps the functional budgets in ``shift``. The reset pins have a maximum delay
from the pin and no hold check, because the synchronizers release them. The chip may add any delay within those
bounds.

Pins and neighbours
===================

Pins sit on the die edge in the order below. The west and east pins are at the offsets of their order files (see
`Pin order files`_), and the others are spread evenly over a span of their edge. The positions are pin centres
measured from the south-west corner of the die, before each pin is snapped to its track.

.. list-table:: Pins of an instance in R0
   :header-rows: 1

   * - edge
     - pins, in order
     - layer
     - centres (um)
     - pitch (um)
     - neighbour
   * - west
     - ``s_axis_tdata[0]`` to ``[31]``, ``s_axis_tvalid``, ``s_axis_tready``, south to north
     - M4
     - 35.82 to 83.52
     - 1.445
     - crest-factor reduction, stream input
   * - east
     - ``m_axis_tdata[0]`` to ``[31]``, ``m_axis_tvalid``, south to north
     - M4
     - 42.87 to 90.52
     - 1.489
     - DAC interface, stream output
   * - south
     - ``fb_clk``, ``fb_rst_n``, ``fb_tdata[0]`` to ``[63]``, ``fb_tvalid``, west to east
     - M5
     - 157.71 to 218.56
     - 0.922
     - PA feedback
   * - north
     - ``clk``, ``rst_n``, ``rffe_valid``, ``rffe_state[0]`` to ``[2]``, ``rffe_sample[0]`` to ``[15]``, west to east
     - M5
     - 18.12 to 71.73
     - 2.553
     - core clock, core reset and the RFFE sequencer
   * - north
     - ``pclk``, ``presetn``, ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``pstrb``, ``pprot``,
       ``prdata``, ``pready``, ``pslverr``, ``irq``, each bus from bit 0, west to east
     - M5
     - 96.09 to 207.18
     - 1.234
     - APB bus, and ``irq`` to the chip
   * - north
     - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``, west to east
     - M5
     - 225.30 to 268.91
     - 1.321
     - test control and the chip's scan hook-up

The feedback pins lie under the lane channel and the feedback capture RAM.

Second instance
===============

The second instance may be placed in another orientation. The pins then keep their order along the block, but the
edges they lie on and the direction in which the order runs change with it. The table gives what the neighbours of
that instance see.

.. list-table:: Orientation of the second instance
   :header-rows: 1

   * - orientation
     - stream input and output
     - order along the west and east edges
     - north group and feedback
     - order along the north and south edges
   * - R0
     - west and east
     - bit 0 at the south end
     - north and south
     - west to east
   * - MX (mirrored north to south)
     - west and east
     - bit 0 at the north end
     - south and north
     - west to east
   * - MY (mirrored east to west)
     - east and west
     - bit 0 at the south end
     - north and south
     - east to west
   * - R180
     - east and west
     - bit 0 at the north end
     - south and north
     - east to west

In MX the stream still flows west to east, but the stream buses run in reverse order against the first instance,
and the clock, RFFE, APB and scan pins face south. In MY and R180 the crest-factor reduction block of that chain must
stand east of the instance and its DAC interface west of it. Where the neighbour's own pin order does not follow,
the chip must cross the bus over in its own routing, which costs wire on the 330 ps and 375 ps budgets.

The supply straps (see `Supply`_) run north to south at a pitch of 6.48 um per net, which does not divide the core
width of 276.48 um. In MX they keep their positions across the block, while in MY and R180 they move. The chip's
grid must follow the abstract of each instance as it is placed.

Pin order files
===============

The west and east pins are placed from two order files, ``flow/pins_west.txt`` and ``flow/pins_east.txt``, which
``flow/plan.tcl`` names. Each file lists the pins of its edge in the bus order of the neighbour on that edge, and
gives for each pin its layer and its offset, the pin centre in um from the south end of the edge (the die's y
coordinate in R0). The offsets are those of the built layout, so the files describe an instance in R0 as it stands.
The floorplan check fails when a placed pin differs from its file by more than 1 nm or when a pin that is in neither
file lies on the west or east edge, and the views check holds the abstract to the same files.

.. list-table:: Pin order files
   :header-rows: 1

   * - file
     - edge
     - neighbour's bus, in order
     - layer
     - offsets (um)
   * - ``flow/pins_west.txt``
     - west
     - crest-factor reduction output: ``s_axis_tdata[0]`` to ``[31]`` (I in [15:0], Q in [31:16]),
       ``s_axis_tvalid``, ``s_axis_tready``
     - M4
     - 35.820 to 83.532
   * - ``flow/pins_east.txt``
     - east
     - DAC interface input: ``m_axis_tdata[0]`` to ``[31]``, ``m_axis_tvalid``
     - M4
     - 42.876 to 90.492

A neighbour that places its own pins from the same file, on the facing edge and at the same offsets, meets the
block bit for bit with no crossing. The files are not rewritten for the second instance. The chip applies the
instance's orientation to them, and a pin at offset y then lies as follows:

.. list-table:: Order files on a mirrored or rotated instance
   :header-rows: 1

   * - orientation
     - ``s_axis`` pins
     - ``m_axis`` pins
     - what the neighbours see
   * - R0
     - west edge, y from the south end
     - east edge, y from the south end
     - each bus in the order of its file, bit 0 at the south end
   * - MX
     - west edge, y from the north end
     - east edge, y from the north end
     - the same edges, but each bus runs from the north end
   * - R180
     - east edge, y from the north end
     - west edge, y from the north end
     - the crest-factor reduction block east of the instance and the DAC interface west of it, each bus running
       from the north end

In MX, ``s_axis_tdata[0]`` lies 104.580 um above the south end of the instance instead of 35.820 um. The
crest-factor reduction block and the DAC interface of that chain must be mirrored about the x axis as well, or
place their pins from the files counted from the north end. A neighbour left in R0 sees the bus in reverse order
and moved (the west pins to 56.868 to 104.580 um, the east pins to 49.908 to 97.524 um), and the chip must cross
all 34 or 33 wires over. In R180 the stream enters on the
east edge and leaves on the west edge, and the order along each edge is reversed in the same way. Neighbours
rotated by 180 degrees with the instance see the order of R0 again.

Supply
======

The block's supply pins are its M9 straps. Beyond the M1 and M2 rails the block uses only M8 and M9 for the supply:

.. list-table:: Supply straps
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch per net
     - placement
   * - M9
     - north to south
     - 1.2 um
     - 6.48 um
     - VDD and VSS alternating 3.24 um apart across the whole core. These are the pins.
   * - M8
     - north to south
     - 1.2 um
     - 6.48 um
     - under each M9 strap of the same net, joined to it over its whole length

The chip joins its grid to every M9 strap of both nets. The core lies 2.16 um inside the die edge on every side.

The static drop of the block is limited to 3% per rail at SS (0.63 V), that is 18.9 mV, measured from its M9 pins.
The figures come from run route_2d93b5b:

.. list-table:: Static IR drop of one instance at SS
   :header-rows: 1

   * - rail
     - drop
     - share of the 3% limit
     - worst point
   * - VDD
     - 7.36 mV (1.17%)
     - 39%
     - at the coefficient RAM, (79.78, 117.41) um
   * - VSS
     - 6.73 mV (1.07%)
     - 36%
     - at table bank B1, (67.24, 104.50) um

The analysis drew 82.4 mW at SS on the workload run, about 131 mA at 0.63 V, so two instances draw about 261 mA.
The ten SRAMs are in that figure at 2.5 mW each (25 mW in all), which is an estimate.

The chip's drop down to the M9 pins adds to the block's own drop, so a cell at the block's worst point sees both. The
chip's budget for its grid is not in our documents. If the chip holds the whole path to the same 3% per rail, its
grid may drop at most 1.67% (10.5 mV) on VDD and 1.84% (11.6 mV) on VSS at the pins of each instance, by the
figures above.

Power
=====

Release 1.3 clocks each SRAM through a clock gate enabled by the RAM's own ``ce_in``, and the table builder's
coefficient and G hold banks through two more. On run route_de7831a the sign-off power check gave, at SS on the
workload run (0.63 V, 84.1 us at the sign-off periods):

.. list-table:: Power of the block at SS on the workload
   :header-rows: 1

   * - figure
     - one instance
     - two instances
   * - whole workload
     - 61.6 mW (about 98 mA)
     - 123.3 mW (about 196 mA)
   * - learning idle, from the end of the update on, with a table build at each swap
     - 59.3 mW (about 94 mA)
     - 118.6 mW (about 188 mA)
   * - of the whole workload, the ten SRAMs
     - 34.8 mW
     - 69.6 mW
   * - of the whole workload, clock tree and clock gates
     - 6.6 mW
     - 13.3 mW
   * - of the whole workload, leakage
     - 2.4 mW
     - 4.8 mW

The SRAM figure is an estimate. It holds 2.5 mW per macro that the sign-off configuration adds for the array, 8.5 mW
from the macros' Liberty, which charges about 1.35 pJ on every edge of the clock pin and nothing on ``ce_in``, and
1.3 mW of leakage. The 20.1 mW that the SRAM clock gates save against release 1.2 rests on that Liberty model. A
macro whose array draws power on enabled cycles only would change the first part, not the saving at the clock pin.
The power by class and by unit is in the run record of route_de7831a.

Routing over the block
======================

The block routes its signals on M2 to M7 and puts its straps on M8 and M9 across the whole core. No chip wire may
cross the block on M1 to M7. On M8 and M9 the straps leave gaps of 2.04 um, but no chip wire over the block has been
analysed for crosstalk or for the grid's IR drop, so we keep chip signals off the block altogether and route them
around it.

Scan
====

The block has 16 full-scan chains, each within one clock domain, so no chain needs a lock-up latch inside the block.
Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The chains are cut by whole clock leaves once the tree is built, so their lengths differ by
up to 20 flops. The lengths below are those of run route_2d93b5b (the same as in run record tree_0d6a3c5), with
11,231 scan flops in all. The first stages of the synchronizers and the SRAMs are not in the chains.

.. list-table:: Scan chains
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

In ``shift`` ``test_mode`` and ``scan_en`` are high, and all three clocks run at 100 MHz from their own pins.
``test_mode`` bypasses the reset synchronizers, and ``scan_en`` opens every clock gate. The longest chain therefore
loads in 770 cycles, 7.70 us. Two instances give 32 chains. If the chip joins chains of different clocks, or chains
of the two instances on different clock trees, it must put a lock-up latch between them.

Metal-only changes
==================

The layout is prepared for changes made in metal alone. Spare clusters stand over the whole core, so that every
point of the rows is within 25 um of every cell of a complete cluster, and the revision byte of the ID register
(REVISION, ID[7:0]) is set by which tie cell of each bit's pair drives the bit. The chip team reads the revision
through APB to tell metal revisions apart.

Each cluster can carry a change of a few gates and one or two registers: four inverters, three NAND2 and three
NOR2, an AOI22, an OAI22, an AO22 for a two-input mux, an XOR2 and an XNOR2, two BUFx2 for hold, a BUFx4f to split
a load, a tie-high, a tie-low and two scan flops (``specification.rst``, Spare cells and metal revisions). The spare
flops are already clocked by the clock of the logic around them and sit on a scan chain, so using one changes no
clock wire, only its D input. They have no reset pin and only a QN output, so a reset or a true output costs gates.

A metal-only change is made on the released routed database, whose RTL and scripts stay as they are:

#. Write the description ``eco/NAME/connections.txt``: the new nets, the pins of spare and revision cells to
   connect, the input pins of functional cells to move onto nets that a spare drives, and the connections to cut
   (format in ``flow/metal_eco.tcl``). Put the RTL and testbench changes beside it as patches.
#. ``make metal-eco ECO=NAME`` checks the description, refuses any step that would add, remove, move or resize a
   cell, rewires the cells, routes the touched nets with every other net held as special wiring, and writes the
   database, the netlist, the SPEF of each corner and the GDS into ``build/eco/NAME``. The router does not apply
   every spacing rule against held wiring, so the stage checks the merged database with the router's checker
   around the touched nets and routes them again, for at most six rounds: a new marker gets a routing
   obstruction, or, where that obstruction would lie on the pin access of a net being routed, the marker's
   other net is released and routed again with the touched nets (never a clock or supply net). Its report
   lists the released nets and fails when any other net changed its wiring.
#. Sign the change off with a configuration of its own, as ``signoff/drill.toml`` does: the same limits, a
   ``[frozen]`` table from the released database that keeps the base layers, pins, pin order, outline and clock
   tree, ``equiv`` and ``rtl`` against the resynthesized patched RTL, and the bench from the patched testbench.

The drill in ``eco/drill`` shows the stage on the release. It sets REVISION to 0x32 and makes two RFFE messages in
consecutive cycles set OVERRUN, with one spare flop, one NOR2, one AO22 and the cluster's tie-high. It is an
exercise of the stage and is not shipped.

Open items
==========

.. list-table:: Open items
   :header-rows: 1

   * - item
     - state
   * - views
     - the Liberty models agree with flat timing and the abstract LEF with the database (see `Views`_). The models
       are checked at the SDC's 5 fF load only, and not yet in a chip-level STA run.
   * - IR drop
     - 0.97% in run route_dadf06b, with the SRAMs at an estimated 2.5 mW each. The chip's
       budget above the pins is not in our documents.
   * - SRAM views
     - the SRAMs have typical-only views, so every timing path through them carries a 10% derate each way and is an
       estimate, as is their power.
   * - metal-only ECO stage
     - the drill runs at commit 7f01d5b on release 1.3's layout, whose netlist names its description uses; it has
       not run on release 1.4. The drill on release 1.2's build (run drill_0e5eb48) signed off; its DRC rounds
       released five signal nets beside the drill's reset net and routed them again, so a change can alter the
       wiring of a few neighbours as well as its own nets (listed in its report; clock nets never). The router does
       not apply every spacing rule against held wiring, which is why the rounds exist (design review rows 59, 65).
   * - slew margin
     - the flow repairs slew on extracted parasitics above 304 ps at SS; release 1.4's worst pin is at 284.9 ps
       (design review row 66).
   * - hold at FF
     - +1.3 ps in release 1.4, at a lane accumulator into the sweep's hold bank; the ECO stage works hold to 1 ps.
