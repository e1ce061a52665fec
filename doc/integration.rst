Charmeuse-JSE integration notes
===============================

Charmeuse-JSE (top module ``jse``) is a hard block for the chip's floorplan.
It is an L: a box of 2,790 by 2,672 um with a notch of 1,200 by 1,440 um cut
from its lower-left corner.  The notch is left for the SDI receive PHY, whose
CDR and equalizer deliver both receive channels to us.  The PHY drops into the
notch and abuts our two inner edges, where our receive pins face it.
The host streams, the core clock and reset, and the chip grid's supply pins
are on the outer edges.  These notes give what the chip needs to place,
connect, clock, power and test the block.  The ports and their behaviour are
in the Charmeuse-JSE interface document.

Outline
-------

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
   * - routing layers used by the block
     - met1 to met4 for signals, met4 and met5 for supplies
   * - macros inside
     - 14 SRAMs, placed as the Charmeuse-JSE floorplan shows

The notch edges are the inner edges of the L: the notch top (y = 1,440, x 0
to 1,200) and the notch right (x = 1,200, y 0 to 1,440).  The abstract in the
hand-off LEF has its obstructions cut back to the L, so the notch is free for
the PHY.

Pins
----

Every signal pin is on one of three edges, about 9.2 um apart, each centred
on a routing track.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - layer and size (um)
     - span (um)
   * - receive 0 (``rx0_*``), scan chain 0
     - notch top
     - met2, 0.28 wide, 2.0 deep
     - x 282.7 to 917.5
   * - receive 1 (``rx1_*``), scan chain 1
     - notch right
     - met3, 0.30 wide, 2.0 deep
     - y 402.9 to 1,037.3
   * - host streams, ``clk``, ``rst_n``, scan control, chains 2 to 15
     - right
     - met3, 0.30 wide, 2.0 deep
     - y 1,600.4 to 2,511.6
   * - supplies ``VPWR``, ``VGND``
     - right and left
     - met5, 10 by 10
     - see "Power grid"

The pins on the two notch edges stand 0.5 um inside the edge, because the
layout tools treat the notch as an obstruction and a pin drawn on its border
is not reachable.  Pins on the outer edges touch the boundary.

The pin order file, ``jse_pins.csv``, lists every pin shape by edge, in order
of increasing x on horizontal edges and increasing y on vertical ones, with
its direction, layer and centre.  A comment line naming its source comes
first:

::

    edge,position,pin,direction,use,layer,x,y
    notch top,1,rx0_video0[0],INPUT,SIGNAL,met2,282.670,1441.500
    notch top,2,rx0_video0[1],INPUT,SIGNAL,met2,291.870,1441.500

Edges are listed counterclockwise from the bottom: bottom, right, top, left,
notch top, notch right.  A supply net has one row for each of its pins.  Each
receive group runs ``video0[0..19]``, ``phase0[0..11]``, ``valid``, ``hd``,
``rst_n``, ``clk``, ``scan_in[C]``, ``scan_out[C]``, ``phase1[0..11]``,
``video1[0..19]``.  The file is written from the final DEF by
``scripts/pin_order.py``, which fails if any pin is unplaced or lies on no
edge of the outline.

Receive PHY black box
---------------------

Until the PHY's own views exist, ``jse_rx_phy.lef`` and ``jse_rx_phy.v``
stand in for it.  The LEF macro ``jse_rx_phy`` (class BLOCK) is exactly the
notch, 1,200 by 1,440 um.  It goes at the block's origin with the block's own
orientation, so with ``jse`` at (X, Y) in R0, ``jse_rx_phy`` is also at (X,
Y) in R0.

The black box has one output pin facing each of our receive inputs, 136 in
all: ``rxC_clk``, ``rxC_rst_n``, ``rxC_valid``, ``rxC_hd``,
``rxC_video0[19:0]``, ``rxC_video1[19:0]``, ``rxC_phase0[11:0]`` and
``rxC_phase1[11:0]`` for C = 0 and 1, under the same names as ours.  A PHY pin
has the width, layer and track of ours and reaches 2 um into the PHY from
the notch edge.  One straight wire on that layer and track joins the two
across the 0.5 um gap.  For example:

.. list-table::
   :header-rows: 1

   * - shape
     - layer
     - x (um)
     - y (um)
   * - ``jse_rx_phy`` pin ``rx0_video0[0]``
     - met2
     - 282.53 to 282.81
     - 1,438.0 to 1,440.0
   * - ``jse`` pin ``rx0_video0[0]``
     - met2
     - 282.53 to 282.81
     - 1,440.5 to 1,442.5
   * - chip wire
     - met2
     - 282.53 to 282.81
     - 1,439.0 to 1,441.5

The rest of the PHY is obstructed on li1 and met1 to met5.  On met2 and met3
the obstruction keeps 0.5 um clear of each PHY pin, which is more than the
spacing rule of either layer.  The Verilog black box declares ``module
jse_rx_phy`` with these ports as outputs, in pin order, and no body.  Both
views are written by ``scripts/phy_blackbox.py`` from the same final DEF as
the pin order, so they follow any change in our pin placement.

The PHY's supplies are not modelled.  Its real abstract replaces the black box
and must keep the same pin positions.

Scan chains 0 and 1 end between the receive pins (``scan_in[0]`` at x
613.87 and ``scan_out[0]`` at x 623.07 on the notch top, ``scan_in[1]`` at y
734.06 and ``scan_out[1]`` at y 742.90 on the notch right).  They belong to
the chip's test controller, not to the PHY, so the black box has no pin for
them and obstructs the spots facing them.  With the PHY abutting, the test
controller can reach these four pins only through the PHY.  The PHY must
therefore carry four feed-throughs, or the chip must leave a routing channel
between the PHY and our notch edges.  This is still open (see below).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - source
     - functional
     - scan shift
     - relation
   * - ``clk``
     - chip clock
     - 10 ns (100 MHz)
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

Every clock has its own tree inside the block.  The ``clk`` tree spans the
whole L and is deep, so its insertion delay is large.  On the final layout
built for this hand-off (the flow of commit 7936514, extracted parasitics),
the delay from each clock pin to the registers was:

.. list-table::
   :header-rows: 1

   * - clock
     - slow corner (ns)
     - fast corner (ns)
   * - ``clk``
     - 7.83 to 8.97
     - 2.85 to 3.28
   * - ``rx0_clk``
     - 4.20 to 4.78
     - 1.51 to 1.75
   * - ``rx1_clk``
     - 3.28 to 3.69
     - 1.20 to 1.36

The timing models are written with propagated clocks, so their arcs include
these delays.  The same build met setup with +0.340 ns and hold with
+0.098 ns of slack on its own extracted parasitics.

.. list-table::
   :header-rows: 1

   * - reset
     - asserted
     - released
     - minimum low time
   * - ``rst_n``
     - asynchronously, in every clock domain
     - through a reset synchronizer in each domain, then about 1,100 ``clk``
       cycles of array clearing before ``host_in_ready`` rises
     - 54 ns
   * - ``rx0_rst_n``, ``rx1_rst_n``
     - asynchronously in its receive domain
     - through a reset synchronizer and a handshake with the core side
     - 54 ns

The minimum low time is four cycles of the slowest clock that the reset must
clear (4 x 13.468 ns).  A receive clock must run while its reset is low and
for 8 cycles after it rises.  The resets need no timing relation to any
clock, because each is released through its own synchronizers.  Inside the
block, the path from each reset pin to those synchronizers is held to 10 ns.

Port timing
-----------

Port delays are counted from the mean arrival of the port's clock at our
registers, not from the clock pin.  An input budget of 4.7 ns therefore means
that the data must be stable at our pin 4.7 ns after the clock edge reaches
the average register of that domain.  The timing models express this against
the clock pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block, max
     - outside the block, min
   * - ``rxC_valid``, ``rxC_hd``, ``rxC_video0``, ``rxC_video1``,
       ``rxC_phase0``, ``rxC_phase1``
     - ``rxC_clk``
     - 4.7 ns (input delay)
     - 0 ns
   * - ``host_in_valid``, ``host_in_data``, ``host_out_ready``
     - ``clk``
     - 5.0 ns (input delay)
     - 0 ns
   * - ``host_in_ready``, ``host_out_valid``, ``host_out_data``
     - ``clk``
     - 5.0 ns (output delay)
     - 0 ns
   * - ``scan_in[C]``, ``scan_out[C]``
     - the chain's clock
     - half the period
     - 0 ns
   * - ``scan_en``, ``scan_mode``
     - ``clk``
     - half the period
     - 0 ns
   * - ``rst_n``, ``rxC_rst_n``
     - none
     - 10 ns to the synchronizers, no hold check
     -

The budgets assume a ``sky130_fd_sc_hd__buf_2`` driving each input and 20 fF
on every port, with at most 1.0 ns of transition.  Receive inputs and host
inputs go straight to registers at the pins, and host outputs come straight
from registers, so the block's own share of each path is short.

Power grid
----------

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
     - the upper part's straps, y 1,487.7 to 2,657.7
     - 14 (7 ``VPWR``, 7 ``VGND``)

The straps of the lower arm stop just short of the notch right edge (at x
1,216 or 1,306) and have no pin there, because the PHY lies beyond it.  They
are fed from the right edge alone.

The static IR drop was measured with the block fed only at these pins, with
each SRAM at 8 mW: 0.89% on ``VPWR`` and 0.77% on ``VGND`` at 265 mW in all
(run r02's sign-off, on an earlier layout with the same grid).  The
specification's limit of 3% per rail is held this way, from our pins.  The
chip grid's own drop up to those pins adds to ours, so the chip's budget for
each rail must leave room for both levels.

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
     - notch top, beside receive 0
   * - 1
     - ``rx1_clk``
     - 499
     - notch right, beside receive 1
   * - 2 to 15
     - ``clk``
     - 1,419 or 1,420 each
     - right edge

The chain lengths are those of the hand-off build, the same as in run r02.
No chain crosses a clock domain, so the chains need no lockup latches at the
chip either, as long as each is shifted by its own clock.  ``scan_mode`` is
a static strap (1 for the whole test, 0 in functional operation).  It
bypasses the reset synchronizers, so the tester drives the three resets
directly.  ``scan_en`` is 1 during shift.  It opens every clock gate and
holds every SRAM's chip selects inactive.  Shift runs at 25 MHz on all three
clocks, and no capture mode has been timed.

Hand-off files
--------------

``make handoff`` builds the final layout and the views if needed, and
collects everything below in ``build/jse/handoff/``, with a SHA256SUMS list
and a ``sources.txt`` that says where the IR reports came from.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``jse.gds``
     - the routed block, cells and SRAMs merged
     - ``make final``
   * - ``jse.lef``
     - abstract, obstructions cut to the L
     - ``make views``
   * - ``jse_ss_100C_1v60.lib``, ``jse_tt_025C_1v80.lib``,
       ``jse_ff_n40C_1v95.lib``
     - timing model at each corner, from extracted parasitics
     - ``make views``
   * - ``jse.v``, ``jse.sdc``, ``jse_<corner>.spef``
     - final netlist, constraints as used on the tree, parasitics
     - ``make views``
   * - ``jse_pins.csv``
     - pin order
     - ``make views``
   * - ``jse_rx_phy.lef``, ``jse_rx_phy.v``
     - receive PHY black box
     - ``make views``
   * - ``reports/setup.rpt``, ``hold.rpt``, ``checks_<corner>.rpt``,
       ``latency_<corner>.rpt``, ``limits.rpt``, ``antenna.rpt``
     - timing on extracted parasitics at the slow and fast corners, clock
       latency, slew and load limits, antennas
     - ``make final``
   * - ``reports/cells.rpt``
     - approved cell list check on the final DEF
     - ``make handoff``
   * - ``reports/ir_VPWR.rpt``, ``ir_VGND.rpt``
     - static IR drop, when a sign-off run has left one
     - ``make signoff``
   * - ``cells/approved_cells.py``, ``approved_cells.txt``
     - the script that builds the approved cell list, and the list
     - ``make kit``

The IR reports are taken from ``build/signoff/jse/ir`` (``IR_DIR=`` names
another run's folder).  That run need not be of the same layout, so check
``sources.txt`` before quoting them.  ``make test-pin-order`` runs the pin
order on the small cases in ``tests/cases/pins`` and expects it to fail on a
pin off every edge, a pin inset from an outer edge, a truncated DEF and a
missing one, and the black-box script to fail on a missing DEF.

Open items
----------

The block is not signed off.  The README gives the state, and the sign-off
items still open are listed with their figures in signoff/pending.  For
integration, these are also open:

* Scan chains 0 and 1 have no route to the test controller while the PHY
  abuts the notch (see "Receive PHY black box").
* The PHY black box has no supply pins and a guessed full obstruction.  It
  only holds the pin positions until the PHY's abstract arrives.
* The SRAMs have only typical timing views.  Every figure on a path through
  a macro, and so the models' arcs that pass one, is an estimate.
* The lower arm's straps are fed from one end.  The measured drop is well
  inside the limit, but the chip grid must reach every right-edge pin.
