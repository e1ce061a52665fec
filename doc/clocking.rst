Charmeuse-JSE clocks and resets
===============================

Charmeuse-JSE has three clocks: the core clock ``clk`` and one receive clock
for each channel.  A receive clock drives only its channel's pin registers and
the write side of its receive FIFO.  Everything from the FIFO read side on,
the host unit included, runs on ``clk``.  The three clocks are asynchronous to
each other, and every signal that passes between them goes through one of the
few structures described below.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - registers
   * - ``clk``
     - 10 ns (100 MHz), 8 ns (125 MHz) in the speed grade
     - 40 ns (25 MHz)
     - FIFO read sides, front ends, filter chains, averagers, spectrum
       engines, host unit
   * - ``rx0_clk``
     - 13.468 ns (74.25 MHz)
     - 40 ns
     - channel 0 pin registers, FIFO write side and entries
   * - ``rx1_clk``
     - 13.468 ns (74.25 MHz)
     - 40 ns
     - channel 1 pin registers, FIFO write side and entries

Each clock enters at its own pin and has its own tree.  In ``func``,
``scan_mode`` and ``scan_en`` are 0.  In ``shift``, both are 1 by case
analysis and every clock runs at 40 ns.  No capture mode is signed off.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - crossing
     - from, to
     - structure
   * - FIFO write pointer
     - ``rxC_clk``, ``clk``
     - 4-bit Gray count (three address bits and a wrap bit) through
       ``jse_sync``
   * - FIFO read pointer
     - ``clk``, ``rxC_clk``
     - 4-bit Gray count through ``jse_sync``
   * - FIFO entries
     - ``rxC_clk``, ``clk``
     - 8 words of 66 bits, read only once the synchronized write pointer
       covers them
   * - drop counter
     - ``rxC_clk``, ``clk``
     - counted in Gray code, every bit through ``jse_sync``, converted back
       to binary in ``clk`` for RX_DROPPED
   * - receive reset, core side
     - ``rxC_rst_n``, ``clk``
     - ``jse_sync``, then the synchronous ``restart`` clear
   * - core release, back
     - ``clk``, ``rxC_clk``
     - ``jse_sync``, then the release of the FIFO write side
   * - core reset
     - ``rst_n``, every clock
     - ``jse_reset_sync`` in ``clk``, ``rx0_clk`` and ``rx1_clk``
   * - receive reset, receive side
     - ``rxC_rst_n``, ``rxC_clk``
     - ``jse_reset_sync``
   * - scan enable
     - ``scan_en``, ``rxC_clk``
     - static in each mode, reaches the clock gates and scan flops of the
       receive side

A Gray pointer changes one bit at a time, so the first synchronizer stage
takes either the old or the new value, never a mix.  That holds only while the
bits arrive within one update interval of each other.  The write pointer
changes at most once every 13.468 ns and the read pointer at most once a
``clk`` period, so a bound of one ``clk`` period (10 ns, or 8 ns in the speed
grade) on each bit is enough for both.  A FIFO word is written no later than
the pointer that covers it, and that pointer needs at least one full ``clk``
period to pass the two stages.  With the same bound on the entry registers'
paths, the word has settled before the core can select it.

The receive reset is the one crossing with a protocol of its own.  A receive
reset must never clear ``clk`` registers asynchronously, because those feed
``clk`` registers that it does not clear and the clear could land inside their
setup window.  It works in four steps:

1. ``rxC_rst_n`` falls and clears the pin registers and the FIFO write side,
   with its drop count (RX_DROPPED), at once, through the reset synchronizer
   in ``rxC_clk``.
2. The low level passes ``jse_sync`` into ``clk``.  While it reads 0,
   ``restart`` is 1 and synchronously clears the FIFO read side, the front
   end, the filter chain, the ring fill, BEATS, SAMPLES and the sequence
   numbers, and aborts every average of the channel.  Configuration, arrays,
   LINES_DONE, FRAMES_DONE, SEGMENTS_DONE, LINE_FIRST, FRAME_FIRST,
   WELCH_FIRST, SEGMENT_CYCLES and the other channel stay.
3. ``rxC_rst_n`` rises.  The reset synchronizer in ``rxC_clk`` releases two
   edges later, but the FIFO write side stays in reset.
4. The core side sees the rise through its ``jse_sync`` and ends ``restart``.
   That released state passes a second ``jse_sync`` back into ``rxC_clk``,
   and only then does the write side leave reset.

Both FIFO sides therefore start from the same empty state.  With each step
registered once, the first beat can be taken about 4 ``clk`` and 4
``rxC_clk`` cycles after the rise (three edges through a synchronizer, since
the first may be lost, and one to act).  The interface allows 6 and 8.

The configuration that the host unit drives into a channel (ENABLE, BAND, the
counts, the scales and the settle lengths) is not a crossing.  It is held in
``clk`` registers and read by ``clk`` logic, and no receive-side register reads
it.  These are ordinary single-cycle paths with no exception, even where they
run up to 3 mm across the block.  Readout from a channel is registered at the
channel boundary and again in the host unit.

Timing exceptions
-----------------

.. list-table::
   :header-rows: 1

   * - paths
     - exception
   * - every crossing in the table above, from the launching register to
       the first synchronizer stage or to the FIFO's read registers
     - ``set_max_delay`` of the ``clk`` period (10 or 8 ns)
       ``-ignore_clock_latency`` and ``set_false_path -hold``
   * - ``rst_n`` and ``rxC_rst_n`` to the clear pins of their reset
       synchronizers, and ``rxC_rst_n`` to its ``jse_sync``
     - the same pair
   * - ``scan_en`` to the clock gates and scan flops of the receive side,
       in ``func``
     - the same pair

The bound is at most the period of the faster clock, ``clk``.  Hold has no
meaning between asynchronous clocks, and the synchronizers cover it.  We use
no clock groups and no full false paths, because either would remove the
bound and leave the crossing paths untimed.  The reset network behind each
``jse_reset_sync`` is a synchronous release in its own clock, timed by
recovery and removal checks with no exception.  In ``shift`` the reset
synchronizers are bypassed, so ``rst_n`` reaches the clear pins directly and
is timed as an input port with the shift mode's budget.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - asserted
     - released
     - minimum low time
   * - ``rst_n``
     - asynchronously in all three clocks
     - through ``jse_reset_sync`` in each clock, then the arrays are cleared
       by hardware (1,024 cycles) before ``host_in_ready`` rises
     - 54 ns
   * - ``rxC_rst_n``
     - asynchronously in ``rxC_clk``, as ``restart`` in ``clk``
     - as in the steps above
     - 54 ns

A low level that must pass a two-stage synchronizer is certain to be seen only
if it spans two clean edges of that clock.  The first edge after the fall can
land in the first stage's setup and hold window and be lost, so the level must
last three cycles.  The receive reset must be seen by ``jse_sync`` in
``clk`` (three cycles, 30 ns) and by the handshake on the receive side (three
cycles, 40.4 ns).  Four cycles of the slower clock, 4 x 13.468 = 53.9 ns,
leaves one cycle of margin on ``rxC_clk`` and more than two on ``clk``.  The
interface rounds this to 54 ns.  A receive clock must run while its reset is
low and for 8 cycles after it, because the synchronizer and the handshake move
only on its edges.

``rst_n`` clears every register asynchronously, so it needs no clock edge to
act.  The flops' own minimum pulse on the clear pin is under 0.4 ns at the
slow corner.  It is given the same 54 ns, so that one figure serves for every
reset and the testbench applies both resets at the same length.

Clock gating
------------

Every register group that holds its value in most cycles is clock-gated, and
so is every SRAM clock pin.  ``jse_clock_gate`` wraps
``sky130_fd_sc_hd__sdlclkp``, which latches GATE or SCE while CLK is low and
passes CLK while the latched value is 1.  SCE is tied to ``scan_en``, so
every gated register and every SRAM port is clocked during shift.  A gate
is enabled by the condition under which the RTL loads its registers, so a
gated register holds exactly when it held before, and every gate in front
of a register with an asynchronous reset also opens while ``rst_n`` is low.

.. list-table::
   :header-rows: 1

   * - gates (a channel, unless host)
     - registers a gate
     - enable
     - enable duty in the workload at 8 ns
     - span (um), mean and largest
   * - SRAM port 0 clock, one a macro (7)
     - the macro's ``clk0``
     - ``write_en_q`` or its copy a cycle later
     - 0.016 to 0.045
     - beside the pin
   * - SRAM port 1 clock, one a macro (7)
     - the macro's ``clk1``
     - ``read_en_q``
     - 0.006 to 0.042
     - beside the pin
   * - SRAM write and read launch (14)
     - 41 to 44, 8 to 9
     - ``write_en``, ``read_en``
     - 0.006 to 0.042
     - 675 and 220 (1,494)
   * - SRAM capture and bypass (14)
     - 65, 32
     - ``read_en_q`` registered, same-address bypass
     - below 0.042
     - 418 and 279 (951)
   * - delay line, two halves of each of the 7 groups (14)
     - 280
     - the group's sample valid
     - 0.298
     - 472 (1,099)
   * - spectrum datapath by stage: issue, read, operand, rotator, output,
       power (6)
     - 146 to 268
     - engine busy
     - 0.059
     - 531 (1,106)
   * - spectrum sample, segment, address, first bin, read data (5)
     - 17 to 83
     - their load conditions
     - 0.000 to 0.076
     - 128 to 612 (1,331)
   * - filter chain: CIC stages, halfband, band filter, counts, outputs,
       interpolator buffers (21)
     - 16 to 242
     - stage valid or restart
     - 0.002 to 0.299
     - 76 to 894 (1,258)
   * - front end: decode, line, count (3)
     - 11 to 122
     - beat valid or restart
     - 0.004 to 0.299
     - 94 to 448 (830)
   * - averager: read, counts, sums, sweeps (7)
     - 9 to 80
     - their load conditions
     - 0.000 to 0.037
     - 64 to 387 (637)
   * - host: header, command, fetch, register word (4), and the
       configuration registers (26 in all)
     - 1 to 32
     - their load conditions
     - 0.000 to 0.044
     - 101 to 234 (234)

The span is the width plus the height of the box around a gate's
registers on jse's final layout in run r22, over the gate and its layout
copies (``make power-breakdown`` lists every gate).  No gate clocks more than 280 registers.  Each is placed beside the
registers that it drives, and where placement spreads a gate's registers
over more than 500 um in width plus height (the farthest 5% at each end
aside), the tree stage gives the gate one copy for each part of them, with
the same clock, enable and test enable (109 copies on jse's final layout
and 36 on jse-single's).  A cut falls at the widest gap over 100 um between
neighbouring registers that leaves at least 8 on each side, so that
registers at two edges of an SRAM part where they lie apart, and otherwise
at the median.  A part keeps at least 8 registers, so a few small groups
still span more than 1 mm.  The gate's own clock pin is reached earlier than its
registers, so its enable check sees a clock a few hundred picoseconds
earlier than a register would.  Enables come from registers or shallow logic
for that reason.  The response queue's entries, the channel status copies
and the pipelines that load in every cycle stay free, about 2,900 registers
(the Charmeuse-JSE releases, section "Open items").

Scan
----

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - ports
   * - 0
     - ``rx0_clk``
     - channel 0 pin registers, FIFO entries and write side
     - beside receive 0
   * - 1
     - ``rx1_clk``
     - channel 1 pin registers, FIFO entries and write side
     - beside receive 1
   * - 2 to 15
     - ``clk``
     - every core register, balanced in length
     - right edge, upper half

No chain crosses a clock domain, so no lockup latches are needed.  A chain
never ends on the first stage of a ``jse_sync`` or ``jse_reset_sync``, because
that stage's output would then reach a port without passing the second stage.
With ``CHANNELS`` at 1, chain 1 is moved onto ``clk`` and takes a share of the
core registers, so all 16 chains carry flops.  In the size-1 build of ``jse``
its ports stay beside receive 1, still constrained on ``rx1_clk``.  The
single-channel product has its own constraints for that reason (see
"Single-channel derivative").

Flops are swapped to scan flops after the floorplan and stitched by location
after the first global placement.  In ``shift``, ``scan_en`` opens every clock
gate and holds the chip selects of every SRAM inactive, and ``scan_mode``
bypasses the reset synchronizers so that the tester drives the resets
directly.

As an estimate before synthesis, a receive chain holds about 650 flops (66
pin registers, 528 FIFO entry bits, pointers and synchronizers), and the 14
core chains share the rest of roughly 12,600, about 810 each.  At 40 ns a
shift through the longest chain takes about 32 us.

Clock tree
----------

The ``clk`` root is at the ``clk`` pin on the right edge, in the host corner
of the upper half.  Its sinks are the core registers and the clock gates,
among them the 28 SRAM port gates that drive the macros' ``clk0`` and
``clk1``.  The farthest sinks are about 3 mm away, at channel 0's line array
in the upper-left corner and at channel 1's frame array at the foot of the
lower arm (see the Charmeuse-JSE floorplan, section "Packing").

The SRAM clock pins must see the registers' mean arrival.  The half-cycle
read budget assumes that the macro and its capture flops see the same edge,
and a macro clocked early or late makes every path into or out of it pay the
difference in one direction.  Each SRAM pin is now driven by its port gate,
which stands beside the macro, and the builder balances the gate's branch
against the registers like any other gated branch, so the gate's own clock
pin is reached earlier by the gate's delay.  On the final layout the 28 pins
are 87 ps after the registers' mean at ss (run r26).

Distribution
~~~~~~~~~~~~

The tree is built in three steps.

1. Regions.  The sinks fall into four regions found from the outline and the
   macro boxes: the host corner (right of the second macro column in the
   upper half), the upper arm (the rest of the upper half), the notch strip
   (the logic strip above the notch, left of x = 1,437 um) and the lower arm.
   Each region is cut into parts no wider than 700 um, and every part gets a
   tap, a ``clkbuf_16`` at the middle of its sinks.  A region whose sinks
   clock fewer than 200 registers, a gate counting the registers below it,
   would join the nearest tap instead.  jse has nine taps: five in the
   upper arm, two in the host corner and one each in the notch strip and
   the lower arm.
2. Local trees.  The builder builds the tree below each tap on its own, gated
   branches included, with the leaves aimed at 150 ps and the upper levels
   at 195 ps.  Each receive clock's root buffer, which the builder places,
   then moves beside its pin, since the port's driver alone drives the wire
   up to it.
3. Trunk.  A ``clkbuf_8`` stays at the pin, and ``clkbuf_16`` buffers run
   from it down to a corridor at y = 1,595 um, midway between the notch's top
   and the second macro row, and along it at most 650 um apart.  A branch
   leaves the corridor at each tap's x.  The latest tap without delay
   buffers sets the target, and every earlier tap gets delay buffers
   (``clkbuf_4``, trimmed by size) until its mean register arrival at ss is
   within 0.04 to 0.11 ns of it.  Neighbouring taps on one trunk net share
   the delay that they all need, so that registers under different taps
   share most of their clock path.  jse's trunk, taps, branches and delay
   buffers are 47 cells.

Each trunk or tree stage costs about 0.37 ns at ss whatever its load, so the
insertion follows the stage count: the root, up to four trunk stages, a
branch and the delay buffers bring the taps' inputs to 2.1 to 3.6 ns, and
the local trees below them add 1.8 to 3.2 ns (late, at ss, at the tree
stage), the deepest trees behind the fewest delay buffers.  Taps nearer the
root get up to five delay buffers each.

Registers on port paths must arrive within 3% of the period or 500 ps of
the mean arrival at every corner, which is the sign-off rule for a block
with macros.  With every region at the target, the host port registers sit
within 0.1 ns of the mean, and release 2.0's late host capture buffers are
gone (at the tree stage the host input paths had +0.091 ns without them and
+0.019 ns with them).  Each receive clock enters at its notch edge and
reaches only its channel's capture registers and FIFO, a small tree along
the front-end strip, built as before.

Budget at 8 ns
~~~~~~~~~~~~~~

The block is laid out with ``clk`` at 8 ns and signed off at 8 and 10 ns
on the same database, so the tree is built for 8 ns.  Three figures of the
tree set the budget there.

Insertion.  Every data path pays the 5% derates on the part of its launch
and capture clock paths that the two do not share.  Inside a tap that part
is a few stages, about 0.15 ns.  Between regions the paths split at the
trunk, and a port path shares nothing with the mean arrival that its budget
counts from, so both lose about a tenth of the insertion delay: about 0.5
ns at 5.04 ns, against 0.6 ns on release 2.0's 6.07 ns tree.  The flow adds
0.6 ns to the host budgets before the tree is built, so that placement sees
what the derates will take.

Skew.  The regions' mean arrivals are set by the trunk, and the builder
keeps each local tree's registers within 0.2 ns.  Sign-off holds the port
registers within 3% of the period or 500 ps of the mean arrival, whichever
is larger, so 500 ps at 8 ns.  The receive port registers sit in small trees
of their own and stay within 0.08 ns of their means.

Slew.  The constraints hold every pin of every clock tree to 250 ps at
every corner and in both modes (``set_max_transition -clock_path 0.250``).
On the extracted layout a clock pin's slew at ss is about 1.6 times its
slew at typical, so sign-off's 150 ps at typical on register clock pins
corresponds to about 240 ps at ss, rounded to 250 ps for the whole tree.
The tree is built to leave at least 10 ps of the limit at ss, 240 ps.  The
trunk is spaced for it, and the local trees' upper levels are built to 195
ps and the register pins to 150 ps on the builder's estimate, which ran up
to 22% under the extracted slew on long nets.  Where placement spreads a
gate's registers, the gate's copies (section "Clock gating") keep its tree
short.  Slew repair leaves clock nets alone, so the ECO stage
reads every tree cell's and gate's clock pin on the extracted wires and
gives its driver the next size up where the pin is over 230 ps.  ``make
check-clock-slew`` reads the slew at every tree pin (buffers, gates,
register and SRAM clock pins) on the final layout at ss, tt and ff in both
modes, one timer session a corner, and fails on any pin over the limit that
each mode's SDC sets.

As built, the trees give the following figures on the final layout of run
r26 (``make clock-tree``: mean latency of each clock's register clock pins,
their spread, and the SRAM clock pins against that mean).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - mean insertion (ns)
     - spread (ns)
     - SRAM pins against the mean (ns)
   * - ``clk``
     - ss
     - 19,971
     - 5.04
     - 0.40
     - +0.087
   * - ``clk``
     - tt
     - 19,971
     - 2.78
     - 0.23
     - +0.033
   * - ``clk``
     - ff
     - 19,971
     - 1.85
     - 0.15
     - +0.008
   * - ``rx0_clk``
     - ss
     - 499
     - 2.59
     - 0.13
     -
   * - ``rx1_clk``
     - ss
     - 499
     - 2.37
     - 0.07
     -

.. list-table:: Each region's mean arrival against the clock's mean (ns)
   :header-rows: 1

   * - region
     - registers
     - ss
     - tt
     - ff
   * - host corner
     - 4,623
     - +0.020
     - +0.009
     - +0.016
   * - upper arm
     - 10,501
     - -0.004
     - -0.001
     - -0.003
   * - notch strip
     - 3,227
     - -0.065
     - -0.028
     - -0.017
   * - lower arm
     - 1,620
     - +0.097
     - +0.038
     - +0.011

Release 2.0's tree was 6.07 ns deep at ss.  The plan's aim of 4.5 ns is not
reached: it would take about two stages fewer on the farthest path.  Every
region lies within 0.1 ns of the mean at every corner.  The worst clock
tree pin is at 217.7 ps at ss (``clock_trunk_4``'s input), and the
receive roots' inputs, which the ports drive, at 202.7 ps (``rx0_clk``) and
204.0 ps (``rx1_clk``); jse-single's worst is 232.0 ps, a pin of its
``rx0_clk`` tree.  Port budgets count from the mean arrival, so the chip
must allow for the insertion delay where it times a path across the
block's boundary.

Single-channel derivative
-------------------------

``jse_single`` has two clocks, ``clk`` and ``rx0_clk``, with the periods,
modes and reset scheme of the two-channel block.  ``rx1_clk`` does not exist
at its ports.  The ``rx1_clk`` input of the block inside it is tied to 0, and
at ``CHANNELS`` = 1 nothing reads it.  The crossings are those of the table
above for C = 0, and ``rst_n`` is released through ``jse_reset_sync`` in
``clk`` and ``rx0_clk`` only.  The minimum reset length stays 54 ns.

The constraints are the block's, cut to one receive domain:

* ``rx0_clk`` is the only receive clock, so the crossing exceptions of
  "Timing exceptions" apply between it and ``clk`` alone, and the reset
  exceptions to ``rst_n`` and ``rx0_rst_n``;
* ``scan_in[1]`` and ``scan_out[1]`` are timed on ``clk`` in ``func`` and in
  ``shift``, with half the period on each side, like the ports of chains 2 to
  15.

Chain 1 needs the second rule because at this size it holds core registers.
Timed on ``rx1_clk``, as in the two-channel constraints, its ports would
launch and capture on a clock with no sinks.  Every path from them to the core
flops would then fall under the crossing exceptions, and the shift budget and
hold check of the chain's ends would be lost without a message.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - registers
     - flops per chain (run r14)
   * - 0
     - ``rx0_clk``
     - channel 0 pin registers, FIFO entries and write side
     - 499
   * - 1 to 15
     - ``clk``
     - every core register, balanced in length
     - 677 to 680

The chain rules are those of "Scan".  No chain crosses a domain, no lockup
latch is needed, and no chain ends on the first stage of a ``jse_sync`` or
``jse_reset_sync``.  At this size a core chain can hold only delay-line
flops, which have no reset.  Every chain must end on a flop with an
asynchronous reset, so that ``scan_out`` is known after reset in ``func``,
and such a chain takes one from the nearest core chain that has one to
spare.  The core chains therefore differ in length by a few flops.

The trees are built as for the two-channel block, with five taps: three in
the upper arm and one each in the host corner and the lower arm.  The
derivative's notch strip holds only 49 registers, which join the nearest
tap.  On the derivative's final layout in run r26 the insertion delay at ss
is 4.10 to 4.36 ns on ``clk``, 4.23 ns on average, and 3.56 to 3.70 ns on
``rx0_clk`` (``make CONFIG=single clock-tree``); ``clk``'s is shorter than
the two-channel block's because the die is smaller.  Every region's mean is
within 65 ps of the clock's at ss.  The worst ``clk`` tree pin is at 225.6
ps at ss, the worst ``rx0_clk`` pin at 232.0 ps, and the ``rx0_clk`` root's
input, which the port drives, at 204.8 ps.
