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

1. ``rxC_rst_n`` falls and clears the pin registers and the FIFO write side at
   once, through the reset synchronizer in ``rxC_clk``.
2. The low level passes ``jse_sync`` into ``clk``.  While it reads 0,
   ``restart`` is 1 and synchronously clears the FIFO read side, the front
   end, the filter chain and the ring fill, and aborts every average of the
   channel.  Configuration, arrays and counts stay.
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

Wide registers with an enable are clock-gated: the FIFO entries, the
configuration, the halfband and band-filter datapaths, the delay line and the
spectrum pipeline.  ``jse_clock_gate`` wraps ``sky130_fd_sc_hd__sdlclkp``, which
latches GATE or SCE while CLK is low and passes CLK while the latched value is
1.  SCE is tied to ``scan_en``, so every gated register is clocked during
shift.

Each gate is placed beside the registers that it drives.  The gate's own clock
pin is reached earlier than those registers, so its enable check sees a
clock a few hundred picoseconds earlier than a register would.  Enables should
come from registers or shallow logic for that reason.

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
of the upper half.  Its sinks are the core registers, the clock gates and 28
SRAM clock pins (``clk0`` and ``clk1`` of each of the 14 macros).  The farthest
are about 3 mm away, at channel 0's line array in the upper-left corner and at
channel 1's frame array at the foot of the lower arm (see the Charmeuse-JSE
floorplan, section "Packing").

The SRAM clock pins are balanced with the mean arrival at the registers.  The
half-cycle read budget assumes that the macro and its capture flops see the
same edge.  A macro clocked early or late makes every path into or out of it
pay the difference in one direction, and a spread among the 28 pins costs hold
buffers on the late side.  The two clock pins of a macro are on different
faces, so the tree enters two channels for every macro.  On the 512x32
``clk0`` is on the left face and ``clk1`` near the right end of the top face.
On the 256x32 ``clk0`` is near the left end of the bottom face and ``clk1``
near the right end of the top face.

Clock gates sit near their registers, and the tree balances gated branches
with free ones.  Registers on port paths must arrive within 3% of the period
or 500 ps of the mean arrival at every corner, which is the sign-off rule for
a block with macros.  The host port registers lie next to the root and tend to
be early, so the tree has to bring them to the mean.  Each receive clock
enters at its notch edge and reaches only its channel's capture registers and
FIFO, a small tree along the front-end strip.

Budget at 8 ns
~~~~~~~~~~~~~~

The block is laid out with ``clk`` at 8 ns and signed off at 8 and 10 ns
on the same database, so the tree is built for 8 ns.  Three figures of the
tree set the budget there.

Insertion.  Every data path pays the 5% derates on the part of its launch
and capture clock paths that the two do not share.  Inside a channel that
part is a few levels, about 0.15 ns.  Between the host corner and an arm
the paths split near the root, and a port path shares nothing with the
mean arrival that its budget counts from, so both lose about a tenth of the
insertion delay.  At 7.5 ns, release 1.1's tree, that is 0.75 ns of the
2.7 ns that the host ports leave inside the block, and the host classes
missed by that much at 8 ns (run r19).  The tree is therefore held to about
6 ns at ss, and the flow adds 0.6 ns to the host budgets before the tree is
built, so that synthesis and placement see what the derates will take.

Skew.  The builder keeps the registers' own skew within 0.2 ns, and the
host corner and both arms arrive within 15 ps of each other on average.
Sign-off holds the port registers within 3% of the period or 500 ps of the
mean arrival, whichever is larger, so 500 ps at 8 ns.  The 48 registers
that ``host_in_valid`` and ``host_out_ready`` reach are clocked through one
more buffer beside them, about 0.25 ns late, which gives their input paths
that much back.  Their own output paths had over 0.7 ns to spare.  The
receive port registers sit in small trees of their own and stay within
0.04 ns of their means.

Slew.  The constraints hold every pin of every clock tree to 250 ps at
every corner and in both modes (``set_max_transition -clock_path 0.250``).
On the extracted layout a clock pin's slew at ss is about 1.6 times its
slew at typical, so sign-off's 150 ps at typical on register clock pins
corresponds to about 240 ps at ss, rounded to 250 ps for the whole tree.
The trunks are built to 210 ps and the register pins to 150 ps on the
builder's own estimate, which ran up to 15% under the extracted slew.  A
150 ps aim on every tree net, as at 10 ns, gave a tree 31 levels and 7.8 ns
deep; the 250 ps limit brings it to about 20 levels and 6 ns.  A slower
edge adds about 45 ps of clock-to-output to a flop between 150 and 250 ps,
which the timer counts on every path.  ``make check-clock-slew`` reads the
slew at every tree pin (buffers, gates, register and SRAM clock pins) on
the final layout at ss, tt and ff in both modes, one timer session a
corner, and fails on any pin over the limit that each mode's SDC sets.

As built, the trees give the following figures on the final layout of run
r19 (``make clock-tree``: mean latency of each clock's register clock pins,
their spread, and the SRAM clock pins against that mean).  The spread of
``clk`` includes the late host capture registers.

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
     - 19,909
     - 6.07
     - 0.35
     - +0.058
   * - ``clk``
     - tt
     - 19,909
     - 3.34
     - 0.21
     - +0.043
   * - ``clk``
     - ff
     - 19,909
     - 2.22
     - 0.15
     - +0.030
   * - ``rx0_clk``
     - ss
     - 499
     - 2.79
     - 0.09
     -
   * - ``rx1_clk``
     - ss
     - 499
     - 2.27
     - 0.07
     -

At ss the mean arrival of ``u_host``'s registers is 13 ps before the clock's
mean and both channels' are within 1 ps of it.  Sign-off's port skew is
0.265 ns at ss (``u_host/in_valid_q``, one of the late registers, against
0.5 ns).  The worst tree pin is at 249.8 ps at ss, 150.8 ps at typical and
106.2 ps at ff, all at trunk buffer inputs; the worst register clock pin at
typical, which sign-off judges, is at 121.4 ps.

An SRAM clock pin within 100 um of a leaf buffer joins that leaf.  A farther
one gets a buffer of its own beside the leaf's, and beyond 200 um the wire
from that buffer ends on a second buffer beside the SRAM rather than on the
SRAM's clock pin.  The SRAM's clock gate is small, so a long wire into it
broke the antenna rule, and the diodes that mended it slowed the pin past
the slew rule (run r06).

The core tree is still most of a period deep.  Its depth comes from the
balancing of large gated groups (the spectrum datapath gate of each channel
clocks about 1,240 registers spread over up to 3.4 mm) against free
branches, and it moved between 5.2 and 6.4 ns at ss between layouts of the
same RTL.  Port budgets count from the mean arrival, so the chip must allow
for the insertion delay where it times a path across the block's boundary.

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

The trees are built as for the two-channel block.  On the derivative's
final layout in run r19 the insertion delay at ss is 4.98 to 5.37 ns on
``clk`` and 3.38 to 3.53 ns on ``rx0_clk`` (``make CONFIG=single
clock-tree``), shorter than the two-channel block's because the die is
smaller.
