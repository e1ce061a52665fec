Run r26: the lower arm's own tap, and the clock tree's slew and setup margins
==========================================================================

Runs r24 and r25 met sign-off but missed two figures of release 2.1's plan
that run r22 had met: jse-fast's setup at 8 ns was +0.017 ns against the
floor of +0.141 ns (release 2.0's), and the worst ``clk`` tree pin was
243.8 ps at ss against the 240 ps that the tree is built to (10 ps inside
the SDC's 250 ps).  This run mends the tree and the repair in the working
build, from the clock tree stage on, with the RTL, synthesis, floorplan and
placement of run r24 unchanged.  Run r27 repeats it from a fresh clone.

Cause
-----

The tap rule counted a region's direct sinks on the ``clk`` net.  The
lower arm's 176 gates and registers, which clock 1,610 registers, fell
under ``clock_tap_least`` (200) and joined the upper arm's fourth tap about
1 mm away; the builder placed that tap's first buffers in the lower arm,
and the ECO stage broke those wires with two repeaters, a stage in front of
the lower arm.  The worst setup path at 8 ns ran below that tap.

Layout runs
-----------

Each row is one layout from the clock tree stage to the final database, of
jse (and jse-single where named), judged by ``make clock-tree``, ``make
check-clock-slew`` and sign-off's slack check of jse-fast (``--only
slack``).  Each row keeps the changes of the row above unless it says
otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - worst clock pin at ss (ps)
     - ``clk`` insertion at ss (ns)
     - lower arm from the mean at ss (ns)
     - jse-fast setup / hold (ns)
   * - 1
     - the tap rule counts registers, a gate counting those below it: the
       lower arm gets its own tap; the ECO repeater step leaves the build
     - 257.4, a leaf below channel 1's ring RAM write launch gate (over
       the limit)
     - 5.12
     - -0.021
     - +0.112 / +0.074
   * - 2
     - the builder's wires bounded at 500 um (``-distance_between_buffers``);
       setup repair aims at 0.15 ns instead of 0.05
     - 309.2, ``rx1_clk``'s root input: the builder placed the root 98 um
       from its pin (over the limit)
     - 5.42
     - +0.043
     - +0.169 / +0.086
   * - 3
     - the wire bound dropped; gates copied by the half-perimeter of their
       registers and cut at the widest gap over 100 um, at least 8
       registers a part (was: the longer side, the median, 16)
     - 246.5, a ``clkbuf_16`` of the lower arm's tree driving 850 um in a
       T; jse-single 241.9
     - 5.01
     - +0.155
     - +0.334 / +0.075
   * - 4
     - the builder's aim above the leaves 195 ps instead of 210
     - 261.0, ``rx0_clk``'s root input: the root placed 68 um from its
       pin; every other pin at most 219.0; jse-single 232.0
     - 5.04
     - +0.095
     - +0.144 / +0.082
   * - 5
     - each receive clock's root buffer moves beside its pin
     - 217.7 (``clock_trunk_4``'s input); jse-single 232.0
     - 5.04
     - +0.097
     - +0.205 / +0.082

Run 1 shows the tap mended the lower arm, whose registers now arrive with
the rest, and jse-fast's setup rose from +0.017 to +0.112 ns; what was left
was a leaf 660 um from its ``clkbuf_16``.  Channel 1's ring RAM write
launch gate clocks 36 registers at the SRAM's data pins and 8 at its
address pins, and with 44 registers spread 441 by 473 um (5th to 95th
percentile) neither side passed the 500 um span, so the gate was not
copied.  The wire bound of run 2 reached that net but deepened every local
tree by about 0.3 ns and moved a receive root away from its pin, so it was
dropped.  Run 3's gate copies took the ring RAM net under the limit and
made the tree the shallowest of the five, but left a T-shaped net in the
lower arm at 246.5 ps, whose estimate had been under the builder's 210 ps
aim: on the long nets the builder's estimate ran up to 22% under the
extracted slew.  Run 4's 195 ps aim brought every such net under 220 ps,
and run 5 takes the last fault, a receive root that the builder placed
away from its port, out of the builder's hands.  The setup margin of run 2
on stays: jse-fast's worst paths moved between channel 1's spectrum
datapath and the host ports from run to run, and the floor held from run
2 on.  Run 5 is the layout of commit 70e18ca.

.. figure:: r26_clock_tree.png

   jse's clock trees on run 5's final layout: the trunk from the ``clk``
   pin on the right edge along the corridor and its branches (red), the
   nine taps (green squares) and their nets (green), the local trees
   (blue) and the nets to registers (grey).  r26_single_clock_tree.png
   shows jse-single's.  Both are drawn by ``make clock-tree-picture``
   (scripts/clock_tree_dump.tcl and scripts/clock_tree_picture.py, commit
   80cd2dc) from the final DEFs.

Figures
-------

Run 5's final layouts, judged in the working build with ``--only
placement,routing,slack,power,ir,clocks,electrical,constrained,exceptions,sdc,size,goals
--record`` at each level (which renewed runs/signoff.csv) and by ``make
own-checks`` for both layouts; the rest of sign-off is left to run r27.
The goals check of each of these runs ends in error on the bench figures,
which only a whole run measures.

.. list-table::
   :header-rows: 1

   * - figure
     - jse-fast, 8 ns
     - jse, 10 ns
     - jse-single, 10 ns
   * - setup at ss (ns)
     - +0.205 (floor +0.141, a goal of jse-fast)
     - +1.321
     - +0.905
   * - hold (ns)
     - +0.082
     - +0.082
     - +0.114
   * - power (mW), release 2.1's goal
     - 192.12, 240
     - 179.31, 215
     - 96.00, 112
   * - IR drop, VGND / VPWR
     - 0.62% / 0.65%
     - 0.53% / 0.60%
     - 0.44% / 0.46%
   * - worst clock tree pin at ss (own check; aim 240 ps, limit 250 ps)
     - 217.7 ps
     - the same database
     - 232.0 ps
   * - mean ``clk`` insertion at ss (``make clock-tree``)
     - 5.04 ns
     - the same database
     - 4.23 ns
   * - regions from the clock's mean at ss
     - -0.065 to +0.097 ns
     - the same database
     - -0.004 to +0.063 ns
   * - cell area (um2)
     - 979,399
     - the same database
     - 493,717
   * - clock gate copies
     - 109
     - the same database
     - 36

The own checks of both layouts passed (``make own-checks``, ``make
CONFIG=single own-checks``): cells on the approved list, floorplan, scan
chains, reset, the final-netlist equivalence (jse: 109 gate copies proved
against their sources, then the netlist against the RTL), clock-path slew
at every corner and mode, and the abstracts equal to releases 1.1's and
1.2's.

Not done in this run: the plan's clock insertion of 4.5 ns is still not
reached (5.04 ns); ``--release``, the hand-off views and abutment trials of
main were not run.
