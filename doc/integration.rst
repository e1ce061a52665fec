Charmeuse-JSE integration notes
===============================

Charmeuse-JSE (top module ``jse``) is a hard block for the chip's floorplan.
It is an L: a box of 2,790 by 2,672 um with a notch of 1,200 by 1,440 um cut
from its lower-left corner.  The notch is left for the SDI receive PHY, whose
CDR and equalizer deliver both receive channels to us.  The PHY drops into the
notch and abuts our two inner edges, where our receive pins face it.  The
host streams, the core clock and reset, the scan ports and the chip grid's
supply pins are on the outer edges.  These notes give what the chip needs to
place, connect, clock, power and test the block.  The ports and their
behaviour are in the Charmeuse-JSE interface document.

The hand-off views are release 2.0's.  One routed layout, built with the core
clock at 8 ns, serves two speed grades: 125 MHz, signed off as level
``jse-fast``, and 100 MHz, signed off on the same database as level ``jse``.
The single-channel product ``jse_single`` has a layout of its own at 100 MHz
(see "Single-channel derivative").  Unless a figure names another source, it
comes from run r19, in which all three levels passed sign-off.  Release
2.0's release run (r20) rebuilt all three from a fresh clone of the release
commit, repeated every sign-off figure and both final DEF checksums, passed
``--release`` on each level and built and checked both hand-offs.  Figures
on paths through an SRAM are estimates, because the SRAMs have typical
timing views only.

Releases 1.0 to 1.2 are rebuilt from commit 17477a9, whose copy of these
notes describes their hand-off (Charmeuse-JSE releases, section "Building
releases 1.0 to 1.2").  What the chip sees change from release 1.1, and for
``jse_single`` from release 1.2, is listed in "Changes from releases 1.1 and
1.2".

Speed grades
------------

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk`` period
     - sign-off level
     - functional SDC
     - shift SDC
     - IR reports
   * - 125 MHz
     - 8 ns
     - ``jse-fast``
     - ``jse_func_8ns.sdc``
     - ``jse_shift.sdc``
     - ``reports/ir_8ns_VPWR.rpt``, ``reports/ir_8ns_VGND.rpt``
   * - 100 MHz
     - 10 ns
     - ``jse``
     - ``jse_func_10ns.sdc``
     - ``jse_shift.sdc``
     - ``reports/ir_10ns_VPWR.rpt``, ``reports/ir_10ns_VGND.rpt``

Both grades use the same GDS, abstract, netlist, parasitics and timing
models.  Only the functional SDC and the power, and with it the IR drop,
differ between them.  Scan shift runs at 25 MHz on every clock in either
grade, so one shift SDC serves both.  The layout has +0.141 ns of setup
slack at ss at 8 ns and +1.359 ns at 10 ns, and +0.105 ns of hold slack at
ff in both grades.

Placement and keep-outs
-----------------------

Coordinates are in um from the lower-left corner of the bounding box, with
the block in R0.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bounding box
     - (0, 0) to (2,790, 2,672), 7.455 mm2
   * - notch, for the receive PHY
     - (0, 0) to (1,200, 1,440), 1.728 mm2
   * - block area (the L)
     - 5.727 mm2
   * - layers used by the block
     - met1 to met4 for signals, met4 and met5 for supplies
   * - macros inside
     - 14 SRAMs, placed as the Charmeuse-JSE floorplan shows

The block may be placed in R0 or mirrored, as long as the PHY follows it
into the notch.  The L is a keep-out for the chip on every layer up to met5:
our straps run on met5 across the whole L, and met1 to met4 are full of our
own wiring.  The chip joins the block only at its pins.  The notch belongs
to the PHY.  Apart from the PHY, the chip needs room around the block for
its own wires to the outer-edge pins, in particular a channel along the left
edge above the notch and along the bottom edge right of it, where the receive
chains' scan ports are.

The abstract in ``jse.lef`` has its obstructions cut back to the L, so the
notch is free.  On met2 and met3 it leaves a slot from each notch edge to
each inset receive pin, so that a wire can reach the pin across the 0.5 um
between the edge and the pin.

Pins
----

Every signal pin is 2 um deep and about 9.2 um from the next, centred on a
routing track.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - layer, width (um)
     - span (um)
   * - notch top, y = 1,440
     - ``rx0_video0[0..19]``, ``rx0_phase0[0..11]``, ``rx0_valid``,
       ``rx0_hd``, ``rx0_rst_n``, ``rx0_clk``, ``rx0_phase1[0..11]``,
       ``rx0_video1[0..19]``
     - met2, 0.28
     - x 291.9 to 908.3
   * - notch right, x = 1,200
     - the same order for ``rx1_*``
     - met3, 0.30
     - y 411.7 to 1,028.5
   * - left, x = 0
     - ``scan_in[0]``, ``scan_out[0]``
     - met3, 0.30
     - y 1,469.8 and 1,479.3
   * - bottom, y = 0
     - ``scan_in[1]``, ``scan_out[1]``
     - met2, 0.28
     - x 1,229.8 and 1,239.0
   * - right, x = 2,790
     - ``host_out_data[0..31]``, ``host_out_valid``, ``host_out_ready``,
       ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[2..15]``,
       ``scan_out[2..15]``, ``host_in_valid``, ``host_in_ready``,
       ``host_in_data[0..31]``
     - met3, 0.30
     - y 1,600.4 to 2,511.6
   * - left and right
     - ``VPWR``, ``VGND``
     - met5, 10 by 10
     - see "Power"

Orders run with increasing x on horizontal edges and increasing y on
vertical ones.  The pins on the two notch edges stand 0.5 um inside the
edge, because the layout tools treat the notch as an obstruction and a pin
drawn on its border is not reachable.  Pins on the outer edges touch the
boundary.  The top edge has no pins.

The pin order file, ``jse_pins.csv``, lists every pin shape by edge with its
direction, layer and centre, after a comment line naming its source:

::

    edge,position,pin,direction,use,layer,x,y
    notch top,1,rx0_video0[0],INPUT,SIGNAL,met2,291.870,1441.500
    notch top,2,rx0_video0[1],INPUT,SIGNAL,met2,301.070,1441.500

Edges are listed counterclockwise from the bottom: bottom, right, top, left,
notch top, notch right.  A supply net has one row for each of its pins.  The
file is written from the final DEF by scripts/pin_order.py, which fails if
any pin is unplaced or lies on no edge of the outline.

Receive PHY black box
---------------------

Until the PHY's own views exist, ``jse_rx_phy.lef`` and ``jse_rx_phy.v``
stand in for it.  The LEF macro ``jse_rx_phy`` (class BLOCK) is exactly the
notch, 1,200 by 1,440 um.  It goes at the block's origin with the block's own
orientation, so with ``jse`` at (X, Y) in R0, ``jse_rx_phy`` is also at (X,
Y) in R0.

The black box has one output pin facing each of our receive inputs, 136 in
all, under the same names as ours.  A PHY pin has the width, layer and track
of ours and reaches 2 um into the PHY from the notch edge, so one straight
wire on that layer and track joins the two across the 0.5 um gap:

.. list-table::
   :header-rows: 1

   * - shape
     - layer
     - x (um)
     - y (um)
   * - ``jse_rx_phy`` pin ``rx0_video0[0]``
     - met2
     - 291.73 to 292.01
     - 1,438.0 to 1,440.0
   * - ``jse`` pin ``rx0_video0[0]``
     - met2
     - 291.73 to 292.01
     - 1,440.5 to 1,442.5
   * - chip wire
     - met2
     - 291.73 to 292.01
     - 1,439.0 to 1,441.5

The rest of the PHY is obstructed on li1 and met1 to met5, except for 0.5 um
around each PHY pin on its layer and a strip of 1.6 um along the two edges
that it shares with the block.  Our own wires come to within 0.23 um of the
notch edges, and a router reads two obstructions that meet as a short, so
the PHY's real abstract must keep the same clearance, or its metal must
stand off our edges by the spacing rules.  The Verilog black box declares
``module jse_rx_phy`` with these ports as outputs, in pin order, and no
body.  Both views are written by scripts/phy_blackbox.py from the same final
DEF as the pin order, which fails if any pin other than a receive pin stands
on a notch edge.  The PHY's supplies are not modelled.

The abutment trial (``make abutment-trial``) places the hand-off abstract
and the black box in a small top of their own, joins every receive pin to
its PHY pin and every outer-edge signal pin to a top pin, feeds both supplies
from a met5 ring, and routes on met1 to met4.  On release 1.0's views, whose
abstract releases 1.1 and 2.0 share, it ended with no router DRC violation
and every pin and supply pin shape joined (run r08).  On release 2.0's
views (run r20) it joined all 480 signal pins of ``jse`` and all 344 of
``jse_single``, and every supply pin shape, with no router DRC violation.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - source
     - functional
     - scan shift
     - relation
   * - ``clk``
     - chip clock
     - 8 ns (125 MHz) or 10 ns (100 MHz)
     - 40 ns (25 MHz)
     - asynchronous to both receive clocks
   * - ``rx0_clk``
     - PHY, channel 0 recovered clock
     - 13.468 ns (74.25 MHz)
     - 40 ns
     - asynchronous to ``clk`` and ``rx1_clk``
   * - ``rx1_clk``
     - PHY, channel 1 recovered clock
     - 13.468 ns (74.25 MHz)
     - 40 ns
     - asynchronous to ``clk`` and ``rx0_clk``

Every clock has its own tree inside the block.  Each clock pin drives one
``sky130_fd_sc_hd__clkbuf_8`` at the root of its tree, so the load at the
pin is that buffer's input and a short wire, about 5 fF (3.9 fF of pin and
0.5 to 2.1 fF of wire in the typical SPEF).  The ``clk`` tree spans the whole L
and is deep, so its insertion delay is large.  It is the same tree at both
grades.  For balancing at the chip, the insertion delay from each clock pin
to the register clock pins is:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - min (ns)
     - mean (ns)
     - max (ns)
     - spread (ns)
   * - ``clk``
     - ss
     - 19,909
     - 5.978
     - 6.070
     - 6.324
     - 0.346
   * - ``clk``
     - tt
     - 19,909
     - 3.274
     - 3.338
     - 3.485
     - 0.211
   * - ``clk``
     - ff
     - 19,909
     - 2.176
     - 2.225
     - 2.323
     - 0.147
   * - ``rx0_clk``
     - ss
     - 499
     - 2.744
     - 2.785
     - 2.831
     - 0.088
   * - ``rx0_clk``
     - tt
     - 499
     - 1.504
     - 1.521
     - 1.554
     - 0.050
   * - ``rx0_clk``
     - ff
     - 499
     - 0.997
     - 1.011
     - 1.034
     - 0.037
   * - ``rx1_clk``
     - ss
     - 499
     - 2.245
     - 2.269
     - 2.315
     - 0.070
   * - ``rx1_clk``
     - tt
     - 499
     - 1.219
     - 1.244
     - 1.272
     - 0.053
   * - ``rx1_clk``
     - ff
     - 499
     - 0.808
     - 0.833
     - 0.851
     - 0.043

The 28 SRAM clock pins hang on the ``clk`` register tree, and their mean
arrival is 58 ps (ss), 43 ps (tt) and 30 ps (ff) after the registers' mean.
The spread of ``clk`` includes the 48 host capture registers, which are
clocked one buffer late on purpose, about 0.25 ns at ss (Charmeuse-JSE
clocks and resets, section "Budget at 8 ns").  The table comes from ``make
clock-tree`` on the final layout with extracted parasitics, in ``func``
(``build/jse/final/clock_tree.rpt``).

Timing views
------------

The hand-off holds three SDCs: ``jse_func_8ns.sdc`` and ``jse_func_10ns.sdc``
for the functional mode at each grade, and ``jse_shift.sdc`` for scan shift
at either.  Each is the project's constraints as sign-off reads them at that
period, written out by the timer, so they need no other file.  The two
functional SDCs differ only in the ``clk`` period and in what follows it
(see "Port timing").  Port budgets count from a named register clock pin
(``-reference_pin``), chosen near the mean clock arrival at every corner.
Values are in ns and pF.

Loaded in a fresh timer session with ``jse.v``, one corner's SPEF and the
cell and SRAM Liberty, each SDC must time within 5 ps of its level's
sign-off on worst slack at the slow and fast corners, and every endpoint
within 10 ps (``reports/handoff_sdc.rpt``).  The 8 ns SDC is compared with
level ``jse-fast``'s run, the others with level ``jse``'s.  Sign-off takes
each corner's reference register afresh, while the one SDC must serve all
three corners, so a port endpoint can move by a few ps.  All three SDCs come
within 1.3 ps of sign-off's worst slack at ss and ff, and no endpoint moves
by more than 1.3 ps.

Sign-off also times recovery, removal and clock-gating checks
(``sta_recovery_removal_checks_enabled`` and ``sta_gated_clock_checks_enabled``
set to 1), so set these to see the same worst slack.  The SPEF files are
extracted from the final layout with the rules and extractor that sign-off
uses.

The timing models ``jse_<corner>.lib`` are written with propagated clocks
on those parasitics, each in a session with only its corner loaded, from
``jse_func_8ns.sdc`` without its driving cells.  Their arcs include the
insertion delays above.  The arcs do not depend on the ``clk`` period, so
one model of each corner serves both grades, and the model check times each
model against both functional SDCs.  The setup and hold checks in the
models already contain the block's 5% derates, but their clock-to-output
arcs are nominal, so the chip's timing must derate the ``jse`` cell by 5%
early and late, like any other cell.  Checked that way against the block's
own port timing, a model arc may be at most 10 ps optimistic or 40 ps
pessimistic (``reports/liberty.rpt``).  The models are at most 4.1 ps
optimistic (hold of ``host_in_data[29]`` at ss) and 10.1 ps pessimistic
(clock-to-output of ``host_in_ready`` at ss), with the same figures against
both functional SDCs.

The models time the inputs of a gate that carry one signal one by one, as
sign-off's timer does.  A timer that times such inputs as switching together
gets a faster path from ``host_in_valid`` into ``host_in_ready`` (85 ps at
ss), and a model written that way had hold checks on ``host_in_valid`` up to
91 ps above the block's port timing (run r20's record).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - asserted
     - released
     - minimum low time
   * - ``rst_n``
     - asynchronously, in every clock domain
     - through a reset synchronizer in each domain, then at most 1,100
       ``clk`` cycles of array clearing before ``host_in_ready`` rises
     - 54 ns
   * - ``rx0_rst_n``, ``rx1_rst_n``
     - asynchronously in its receive domain
     - through a reset synchronizer, and in ``clk`` through a synchronizer
       and a handshake before the FIFO's write side is released
     - 54 ns

The minimum low time is four cycles of the slowest clock that the reset must
clear (4 x 13.468 ns), so it is the same at both grades.  Every clock that a
reset clears must run while it is low: ``clk`` for ``rst_n`` and a receive
reset alike, and the receive clock for its own reset and for ``rst_n``.  A
receive clock must also run for 8 cycles after its reset rises.  The resets
need no order among themselves and no timing relation to any clock, because
each is released through its own synchronizers.  A receive reset alone
restarts its channel and leaves the configuration, the arrays and the
averages' counts as they are (Charmeuse-JSE interface, section "Reset", lists
what it clears).  Inside the block, the path from each reset pin to its synchronizers is
held to one ``clk`` period, 8 ns in the 125 MHz SDC and 10 ns in the
100 MHz one.

Port timing
-----------

Port delays are counted from the mean arrival of the port's clock at our
registers, not from the clock pin.  An input budget of 4.7 ns therefore means
that the data must be stable at our pin 4.7 ns after the clock edge reaches
the average register of that domain.  The timing models express this against
the clock pin.  In ``constraints/jse.sdc`` the receive and host budgets are
fixed in nanoseconds, and only the budgets given as a share of the ``clk``
period move with the grade: the core scan ports (half the period) and the
reset inputs (one period).

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - outside the block, max, at 8 ns
     - outside the block, max, at 10 ns
     - outside the block, min
   * - ``rxC_valid``, ``rxC_hd``, ``rxC_video0``, ``rxC_video1``,
       ``rxC_phase0``, ``rxC_phase1``
     - func
     - ``rxC_clk``
     - 4.7 ns (input delay)
     - 4.7 ns (input delay)
     - 0 ns
   * - ``host_in_valid``, ``host_in_data``, ``host_out_ready``
     - func
     - ``clk``
     - 5.0 ns (input delay)
     - 5.0 ns (input delay)
     - 0 ns
   * - ``host_in_ready``, ``host_out_valid``, ``host_out_data``
     - func
     - ``clk``
     - 5.0 ns (output delay)
     - 5.0 ns (output delay)
     - 0 ns
   * - ``scan_in[C]``, ``scan_out[C]`` (C = 0, 1)
     - func
     - ``rxC_clk``
     - 6.734 ns
     - 6.734 ns
     - 0 ns
   * - ``scan_en``, ``scan_mode``, ``scan_in[2..15]``, ``scan_out[2..15]``
     - func
     - ``clk``
     - 4.0 ns
     - 5.0 ns
     - 0 ns
   * - every signal port
     - shift
     - its clock at 40 ns
     - 20 ns
     - 20 ns
     - 0 ns
   * - ``rst_n``, ``rxC_rst_n``
     - both
     - none
     - 8 ns to the synchronizers, no hold check
     - 10 ns to the synchronizers, no hold check
     -

At 8 ns the host ports leave 3.0 ns inside the block on each side, and
2.7 ns once the 0.3 ns setup uncertainty is taken off, against 5.0 and
4.7 ns at 10 ns.  The receive inputs leave 8.768 ns of the 13.468 ns period
at either grade.  The budgets assume a ``sky130_fd_sc_hd__buf_2`` driving
each input and 20 fF on every port, with at most 1.0 ns of transition.
Receive inputs and ``host_in_data`` go straight to registers at the pins,
``host_in_valid`` and ``host_out_ready`` only select between next values
that registers already hold, and host outputs come straight from registers,
so the block's own share of each path is short.  The hand-off
SDCs state these budgets without any file of ours.

Power
-----

Cells get met1 rails.  Straps run vertically on met4 (3.1 um wide) and
horizontally on met5 (10 um wide), at a pitch of 180 um for each net, so
``VPWR`` and ``VGND`` alternate every 90 um.  The met5 straps cross the
macros and drop onto their supply rings.  The pitch matches the chip grid,
which joins the block on met5.

The supply pins are the met5 straps' ends on the die boundary, each a 10 by
10 um met5 square:

.. list-table::
   :header-rows: 1

   * - edge
     - straps
     - pins
   * - right, x = 2,790
     - every strap, y 47.7 to 2,657.7
     - 30 (15 ``VPWR``, 15 ``VGND``)
   * - left, x = 0
     - the upper arm's straps, y 1,487.7 to 2,657.7
     - 14 (7 ``VPWR``, 7 ``VGND``)

The straps of the lower arm stop just short of the notch's right edge and
have no pin there, because the PHY lies beyond it.  They are fed from the
right edge alone, so the chip grid must reach every right-edge pin.

The block's power is taken from the testbench's workload (both channels in
3G at 74.25 MHz) at the typical corner, 1.80 V and 25 C, in ``func``, with
``clk`` at the grade's period, and the IR analysis draws this same power.
Every cell and SRAM is first taken at its Liberty power with the workload's
activity.  The sign-off limits then add 8 mW to each of the 14 SRAMs on top
of that, so an SRAM is counted at its Liberty power plus 8 mW, not at the
specification's 8 mW.  The split can be read off each grade's sign-off
folder (``build/signoff/jse-fast`` at 8 ns, ``build/signoff/jse`` at
10 ns).  The power check's script computes Liberty power alone, and the
SRAMs' rows in ``power/instances.tsv`` add up to 79.97 mW at 8 ns and
64.01 mW at 10 ns.  The macro group in ``report.json`` is exactly 112.00 mW
more than that in both, and the IR analysis's input (``ir/VPWR.tcl``) gives
every SRAM its Liberty figure plus 8.000 mW and adds up to the total below.

.. list-table::
   :header-rows: 1

   * - group (mW)
     - 125 MHz (8 ns)
     - 100 MHz (10 ns)
     - taken from
   * - logic (combinational cells)
     - 6.37
     - 5.25
     - ``report.json``, ``combinational_power_mw``
   * - clock network
     - 40.66
     - 33.67
     - ``report.json``, ``clock_power_mw``
   * - registers (sequential cells)
     - 53.17
     - 44.28
     - ``report.json``, ``sequential_power_mw``
   * - SRAMs, Liberty power
     - 79.97
     - 64.01
     - ``power/instances.tsv``, the 14 SRAM rows
   * - SRAMs, added by sign-off (14 x 8 mW)
     - 112.00
     - 112.00
     - ``report.json``, ``macro_power_mw`` less the row above
   * - pads and other
     - 0.00
     - 0.00
     - ``report.json``, ``pad_power_mw``
   * - total
     - 292.17
     - 259.21
     - ``report.json``, ``power_mw``

Unrounded, the groups add up to ``power_mw`` at both grades.  Leakage
(0.18 mW, all but 0.8 uW of it in the SRAMs) is inside the groups.

.. list-table::
   :header-rows: 1

   * - SRAM
     - instances
     - Liberty power, each, 8 ns / 10 ns (mW)
     - counted by sign-off, each, 8 ns / 10 ns (mW)
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 6
     - 6.92 / 5.54
     - 14.92 / 13.54
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 8
     - 4.80 / 3.85
     - 12.80 / 11.85

The SRAMs' Liberty power is nearly all clock-pin energy.  Their views give
each clock pin 13.81 pJ (512x32) or 9.59 pJ (256x32) on every edge, whether
the port is selected or not, so two ports draw 6.91 or 4.80 mW at 125 MHz
and 5.52 or 3.84 mW at 100 MHz.  Leakage adds 18 or 10 uW.  This share
follows the clock, not the workload.

.. list-table::
   :header-rows: 1

   * - current on each rail (mA)
     - 125 MHz
     - 100 MHz
   * - sign-off power at 1.80 V, which the IR analysis draws
     - 162.3
     - 144.0
   * - each SRAM at 8 mW, that is the total less the SRAMs' Liberty power
       (212.20 and 195.20 mW)
     - 117.9
     - 108.4

.. list-table::
   :header-rows: 1

   * - static IR drop from the block's own pins
     - 125 MHz (``reports/ir_8ns_*.rpt``)
     - 100 MHz (``reports/ir_10ns_*.rpt``)
   * - ``VPWR``
     - 0.98% (17.6 mV)
     - 0.88% (15.9 mV)
   * - ``VGND``
     - 0.89% (16.0 mV)
     - 0.75% (13.5 mV)

The worst point on ``VPWR`` is a supply pin of channel 0's bank-B transform
SRAM at both grades.  On ``VGND`` it is a cell in the upper half at 8 ns
(x 1,646, y 1,684) and a supply pin of channel 1's bank-B SRAM at 10 ns.
These figures are conservative against the specification's 8 mW per SRAM,
because the analysis draws 44.4 mA (8 ns) or 35.6 mA (10 ns) more on each
rail than that basis would, and in a resistive grid fed at fixed pins less
current at any instance can only lower the drop at every point.  The
specification's limit of 3% per rail is the block's own share.  The chip
grid's drop up to our pins adds to it, so the chip's budget for each rail
must leave room for both levels.  The SRAM power is an estimate in either
form.  The Liberty figures come from typical-only views, and the 8 mW is
the specification's own figure, not one from the views.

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
     - 499
     - left edge, just above the notch
   * - 1
     - ``rx1_clk``
     - 499
     - bottom edge, just right of the notch
   * - 2 to 15
     - ``clk``
     - 1,421 to 1,423 each (1,423 in chains 7 and 15, 1,421 in chain 8)
     - right edge

No chain crosses a clock domain, so the chains need no lockup latches at the
chip either, as long as each is shifted by its own clock.  No chain ends on a
synchronizer's first stage, and every first stage stands directly ahead of
its own second stage in its chain.  ``scan_mode`` is a static strap (1 for
the whole test, 0 in functional operation).  It bypasses the reset
synchronizers, so the tester drives the three resets directly.  ``scan_en``
is 1 during shift.  It opens every clock gate and holds every SRAM's chip
selects inactive.  Shift is timed at 25 MHz on all three clocks, with half
the tester cycle on each side of every port, and a full load takes 1,423
cycles.  No capture mode has been timed.  The chain lengths are those of
``make check-scan``, which traces all 16 chains in the final netlist (20,907
flops) and shifts a pattern through each.

Hand-off files
--------------

``make handoff`` collects everything below in ``build/jse/handoff/``, with
a SHA256SUMS list and ``sources.txt``, which names the sign-off run behind
each IR report.  It draws on two sign-off runs of the final layout: level
``jse``'s (``HANDOFF_SIGNOFF``, by default ``build/signoff/jse``) for the
10 ns and shift SDC checks and the 10 ns IR reports (``IR_DIR``, by default
that run's ``ir`` folder), and level ``jse-fast``'s
(``HANDOFF_FAST_SIGNOFF``, by default ``build/signoff/jse-fast``) for the
8 ns SDC check and the 8 ns IR reports (``FAST_IR_DIR``).  It stops, naming
the missing file, when an IR log is absent, and it stops unless the SDC and
model checks pass.  The SDC check makes sure that each run is of this
layout.  ``signoff run CONFIG --only slack --out DIR`` makes a run that it
accepts, while the IR reports need a whole sign-off run.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``jse.gds``
     - the routed block, cells and SRAMs merged
   * - ``jse.lef``
     - abstract, obstructions cut to the L, slots to the notch pins
   * - ``jse_ss_100C_1v60.lib``, ``jse_tt_025C_1v80.lib``,
       ``jse_ff_n40C_1v95.lib``
     - timing model at each corner, one corner a session, from extracted
       parasitics, for both grades
   * - ``jse.v``, ``jse_<corner>.spef``
     - final netlist and its parasitics at each corner
   * - ``jse_func_8ns.sdc``, ``jse_func_10ns.sdc``, ``jse_shift.sdc``
     - constraints of each grade and mode, resolved so that each loads on
       its own
   * - ``jse_pins.csv``
     - pin order
   * - ``jse_rx_phy.lef``, ``jse_rx_phy.v``
     - receive PHY black box
   * - ``reports/``
     - the layout's final timing at the slow and fast corners with ``clk``
       at 8 ns (``setup.rpt``, ``hold.rpt``, ``checks_<corner>.rpt``,
       ``latency_<corner>.rpt``), slew and load limits, antennas, the
       approved cell list check (``cells.rpt``), static IR drop at each
       grade, and the SDC and model checks
   * - ``cells/approved_cells.py``, ``approved_cells.txt``
     - the script that builds the approved cell list, and the list

What the chip must check
------------------------

The views let the chip place, route and time the block, but three things
can be judged only at the chip:

* Flat timing across the boundary.  The models carry our side of every
  port path at each corner, but the chip's clock tree, the PHY's timing and
  the wires between us decide the receive and host paths.  Time the chip
  flat, with our netlist and SPEF, before sign-off.  The host budgets stay
  at 5.0 ns outside the block at 125 MHz, so the chip's side of each host
  path must fit the same 5.0 ns in a shorter period.
* IR drop with the chip grid.  Our 0.98% at 125 MHz (0.88% at 100 MHz) is
  measured from our own pins, with each SRAM at its Liberty power plus
  8 mW.  The chip's drop to those pins adds to it.
* The SRAMs' views.  They are typical only, so every path through an SRAM,
  and every model arc that passes one, is an estimate at ss and ff, and so is
  the SRAMs' Liberty power (79.97 mW of the block's 292 mW at 125 MHz).

Single-channel derivative
-------------------------

``jse_single`` is the block at ``CHANNELS`` = 1, built from the same RTL as
``jse`` and hardened in an outline of its own.  It runs at 100 MHz only and
is signed off as level ``jse-single``.  Its hand-off is built the same way,
in ``build/single/handoff/`` by ``make CONFIG=single handoff``, with every
file named after the cell ``jse_single`` (``jse_single.gds``,
``jse_single.lef``, ``jse_single_<corner>.lib``,
``jse_single_func_10ns.sdc``, ``jse_single_shift.sdc``,
``jse_single_pins.csv``, ``jse_single_rx_phy.lef`` and so on).  Its models
are written from ``jse_single_func_10ns.sdc``, and its IR reports are
``reports/ir_10ns_VPWR.rpt`` and ``reports/ir_10ns_VGND.rpt``, from level
``jse-single``'s run (``build/signoff/single``).  The sections above hold
for it, with their 10 ns figures, except where this one says otherwise.

.. list-table::
   :header-rows: 1

   * - item
     - jse_single
   * - bounding box
     - (0, 0) to (2,450, 1,560), 3.822 mm2
   * - notch, for the receive PHY
     - (0, 0) to (1,200, 780), 0.936 mm2
   * - block area (the L)
     - 2.886 mm2
   * - macros inside
     - 7 SRAMs, placed as the floorplan's section "Single-channel
       derivative" shows

Pins:

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - layer, width (um)
     - span (um)
   * - notch top, y = 780
     - ``rx0_*``, in the order of ``jse``
     - met2, 0.28
     - x 541.6 to 1,158.0
   * - left, x = 0
     - ``scan_in[0]``, ``scan_out[0]``
     - met3, 0.30
     - y 810.2 and 819.1
   * - right, x = 2,450
     - ``host_out_data[0..31]``, ``host_out_valid``, ``host_out_ready``,
       ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[1..15]``,
       ``scan_out[1..15]``, ``host_in_valid``, ``host_in_ready``,
       ``host_in_data[0..31]``
     - met3, 0.30
     - y 315.2 to 1,244.7
   * - left and right
     - ``VPWR``, ``VGND``
     - met5, 10 by 10
     - 17 on the right edge (9 ``VPWR``, 8 ``VGND``), 8 on the left edge
       above the notch (4 and 4)

At the boundary the derivative differs from ``jse`` in these ways:

* it has no ``rx1_*`` port, and the notch's right edge has no pin, so the PHY
  abuts it but joins us on the top edge alone;
* the receive row stands toward the notch corner (its right end 42 um from
  it), not centred on the edge;
* chain 1 holds ``clk`` registers, so ``scan_in[1]`` and ``scan_out[1]`` are
  on the right edge with the core chains, not on the bottom edge;
* the host group is centred on the whole right edge, and its lower part lies
  beside the lower arm's macros;
* the PHY black box, ``jse_single_rx_phy``, is the 1,200 by 780 um notch with
  68 output pins facing ``rx0_*``.

Clocks are ``clk`` at 10 ns and ``rx0_clk``, with the relation given above.
The insertion delay to the register clock pins, from ``make CONFIG=single
clock-tree`` on the final layout in ``func`` (``build/single/checks/clock_tree.rpt``):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - min (ns)
     - mean (ns)
     - max (ns)
   * - ``clk``
     - ss
     - 10,219
     - 4.983
     - 5.051
     - 5.369
   * - ``clk``
     - tt
     - 10,219
     - 2.732
     - 2.787
     - 2.968
   * - ``clk``
     - ff
     - 10,219
     - 1.805
     - 1.858
     - 1.974
   * - ``rx0_clk``
     - ss
     - 499
     - 3.379
     - 3.422
     - 3.527
   * - ``rx0_clk``
     - tt
     - 499
     - 1.854
     - 1.879
     - 1.948
   * - ``rx0_clk``
     - ff
     - 499
     - 1.232
     - 1.252
     - 1.299

The 14 SRAM clock pins arrive 87 ps (ss), 57 ps (tt) and 36 ps (ff) after
the registers' mean.

The port budgets are those of ``jse`` at 10 ns, except that ``scan_in[1]``
and ``scan_out[1]`` belong to the core chains and get half the ``clk``
period (5.0 ns).  Both hand-off SDCs time within 2.9 ps of sign-off's worst
slack at ss and ff, and every endpoint within 5.3 ps
(``reports/handoff_sdc.rpt``).  The models are at most 1.9 ps optimistic
(setup of ``rx0_video0[16]`` at ss) and 9.2 ps pessimistic (clock-to-output
of ``host_out_data[23]`` at ss), within the limits of "Timing views"
(``reports/liberty.rpt``).

Power in the workload (channel 0 in 3G at 74.25 MHz, typical corner,
``func``) is 135.91 mW as sign-off counts it: clock network 18.31, registers
26.56, logic 3.04 and SRAMs 88.01 mW (32.01 mW of Liberty power and 7 x
8 mW), each SRAM at its Liberty power plus 8 mW.  That is 75.5 mA on each
rail at 1.8 V.  With the SRAMs at the specification's 8 mW each it would be
103.90 mW, 57.7 mA a rail.  The static drop from the block's own pins is
0.65% (11.7 mV) on ``VPWR`` and 0.70% (12.6 mV) on ``VGND``.  The lower
arm's straps are fed from the right edge alone, as in ``jse``.

Scan has 16 chains, each on one clock: chain 0 holds the 499 ``rx0_clk``
registers, and chains 1 to 15 hold 679 to 683 ``clk`` registers each
(10,718 flops in all), so a full load takes 683 shift cycles.  As in
``jse``, every synchronizer's first stage stands directly ahead of its own
second stage.  ``scan_mode`` bypasses the two reset synchronizers, so the
tester drives ``rst_n`` and ``rx0_rst_n`` directly.

Changes from releases 1.1 and 1.2
---------------------------------

Release 2.0 of ``jse`` drops in where release 1.1 stands, and release 2.0 of
``jse_single`` where release 1.2 stands.  Both carry release 1.1's function.
The band filter change in the 2.0 sources is release 1.1's own patch folded
in, and it changed no timing and no function (run r18).  What the chip sees
change is listed below.  Release 1.1's and 1.2's figures are those of their
released layouts, which run r17 rebuilt with the same DEF checksums.

Pins and abstract
~~~~~~~~~~~~~~~~~

Nothing changes at the boundary.  ``make check-abstract`` compares
``jse.lef`` with a summary of release 1.1's LEF in ``tests/cases/abstract/``
(size, class, every pin's direction, use and port shapes, and the
obstructions) and passes: 2,790 by 2,672 um, 242 pins with 284 ports, and
221 obstruction shapes on 8 layers.  ``make CONFIG=single check-abstract``
does the same for ``jse_single.lef`` against release 1.2's and passes: 2,450
by 1,560 um, 174 pins with 197 ports, and 85 obstruction shapes.  Only the
antenna figures in the LEF follow the new routing, and they are not
compared.  The pin order file and the PHY black box are written from the
same pin shapes of the final DEF, so they stand where the released ones
stand, and so do the supply pins.

Timing arcs
~~~~~~~~~~~

The timing models are new.  Release 1.1's were written from its 10 ns
functional SDC.  Release 2.0's are written from the 8 ns one (the 10 ns one
for ``jse_single``), and one model of each corner serves both grades (see
"Timing views").

The host interface's input paths are shorter.  As in release 1.1, every host
output comes from a flop, and ``host_in_data`` goes straight into a
register.  What changed:

* the response stream ends in a register slice beside the pins, and
  ``host_out_valid`` and ``host_out_data`` come from its output registers;
* ``host_out_ready`` only selects between next values of those output
  registers that registers already hold, and is registered once for the
  queue behind them (in release 1.1 it reached the queue's read pointer
  through the read multiplexer);
* ``host_in_valid`` passes one AND gate with ``host_in_ready`` into a
  register, and the same AND only selects between two next values of
  ``host_in_ready`` (in release 1.1 it also reached the payload count).

The Charmeuse-JSE interface document gives the streams' behaviour, and run
r19 the timing that led to the slice.  The clock trees are new too, and
shallower, because the tree is now built to a clock-path slew limit
(Charmeuse-JSE clocks and resets, section "Budget at 8 ns").  Mean insertion
delay to the register clock pins, from ``make clock-tree`` and ``make
CONFIG=single clock-tree``:

.. list-table::
   :header-rows: 1

   * - block
     - clock
     - corner
     - release 1.1 or 1.2 (ns)
     - release 2.0 (ns)
   * - ``jse``
     - ``clk``
     - ss, tt, ff
     - 7.501, 4.107, 2.742
     - 6.070, 3.338, 2.225
   * - ``jse``
     - ``rx0_clk``, ``rx1_clk``
     - ss
     - 3.773, 3.921
     - 2.785, 2.269
   * - ``jse``
     - SRAM clock pins against the registers' mean
     - ss, tt, ff
     - +0.051, +0.030, +0.019
     - +0.058, +0.043, +0.030
   * - ``jse_single``
     - ``clk``
     - ss, tt, ff
     - 5.705, 3.140, 2.104
     - 5.051, 2.787, 1.858
   * - ``jse_single``
     - ``rx0_clk``
     - ss
     - 3.759
     - 3.422
   * - ``jse_single``
     - SRAM clock pins against the registers' mean
     - ss, tt, ff
     - +0.129, +0.074, +0.047
     - +0.087, +0.057, +0.036

Port budgets
~~~~~~~~~~~~

At 100 MHz the budgets are release 1.1's.  At 125 MHz the receive and host
budgets keep their nanoseconds, so the host ports leave 3.0 ns inside the
block in place of 5.0 ns, and only the core scan ports (4.0 ns) and the
reset bound (8 ns) move with the period.  "Port timing" gives both columns.
``jse_single``'s budgets are release 1.2's.

Power and IR drop
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 or 1.2
     - release 2.0 at 100 MHz
     - release 2.0 at 125 MHz
   * - ``jse`` power (mW)
     - 266.83
     - 259.21
     - 292.17
   * - ``jse`` clock network (mW)
     - 41.61
     - 33.67
     - 40.66
   * - ``jse`` IR drop, ``VPWR`` / ``VGND``
     - 0.89% / 0.76%
     - 0.88% / 0.75%
     - 0.98% / 0.89%
   * - ``jse_single`` power (mW)
     - 138.51
     - 135.91
     -
   * - ``jse_single`` clock network (mW)
     - 21.12
     - 18.31
     -
   * - ``jse_single`` IR drop, ``VPWR`` / ``VGND``
     - 0.66% / 0.70%
     - 0.65% / 0.70%
     -

At 100 MHz the shallower tree saves about 8 mW in ``jse`` and 3 mW in
``jse_single``, and the other groups are within 0.3 mW of the releases'
(Charmeuse-JSE releases, section "Power of both releases").  At 125 MHz
every group that follows the clock grows by a fifth to a quarter (the
SRAMs' Liberty power by exactly a quarter), while the 8 mW that sign-off adds
to each SRAM stays.

Latencies
~~~~~~~~~

The interface document leaves these free, but a chip design may depend on
them.  No cycle count moved, so at 125 MHz each takes a fifth less time than
at 100 MHz.  The receive
path's RTL is unchanged since release 1.1 (``git log 17477a9..HEAD -- rtl``
shows only the band filter patch, the host unit and the response queue).

.. list-table::
   :header-rows: 1

   * - latency
     - release 1.1 or 1.2
     - release 2.0
     - shown by
   * - a response word on ``host_out`` after it enters the empty response
       queue
     - 2 cycles
     - 2 cycles
     - the response queue's testbench (``tests/unit``), which passes on both
       releases' queue
   * - response words with ``host_out_ready`` held high
     - one a cycle
     - one a cycle
     - the same testbench (999 words in 999 cycles)
   * - ``host_in_ready`` first high after ``rst_n`` rises
     - 1,030 cycles
     - 1,030 cycles
     - the four-state reset check in ``make own-checks``, runs r17 and r19
   * - wander path latency L at one beat per core cycle
     - 31 cycles
     - 31 cycles at 10 and 8 ns
     - ``make wander-latency`` (``build/latency.rpt``), runs r18 and r19
   * - segment time (``segment_cycles``)
     - 1,621 cycles
     - 1,621 cycles at 10 and 8 ns
     - the testbench's workload, runs r17 and r19
   * - receive beats accepted per core cycle, both channels at the core
       period
     - 1.000
     - 1.000 at 10 and 8 ns
     - the testbench's ``fullrate`` run, runs r17 and r19
   * - minimum reset low time
     - 54 ns
     - 54 ns
     - four cycles of the receive clock, the slowest

One value after reset did change.  The response data registers have no
reset in release 2.0, so ``host_out_data`` is undefined after ``rst_n``
until the first response word, where releases 1.1 and 1.2 held it at 0.
``host_out_valid`` is 0 throughout, so the streams' behaviour is the same,
but a chip simulation in four states sees X on ``host_out_data`` there.

Constraints, reports and targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1 or 1.2
     - release 2.0
   * - ``jse`` functional SDC
     - ``jse_func.sdc`` (100 MHz)
     - ``jse_func_8ns.sdc`` for 125 MHz, ``jse_func_10ns.sdc`` for 100 MHz
   * - ``jse`` shift SDC
     - ``jse_shift.sdc``
     - ``jse_shift.sdc``, at either grade
   * - ``jse_single`` SDCs
     - ``jse_single_func.sdc``, ``jse_single_shift.sdc``
     - ``jse_single_func_10ns.sdc``, ``jse_single_shift.sdc``
   * - IR reports
     - ``reports/ir_VPWR.rpt``, ``reports/ir_VGND.rpt``
     - ``jse``: ``reports/ir_8ns_VPWR.rpt``, ``reports/ir_8ns_VGND.rpt``
       (level ``jse-fast``'s run) and ``reports/ir_10ns_VPWR.rpt``,
       ``reports/ir_10ns_VGND.rpt`` (level ``jse``'s run);
       ``jse_single``: the 10 ns pair
   * - hand-off target
     - ``make eco1-handoff`` (release 1.1) and ``make CONFIG=single
       handoff`` (release 1.2), at commit 17477a9
     - ``make handoff`` (``build/jse/handoff/``) and ``make CONFIG=single
       handoff`` (``build/single/handoff/``)

Scan chains
~~~~~~~~~~~

The chains keep their clocks, ports and rules, but they are stitched afresh,
so their lengths moved by a few flops.  In releases 1.0 to 1.2 a bus
synchronizer's first stage was often followed by some other flop in its
chain.  In release 2.0 every synchronizer's first stage stands directly
ahead of its own second stage (design review, D1).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 or 1.2
     - release 2.0
   * - ``jse`` chains 0 and 1
     - 499 each
     - 499 each
   * - ``jse`` chains 2 to 15
     - 1,419 or 1,420
     - 1,421 to 1,423
   * - ``jse`` full load (shift cycles)
     - 1,420
     - 1,423
   * - ``jse`` bus-bit first stages not followed by their second stage
     - 77 of 80
     - 0 of 80
   * - ``jse_single`` chains 1 to 15
     - 677 to 680
     - 679 to 683
   * - ``jse_single`` full load (shift cycles)
     - 680
     - 683
   * - ``jse_single`` bus-bit first stages not followed by their second
       stage
     - 32 of 40
     - 0 of 40

The 2.0 figures come from ``make check-scan`` and ``make CONFIG=single
check-scan`` (the chain report, ``build/checks/scan`` and
``build/single/checks/scan``) and from the stitch reports.

Known limits
------------

* The 125 MHz grade has little margin: +0.141 ns of setup slack at ss, and
  the worst clock tree pin at ss is at 249.8 ps against the 250 ps limit
  (run r19).  The 100 MHz grade has +1.359 ns on the same layout.
* A band write while beats flow can fall on either side of a decimated
  sample, and BAND's coefficient reaches the band filter a cycle before its
  band event (W5 and W8 in the design review, interface, "Registers").
* The host unit is proven equal to release 1.1's with the new response
  queue on both sides (``make check-host-equivalence``).  The queue's
  register slice itself rests on its unit testbench and the locked bench.
* The timing models, like sign-off, time the inputs of a gate that carry
  one signal one by one.  A timer that times them as switching together
  makes the hold checks of ``host_in_valid`` up to 91 ps larger at ss than
  the models give (hold is still met inside the block, +0.079 ns at ff).
* Every figure that rests on the SRAM views (timing through an SRAM, the
  SRAMs' Liberty power, and so the total power, the supply current and the
  IR drop) is an estimate.
* The PHY black box has no supply pins and a full obstruction.  It only holds
  the pin positions until the PHY's abstract arrives.
