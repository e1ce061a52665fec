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

The hand-off views are release 1.1's: release 1.0's routed layout with one
functional ECO in the band filters (the load after a restart, see the
specification's section "Band filter and settling").  The ECO moved no
released cell, and its abstract, pin order and PHY black box are the same as
release 1.0's, line for line (``make eco1-views-compare``).  Unless a figure
names another run, it comes from release 1.0's layout signed off in run r07
and again in r11.  Release 1.1's figures (run r12) differ from those by 3 ps
of slack or less, as the README's targets table shows.  Figures on paths
through an SRAM are estimates, because the SRAMs have typical timing views
only.

These views, and release 1.2's, are built from commit 17477a9, release 1.2's,
and the make targets that these notes name are that commit's (the
Charmeuse-JSE releases document, section "Building releases 1.0 to 1.2").
Main now carries release 1.1's function as the base of release 2.0, a
125 MHz speed grade in the same outline, and has no hand-off of its own yet.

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

The abutment trial (``make abutment-trial``, run r08) places the hand-off
abstract and the black box in a small top of their own, joins every receive
pin to its PHY pin and every outer-edge signal pin to a top pin, feeds both
supplies from a met5 ring, and routes on met1 to met4.  It ends with no
router DRC violation and every pin and supply pin shape joined.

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

Every clock has its own tree inside the block.  Each clock pin drives one
``sky130_fd_sc_hd__clkbuf_8`` at the root of its tree, so the load at the
pin is that buffer's input and a short wire, about 5 fF (4 fF of pin and 1
to 4 fF of wire at the typical corner).  The ``clk`` tree spans the whole L
and is deep, so its insertion delay is large.  For balancing at the chip,
the insertion delay from each clock pin to the register clock pins is:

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
     - 19,869
     - 7.425
     - 7.501
     - 7.631
     - 0.206
   * - ``clk``
     - tt
     - 19,869
     - 4.043
     - 4.107
     - 4.186
     - 0.143
   * - ``clk``
     - ff
     - 19,869
     - 2.683
     - 2.742
     - 2.797
     - 0.114
   * - ``rx0_clk``
     - ss
     - 499
     - 3.741
     - 3.773
     - 3.815
     - 0.075
   * - ``rx0_clk``
     - tt
     - 499
     - 2.039
     - 2.058
     - 2.086
     - 0.047
   * - ``rx0_clk``
     - ff
     - 499
     - 1.353
     - 1.370
     - 1.392
     - 0.039
   * - ``rx1_clk``
     - ss
     - 499
     - 3.890
     - 3.921
     - 3.974
     - 0.085
   * - ``rx1_clk``
     - tt
     - 499
     - 2.142
     - 2.154
     - 2.183
     - 0.041
   * - ``rx1_clk``
     - ff
     - 499
     - 1.433
     - 1.442
     - 1.465
     - 0.032

The 28 SRAM clock pins hang on the ``clk`` register tree, and their mean
arrival is 51 ps (ss), 30 ps (tt) and 19 ps (ff) after the registers' mean.
The table comes from ``make clock-tree`` on the final
layout with extracted parasitics, in ``func``.

Timing views
------------

The hand-off holds one SDC for each mode, ``jse_func.sdc`` and
``jse_shift.sdc``.  Each is the project's constraints as sign-off reads them,
written out by the timer, so they need no other file.  Port budgets count
from a named register clock pin (``-reference_pin``), chosen near the mean
clock arrival at every corner.  Values are in ns and pF.  Loaded in a fresh
timer session with ``jse.v``, one corner's SPEF and the cell and SRAM
Liberty, they time within 5 ps of sign-off's worst slack at the slow and
fast corners, and every endpoint within 10 ps (``reports/handoff_sdc.rpt``).
Sign-off takes each corner's reference register afresh, while the one SDC
must serve all three, so a port endpoint can move by a few ps (5.3 ps at
most in run r08).  Sign-off
also times recovery, removal and clock-gating checks
(``sta_recovery_removal_checks_enabled`` and ``sta_gated_clock_checks_enabled``
set to 1), so set these to see the same worst slack.  The SPEF files are
extracted from the final layout with the rules and extractor that sign-off
uses.

The timing models ``jse_<corner>.lib`` are written with propagated clocks on
those parasitics, one corner at a time, from ``jse_func.sdc`` without its
driving cells, so their arcs include the insertion delays above.  Their
setup and hold checks already contain the block's 5% derates, but their
clock-to-output arcs are nominal, so the chip's timing must derate the
``jse`` cell by 5% early and late, like any other cell.  Checked that way
against the block's own port timing, each model agrees within 10 ps.  The
only larger differences are hold checks on ``host_out_ready`` and
``host_in_valid``, where the model is up to 33 ps pessimistic
(``reports/liberty.rpt``).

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
     - through a reset synchronizer in each domain, then about 1,100 ``clk``
       cycles of array clearing before ``host_in_ready`` rises
     - 54 ns
   * - ``rx0_rst_n``, ``rx1_rst_n``
     - asynchronously in its receive domain
     - through a reset synchronizer, and in ``clk`` through a synchronizer
       and a handshake before the FIFO's write side is released
     - 54 ns

The minimum low time is four cycles of the slowest clock that the reset must
clear (4 x 13.468 ns).  Every clock that a reset clears must run while it is
low: ``clk`` for ``rst_n`` and a receive reset alike, and the receive clock
for its own reset and for ``rst_n``.  A receive clock must also run for 8
cycles after its reset rises.  The resets need no order among themselves
and no timing relation to any clock, because each is released through its
own synchronizers.  A receive reset alone restarts its channel and leaves
the arrays, counts and configuration as they are.  Inside the block, the
path from each reset pin to its synchronizers is held to 10 ns.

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
     - mode
     - clock
     - outside the block, max
     - outside the block, min
   * - ``rxC_valid``, ``rxC_hd``, ``rxC_video0``, ``rxC_video1``,
       ``rxC_phase0``, ``rxC_phase1``
     - func
     - ``rxC_clk``
     - 4.7 ns (input delay)
     - 0 ns
   * - ``host_in_valid``, ``host_in_data``, ``host_out_ready``
     - func
     - ``clk``
     - 5.0 ns (input delay)
     - 0 ns
   * - ``host_in_ready``, ``host_out_valid``, ``host_out_data``
     - func
     - ``clk``
     - 5.0 ns (output delay)
     - 0 ns
   * - ``scan_in[C]``, ``scan_out[C]``
     - func
     - the chain's clock
     - half the period
     - 0 ns
   * - ``scan_en``, ``scan_mode``
     - func
     - ``clk``
     - half the period
     - 0 ns
   * - every signal port
     - shift
     - its clock at 40 ns
     - 20 ns (half the tester cycle)
     - 0 ns
   * - ``rst_n``, ``rxC_rst_n``
     - both
     - none
     - 10 ns to the synchronizers, no hold check
     -

The budgets assume a ``sky130_fd_sc_hd__buf_2`` driving each input and 20 fF
on every port, with at most 1.0 ns of transition.  Receive inputs and host
inputs go straight to registers at the pins, and host outputs come straight
from registers, so the block's own share of each path is short.  The
hand-off SDC of each mode (``jse_func.sdc``, ``jse_shift.sdc``) states these
budgets without any file of ours.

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
3G at 74.25 MHz) at the typical corner, 1.80 V and 25 C, in ``func``, and
the IR analysis draws this same power.  Every cell and SRAM is first
taken at its Liberty power with the workload's activity.  The sign-off
limits then add 8 mW to each of the 14 SRAMs on top of that, so an SRAM is
counted at its Liberty power plus 8 mW (11.85 or 13.54 mW), not at the
specification's 8 mW.  The split can be read off each sign-off folder
(``build/signoff/jse`` for release 1.0, ``build/signoff/jse-eco1`` for
release 1.1).  The power check's script computes Liberty power alone, and
the SRAMs' rows in ``power/instances.tsv`` add up to 64.01 mW.  The macro
group in ``report.json`` is exactly 112.00 mW more than that, and the IR
analysis's input (``ir/VPWR.tcl``) gives every SRAM its Liberty figure plus
8.000 mW.

.. list-table::
   :header-rows: 1

   * - group (mW)
     - release 1.0
     - release 1.1
     - taken from
   * - logic (combinational cells)
     - 5.15
     - 5.18
     - ``report.json``, ``combinational_power_mw``
   * - clock network
     - 41.60
     - 41.61
     - ``report.json``, ``clock_power_mw``
   * - registers (sequential cells)
     - 43.99
     - 44.02
     - ``report.json``, ``sequential_power_mw``
   * - SRAMs, Liberty power
     - 64.01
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
     - 266.75
     - 266.83
     - ``report.json``, ``power_mw``

Release 1.0's figures come from the release 1.0 sign-off run (r11) and
release 1.1's from the release 1.1 sign-off run (r10), whose workload runs
on release 1.1's cases.  Unrounded, the groups add up to ``power_mw`` in
both runs.  The release 1.1 column adds up to 266.82 mW only because each
entry is rounded on its own.  Leakage (0.18 mW, all but 0.8 uW of it in the
SRAMs) is inside the groups.

.. list-table::
   :header-rows: 1

   * - SRAM
     - instances
     - Liberty power, each (mW)
     - counted by sign-off, each (mW)
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 6
     - 5.54
     - 13.54
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 8
     - 3.85
     - 11.85

The SRAMs' Liberty power is nearly all clock-pin energy.  Their views give
each clock pin 13.81 pJ (512x32) or 9.59 pJ (256x32) on every edge, whether
the port is selected or not, so two ports clocked at 100 MHz draw 5.52 or
3.84 mW.  Leakage adds 18 or 10 uW.  This share does not follow the
workload, and it is the same in both releases.

.. list-table::
   :header-rows: 1

   * - current on each rail (mA)
     - release 1.0
     - release 1.1
   * - sign-off power at 1.80 V
     - 148.2
     - 148.2
   * - IR analysis, current into the 22 pins of ``VPWR`` / ``VGND``
       (``ir/VPWR.current.csv``, ``ir/VGND.current.csv``)
     - 148.2 / 148.2
     - 148.2 / 148.2
   * - each SRAM at 8 mW, that is the total less the SRAMs' Liberty power
       (202.73 and 202.81 mW)
     - 112.6
     - 112.7

With the block fed only at these pins, the static IR drop is 0.89% (16.0 mV)
on ``VPWR`` and 0.76% (13.7 mV) on ``VGND`` in both releases (``ir/VPWR.log``
and ``ir/VGND.log``).  Both worst points are SRAM supply pins.  These figures
are conservative against the specification's 8 mW per SRAM, because the
analysis draws 35.6 mA more on each rail than that basis would, and in a
resistive grid fed at fixed pins less current at any instance can only
lower the drop at every point.  The specification's limit of 3% per rail is
the block's own share.  The chip grid's drop up to our pins adds to it, so
the chip's budget for each rail must leave room for both levels.  The SRAM
power is an estimate in either form.  The Liberty figures come from
typical-only views, and the 8 mW is the specification's own figure, not one
from the views.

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
     - 1,419 or 1,420 each
     - right edge

No chain crosses a clock domain, so the chains need no lockup latches at the
chip either, as long as each is shifted by its own clock.  ``scan_mode`` is
a static strap (1 for the whole test, 0 in functional operation).  It
bypasses the reset synchronizers, so the tester drives the three resets
directly.  ``scan_en`` is 1 during shift.  It opens every clock gate and
holds every SRAM's chip selects inactive.  Shift is timed at 25 MHz on all
three clocks, with half the tester cycle on each side of every port, and a
full load takes 1,420 cycles.  No capture mode has been timed.

Hand-off files
--------------

``make eco1-handoff`` builds release 1.1's layout and views if needed, and
collects everything below in ``build/eco1/handoff/``, with a SHA256SUMS list.
``make handoff`` does the same for release 1.0 in ``build/jse/handoff/``.
Each stops, naming the missing file, when the IR logs of a whole sign-off
run are absent (``build/signoff/jse-eco1/ir`` and ``build/signoff/jse/ir``,
or another run given by ``ECO_IR_DIR`` or ``IR_DIR``).  Each also stops
unless the SDC and model checks pass, which need a sign-off run of the same
layout (``ECO_HANDOFF_SIGNOFF``, ``HANDOFF_SIGNOFF``).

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
       parasitics
   * - ``jse.v``, ``jse_<corner>.spef``
     - final netlist and its parasitics at each corner
   * - ``jse_func.sdc``, ``jse_shift.sdc``
     - constraints of each mode, resolved so that each loads on its own
   * - ``jse_pins.csv``
     - pin order
   * - ``jse_rx_phy.lef``, ``jse_rx_phy.v``
     - receive PHY black box
   * - ``reports/``
     - timing at the slow and fast corners, clock latency, slew and load
       limits, antennas, the approved cell list check, static IR drop, the
       SDC and model checks
   * - ``cells/approved_cells.py``, ``approved_cells.txt``
     - the script that builds the approved cell list, and the list

What the chip must check
------------------------

The views let the chip place, route and time the block, but three things
can be judged only at the chip:

* Flat timing across the boundary.  The models carry our side of every
  port path at each corner, but the chip's clock tree, the PHY's timing and
  the wires between us decide the receive and host paths.  Time the chip
  flat, with our netlist and SPEF, before sign-off.
* IR drop with the chip grid.  Our 0.89% is measured from our own pins,
  with each SRAM at its Liberty power plus 8 mW.  The chip's drop to those
  pins adds to it.
* The SRAMs' views.  They are typical only, so every path through an SRAM,
  and every model arc that passes one, is an estimate at ss and ff, and so is
  the SRAMs' Liberty power (64.01 mW of the block's 267 mW).

Single-channel derivative
-------------------------

``jse_single`` is the block at ``CHANNELS`` = 1 with release 1.1's function,
hardened on its own (run r15) and released as release 1.2 (commit 17477a9,
run r17).  Its hand-off is built the same way, in
``build/single/handoff/`` by ``make CONFIG=single handoff``, with every file
named after the cell ``jse_single`` (``jse_single.gds``, ``jse_single.lef``,
``jse_single_<corner>.lib``, ``jse_single_func.sdc``, ``jse_single_pins.csv``,
``jse_single_rx_phy.lef`` and so on).  The sections above hold for it except
where this one says otherwise.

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

Clocks are ``clk`` and ``rx0_clk``, with the periods and relation given
above.  The insertion delay to the register clock pins, from ``make
CONFIG=single clock-tree`` on the final layout in ``func``:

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
     - 10,185
     - 5.603
     - 5.705
     - 5.894
   * - ``clk``
     - tt
     - 10,185
     - 3.085
     - 3.140
     - 3.246
   * - ``clk``
     - ff
     - 10,185
     - 2.064
     - 2.104
     - 2.173
   * - ``rx0_clk``
     - ss
     - 499
     - 3.719
     - 3.759
     - 3.796
   * - ``rx0_clk``
     - tt
     - 499
     - 2.030
     - 2.053
     - 2.083
   * - ``rx0_clk``
     - ff
     - 499
     - 1.347
     - 1.366
     - 1.389

The 14 SRAM clock pins arrive 129 ps (ss), 74 ps (tt) and 47 ps (ff) after
the registers' mean.

Power in the workload (channel 0 in 3G at 74.25 MHz, typical corner,
``func``) is 138.5 mW as sign-off counts it: clock network 21.12, registers
26.32, logic 3.06 and SRAMs 88.01 mW, each SRAM at its Liberty power plus
8 mW.  That is 76.9 mA on each rail at 1.8 V.  With the SRAMs at the
specification's 8 mW each it would be 106.5 mW, 59.2 mA a rail.  The static
drop from the block's own pins is 0.66% on ``VPWR`` and 0.70% on ``VGND``.
The lower arm's straps are fed from the right edge alone, as in ``jse``.

Scan has 16 chains, each on one clock: chain 0 holds the 499 ``rx0_clk``
registers, and chains 1 to 15 hold 677 to 680 ``clk`` registers each, so a
full load takes 680 shift cycles.  ``scan_mode`` bypasses the two reset
synchronizers, so the tester drives ``rst_n`` and ``rx0_rst_n`` directly.

Known limits
------------

* In release 1.0 the band filter's first load after a channel restart,
  from v[0], is in effect a zero start (W1 in the design review).  Release
  1.1 loads up to v[6] and counts SETTLE from there, so a host can program a
  short SETTLE after a restart.  A band write while beats flow can fall on
  either side of a decimated sample, and BAND's coefficient reaches the band
  filter a cycle before its event (W5 and W8, interface, "Registers").
* ``CHANNELS`` = 1 is hardened and signed off as the single-channel
  derivative ``jse_single``, release 1.2 (runs r15 and r17); its outline is
  a goal of its locked limits, and the release run passed (run r17).
* Every figure that rests on the SRAM views (timing through an SRAM, the
  SRAMs' Liberty power, and so the total power, the supply current and the
  IR drop) is an estimate.
* The PHY black box has no supply pins and a full obstruction.  It only holds
  the pin positions until the PHY's abstract arrives.
