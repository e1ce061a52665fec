Charmeuse-JSE floorplan
=======================

Charmeuse-JSE is an L-shaped block.  Its bounding box is 2,790 um wide and
2,672 um tall, and a notch of 1,200 by 1,440 um at the lower left is left for
the receive PHY's CDR and equalizer.  Fourteen SRAM macros with their channels
take almost three quarters of the L, so the macros decide the shape, and the
logic fills what is left.  All coordinates below are in um from the lower-left
corner of the bounding box, so the notch is x < 1,200, y < 1,440.

The outline is set at the first floorplan, fixed at RTL freeze and never grows.
It must stay under the specification's 7 mm2.

Macros
------

Both macros are read from the LEF views of the PDK's SRAM library.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - area (mm2)
     - count
     - total (mm2)
   * - sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.10 x 416.54
     - 0.2845
     - 6
     - 1.707
   * - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.78 x 397.50
     - 0.1907
     - 8
     - 1.526
   * - all macros
     -
     -
     - 14
     - 3.233

Every face of both macros carries signal pins.  In R0 they lie as follows (x
along the bottom and top faces, y along the left and right faces, from the
macro's own origin):

.. list-table::
   :header-rows: 1

   * - face
     - 512x32
     - 256x32
   * - bottom
     - ``din0`` (x 116 to 296), ``wmask0``, ``addr0`` (2 bits), ``addr1`` (2
       bits, x 616), and the unused ``dout0``
     - ``clk0`` (x 29), ``din0`` (x 107 to 289), ``wmask0``, ``addr0`` (1
       bit), ``addr1`` (4 bits, x 414), and the unused ``dout0``
   * - left
     - ``clk0`` (y 42), ``csb0``, ``web0``, ``addr0`` (7 bits, y 141 to 185)
     - ``csb0``, ``web0``, ``addr0`` (7 bits, y 129 to 171)
   * - top
     - ``dout1`` (x 144 to 531), ``clk1`` (x 654), ``addr1`` (2 bits)
     - ``dout1`` (x 141 to 335), ``clk1`` (x 450), ``addr1`` (1 bit)
   * - right
     - ``addr1`` (5 bits, y 68 to 97), ``csb1`` (y 396)
     - ``addr1`` (3 bits, y 68 to 83), ``csb1`` (y 382)

Port 0 (the write port in our use) is on the bottom and left, and port 1 (the
read port) on the top and right, with some ``addr1`` bits on the bottom.  The
supplies ``vccd1`` and ``vssd1`` form a ring just inside the outline, met4
along the left and right sides and met3 along the top and bottom.  Signal pins
are on met3 and met4, and the macros block met1 to met4.

Orientation is R0, MX, MY or R180.  Rotation by 90 degrees is not used,
because the pins and the supply ring were drawn for the kit's routing
directions.

Channels
--------

Signals cannot cross a macro below met5, and every face has pins, so every face
faces a channel with placement rows.  A channel at a die edge is 40 um wide.
A channel between two macros is 60 um, because it carries the pins of both
faces.  The read-data capture flops and the write-data launch flops of each
macro are placed in these rows, beside the pins.

The placer likes to fill these channels with datapath logic, and global
routing then overflows in them, because every wire to the pins of a stacked
macro runs along its channel.  Soft placement blockages therefore cover each
channel's two open ends (40 um deep) and its middle.  Only a strip 10 um deep
along each macro face stays open, for the launch and capture registers at the
pins.

We count the area that a macro blocks as the macro plus half of each channel
between macros (30 um) and the whole of a die-edge channel (40 um).  For a
macro with neighbours on every side that is:

* 512x32: (683.10 + 60) x (416.54 + 60) = 0.3541 mm2
* 256x32: (479.78 + 60) x (397.50 + 60) = 0.2469 mm2

Fourteen macros give 6 x 0.3541 + 8 x 0.2469 = 4.100 mm2.  The die-edge
channels of the packing below add 0.084 mm2, so the macros block 4.184 mm2,
as the floorplan check measures it on the placed layout.

Area budget
-----------

The first synthesis gave 0.689 mm2 of cells, well under the architecture's
estimate of 1.17 mm2, and every one of its 20,867 flops becomes a scan flop
after the floorplan.  Utilization is judged on the placed layout, after the
scan swap and the placer's repair.

.. list-table::
   :header-rows: 1

   * - item
     - area (mm2)
     - source
   * - macros with channels
     - 4.184
     - above
   * - standard cells after synthesis
     - 0.689
     - first synthesis, 55,804 cells
   * - growth from the swap to scan flops
     - 0.131
     - 20,867 flops x 6.3 um2
   * - placement repair, and the scan estimate's error
     - 0.031
     - the rest of A
   * - cells at placement, A
     - 0.852
     - measured at placement
   * - free core needed at 55%
     - 1.549
     - A / 0.55
   * - L area needed
     - 5.733
     - 4.184 + 1.549

The scan swap adds about 6.3 um2 a flop in the library (sky130_fd_sc_hd__dfxtp_1
20.02 um2 to sdfxtp_1 26.28 um2, and dfrtp_1 25.02 um2 to sdfrtp_1 31.28 um2).
Taps, timing repair and the clock tree add another 7 to 10 points after
placement, so a 55% start ends at 62 to 65%.

Utilization here is the cell area, taps left out, over the L less the macros
and their channels.  Placement reports usually divide by the core less the
macros alone, which counts the channels as free and reads lower (on this
outline 0.852 / (5.727 - 3.233) = 34% against 55%).  The project's own utilization
check uses this definition.

Outline
-------

The L is a box of W by H less a notch of w by h, so its area is W H - w h.
The packing below sets W, w and h, and the area budget then sets H.

.. list-table::
   :header-rows: 1

   * - size
     - um
     - arithmetic
   * - W, from the top row
     - 2,790
     - 40 + 3 x 683.10 + 479.78 + 3 x 60 + 40 = 2,789.1
   * - lower arm, W - w
     - 1,590
     - 40 + 683.10 (512x32 column) + 150 (logic band) + 479.78 (256x32 column) + 60 + 177 (front-end strip)
   * - w, the notch's width
     - 1,200
     - 2,790 - 1,590
   * - h, the notch's height
     - 1,440
     - three 512x32s stacked from the bottom edge reach 1,429.1 as placed (40 + 3 x 416.54 + 2 x 60, on the 6.9 um grid)
   * - H, at least, from the upper rows
     - 2,564
     - 1,440 + 150 (front-end strip) + 60 + 397.50 + 60 + 416.54 + 40
   * - H, from the area
     - 2,672
     - (5.733 + 1.200 x 1.440) / 2.790 = 2.674 mm, rounded down

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - L area
     - 5.727 mm2 (2,790 x 2,672 - 1,200 x 1,440)
   * - bounding box
     - 7.455 mm2
   * - notch
     - 1.728 mm2, 23.2% of the bounding box
   * - margin to the specification's 7 mm2
     - 1.273 mm2

H was rounded down by 2 um, which puts the start at 55.2%.  The notch is a
little under a quarter because the lower arm must hold two macro columns, a
logic band and the front-end strip.  Until RTL freeze, only H would move if the
logic grows.  At this W and notch the outline reaches 7 mm2 at H = 3,128 um,
which would hold 1.55 mm2 of cells at 55%.

Packing
-------

The packing is sketched here, not to scale and with the channels left out.

::

     y (um)
     2672 +-------------+-------------+-------------+-----------+
          | c0 line     | c0 frame0   | c0 frame1   | c1 accum  |
     2213 +-------------+-------------+-------------+-----------+
          +-------+     +------+      +------+     +-------+    |
          |c0 ring|     |c0    |      |c0    |     |c0     |    |
          |       |     |bank_a|      |bank_b|     |accum  |    |<- host
     1749 +-------+     +------+      +------+     +-------+    |   pins
          |  upper strip: c0 front end, filter, spectrum and    |
          |  averager logic, c1 filter, host unit               |
     1440 +------ rx0 pins ------+-----+-------+-----+----------+
                                 |     |c1 ring|     |c1 line   |
                                 | c1  +-------+     +----------+
                    notch (PHY)  |front|c1     |band |c1 frame0 |
                                 |end  |bank_a |     +----------+
                            rx1  |     +-------+     |c1 frame1 |
                            pins |     |c1     |     |          |
                                 |     |bank_b |     |          |
        0                        +-----+-------+-----+----------+
          0                    1200  1437   1917  2067       2790  x (um)

The top row holds channel 0's three 512x32s and channel 1's accumulator, each
mirrored (MX) so that its read port faces down toward the logic.  The second
row holds channel 0's spectrum memories in the order of the engine's flow
(ring, the two transform banks, accumulator), also mirrored.  Its macros stand
150 um apart instead of 60.  Every wire between the channel above the second
row and the logic below passes between them, and the extra room also takes
channel 0's averager and spectrum logic beside their macros.  The pocket to the
right of the second row (x 2,469 to 2,750, y 1,689 to 2,172) lies beside the
host pins.

The upper strip runs the full width below the second row, 249 um tall from the
notch's top edge (y = 1,440) to the second row's channel (y = 1,689).  Channel
0's front end and FIFO sit against the notch's top edge, beside the rx0 pins,
and its filter chain follows in the strip.

The lower arm holds channel 1's three 512x32s in a column against the right
edge and its ring and transform banks in a column further in, all in R0.  A
band of rows 150 um wide between the columns holds channel 1's averager and
spectrum logic, so that the channels between stacked macros open on logic at
both ends.  The front-end strip along the notch's right edge is 177 um wide,
from x = 1,200 to the inner column's 60 um channel.  It holds channel 1's
front end and FIFO beside the rx1 pins.  Channel 1's filter chain takes the
rest of that strip and the upper strip's right part.  The macro placement
script stops if either front-end strip comes out narrower than 150 um.

The placer is free within these regions, and in the measured run (below) it
kept to them with two exceptions.  Channel 1's spectrum logic went to the
lower part of the front-end strip, beside its ring and banks, and its filter
chain to the band and the pocket.  The host unit was centred at (1,892,
1,594), in the upper strip between the two channels, and spread over x 1,242
to 2,535 (10th to 90th percentile of its cells).

.. list-table::
   :header-rows: 1

   * - place
     - instance (``/u_macro`` inside)
     - macro
     - orientation
     - lower-left (x, y)
   * - top row, 1
     - ``u_channel0/u_averager/u_line_ram``
     - 512x32
     - MX
     - 40.02, 2213.16
   * - top row, 2
     - ``u_channel0/u_averager/u_frame_ram0``
     - 512x32
     - MX
     - 782.92, 2213.16
   * - top row, 3
     - ``u_channel0/u_averager/u_frame_ram1``
     - 512x32
     - MX
     - 1525.82, 2213.16
   * - top row, 4
     - ``g_channel1.u_channel1/u_spectrum/u_accum_ram``
     - 256x32
     - MX
     - 2268.72, 2232.20
   * - second row, 1
     - ``u_channel0/u_spectrum/u_ring_ram``
     - 256x32
     - MX
     - 40.02, 1749.20
   * - second row, 2
     - ``u_channel0/u_spectrum/u_bank_a_ram``
     - 256x32
     - MX
     - 669.76, 1749.20
   * - second row, 3
     - ``u_channel0/u_spectrum/u_bank_b_ram``
     - 256x32
     - MX
     - 1299.50, 1749.20
   * - second row, 4
     - ``u_channel0/u_spectrum/u_accum_ram``
     - 256x32
     - MX
     - 1929.24, 1749.20
   * - right column, top
     - ``g_channel1.u_channel1/u_averager/u_line_ram``
     - 512x32
     - R0
     - 2066.78, 1012.56
   * - right column, middle
     - ``g_channel1.u_channel1/u_averager/u_frame_ram0``
     - 512x32
     - R0
     - 2066.78, 529.56
   * - right column, bottom
     - ``g_channel1.u_channel1/u_averager/u_frame_ram1``
     - 512x32
     - R0
     - 2066.78, 46.56
   * - inner column, top
     - ``g_channel1.u_channel1/u_spectrum/u_ring_ram``
     - 256x32
     - R0
     - 1437.04, 969.50
   * - inner column, middle
     - ``g_channel1.u_channel1/u_spectrum/u_bank_a_ram``
     - 256x32
     - R0
     - 1437.04, 507.20
   * - inner column, bottom
     - ``g_channel1.u_channel1/u_spectrum/u_bank_b_ram``
     - 256x32
     - R0
     - 1437.04, 44.90

The coordinates are those placed by the macro placement script on this outline
(lower-left corners on the site grid, top edges 0.8 um above a multiple of
6.9 um).  Channel 1's accumulator sits at the top row's right end, near the
host corner and about 1.3 mm from its transform banks, so the power values of
the accumulate step are pipelined across that distance.  Channel 0's
accumulator ends its row, beside the averager's third 512x32.

Packing at placement
--------------------

The packing was judged on the netlist of the first synthesis (55,804 cells) by
the front half of the layout flow (``make place``), the floorplan check
(``make check-floorplan``) and a global route of the placed design on met1 to
met4, with the placement threads set to 4.  Detailed routing was not run.  The
square L's figures are those of the first placement, with its global route
repeated the same way.  At ss, with ideal clocks, 5% OCV, 10% on
the SRAMs and 0.3 ns of uncertainty:

.. list-table::
   :header-rows: 1

   * - figure
     - square L, S = 2,970 um
     - this packing
   * - L area / bounding box (mm2)
     - 6.616 / 8.821
     - 5.727 / 7.455
   * - notch share
     - 25.0%
     - 23.2%
   * - utilization of the free core
     - 34.9%
     - 55.2%
   * - global-route overflow
     - 11 edges, in the lower arm's gap between its macro columns
     - 0
   * - worst setup slack at placement
     - +0.35 ns
     - +0.38 ns
   * - worst setup slack with global-route parasitics
     - -0.80 ns
     - +0.05 ns
   * - worst hold slack at placement
     - +0.19 ns
     - +0.20 ns

The placer's result depends on its random seed, so the same packing was also
placed with seeds 2 and 3 in a copy of the placement script.  Both gave no
overflow and 55.2% and 55.3% utilization, with worst setup slack at placement
of -0.15 ns and +0.34 ns.  The -0.15 ns path is the 32-bit drop counter in
channel 0's receive FIFO (``rx0_clk``), a long carry chain.

With the second row's macros 60 um apart, global routing overflowed in two
of six trials, on 791 edges with only the channel ends blocked and on 256 with
the channel middles blocked too.  Both were in the gaps of the two upper rows,
where the placer had filled the channels with spectrum and averager logic.
With the second row spread to about 150 um there was no overflow in any of
ten trials, three seeds on this outline and seven on near variants (a spacing
of 147 um, a height of 2,663 to 2,693 um, or a 60 um channel at the top
edge).  The tightest spot left is about 121% of what detailed routing can
fill, in the second row's gaps or the lower arm's band, and about 2% of the
die is above 100%, so detailed routing may still need room there.

Pins
----

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - edge
     - span (um)
   * - receive 0
     - ``rx0_*`` (68)
     - notch's top inner edge, y = 1,440
     - x 292 to 908
   * - receive 1
     - ``rx1_*`` (68)
     - notch's right inner edge, x = 1,200
     - y 412 to 1,029
   * - scan chain 0
     - ``scan_in[0]``, ``scan_out[0]``
     - left edge, x = 0, just above the notch
     - y 1,470 to 1,479
   * - scan chain 1
     - ``scan_in[1]``, ``scan_out[1]``
     - bottom edge, y = 0, just right of the notch
     - x 1,230 to 1,239
   * - host and control
     - ``host_in_*`` (34), ``host_out_*`` (34), ``clk``, ``rst_n``,
       ``scan_en``, ``scan_mode``, ``scan_in[15:2]``, ``scan_out[15:2]``
     - right edge, x = 2,790
     - y 1,600 to 2,512

Pins are 9.2 um apart.  Each receive group is centred on the middle of its
notch edge rather than at the notch corner, so that the two front ends and
their FIFOs do not crowd the corner.  The host group is centred on the right
edge's upper part (y 1,440 to 2,672).  Its top 30 or so pins lie beside
channel 1's accumulator, whose 40 um edge channel carries their wires down to
the pocket.  ``clk`` sits in the middle of the host group, beside the clock
root.  With ``CHANNELS`` at 1 the ``rx1_*`` pins stay where they are.

The receive chains' scan ports are not on the notch edges, because the PHY
abuts those edges and the chip's test controller would have to cross it.
Chain 0's pair is on the left edge of the upper arm and chain 1's on the
bottom edge of the lower arm, each starting 30 um from the notch's outer
corner.  These are the outer edges nearest the front ends whose flops the
chains hold, so the chains' end wires stay short, and the chip reaches them
from the channel that runs around the PHY.

Power grid
----------

Every standard-cell row gets met1 rails.  Straps run vertically on met4
(3.1 um wide) and horizontally on met5 (10 um wide), a power and a ground
strap in every 180 um period, as flow/settings.tcl sets them.  The met5
straps cross the macros and drop by via4 onto the met4 sides of each
macro's supply ring; met4 straps stop at the macros.

The block's supply pins are the met5 straps' ends on the die boundary, where
the chip grid joins, and IR drop is judged with the block fed only there.  In
the upper part a strap runs the full width (2,790 um) and has a pin at each
end.  In the lower arm the straps stop short of the notch edge (at x = 1,216
or 1,306 um), so they are fed from the right edge only.  The specification's
limit is 3% of the supply on each rail, 54 mV at 1.8 V.

A first estimate takes 14 x 8 = 112 mW for the SRAMs and about 70 mW of
logic.  A met5 strap of 10 um is 0.0285 x 2,790 / 10 = 8 ohm across the upper
part, and a period of 180 um of the core at 45 mW/mm2 draws about 12 mA from
it, so the drop at its middle is about I R / 8 = 12 mV (0.7%) fed at both
ends.  A lower-arm strap of 1.49 mm fed at one end drops about I R / 2 =
0.0285 x 1,490 / 10 x 6 mA / 2 = 13 mV (0.7%).

The measured drop is 0.89% on VPWR and 0.76% on VGND at 266.7 mW (run
r11, the same as r07), well inside 3%.  Sign-off counts each SRAM at its own
Liberty power (3.8 to 5.5 mW, nearly all clock-pin energy) plus the
specification's 8 mW, so the SRAMs take 176 mW of that, not 112 mW, and the
logic about 91 mW against the 70 mW estimated.  The measured drop is
therefore conservative against the specification's 8 mW an SRAM, and still
more than a factor of three inside the limit.  The integration notes,
section "Power", give the split.

Timing budget
-------------

At the slow corner (ss, 1.60 V, 100 C) the core period is 10 ns.  Setup
uncertainty is 0.3 ns, and cells and wires on data paths are derated by 5%.
We keep another 0.1 ns for the derate on the unshared part of the clock tree
(about 1 ns of latency at 5% on each side).  From the library at the slow
corner, with 0.2 ns clock slew and 13 fF of load, a flop's clock-to-output is
about 0.7 ns and a scan flop's setup about 0.5 ns (0.3 ns for the plain flop).
The SRAMs have typical views only, so their delays are estimates, taken with
the 10% derate that sign-off applies to such instances.  The macro gives read
data 0.38 to 0.53 ns after the falling edge, 0.58 ns with the derate.

.. list-table::
   :header-rows: 1

   * - path
     - arithmetic (ns)
     - left for logic and wire (ns)
   * - register to register
     - (10 - 0.3 - 0.1 - 0.5) / 1.05 - 0.7
     - 8.0
   * - SRAM read, falling edge to capture flop
     - (10 - 5.0 - 0.58 - 0.3 - 0.1 - 0.5) / 1.05
     - 3.4
   * - SRAM inputs, launch flop to macro pin (setup 0.11)
     - (10 - 0.3 - 0.1 - 0.11) / 1.05 - 0.7
     - 8.3
   * - receive inputs, 4.7 ns outside of 13.468 ns
     - (13.468 - 4.7 - 0.3 - 0.5) / 1.05
     - 7.6
   * - host inputs, 5.0 ns outside
     - (10 - 5.0 - 0.3 - 0.5) / 1.05
     - 4.0
   * - host outputs, 5.0 ns outside
     - (10 - 5.0 - 0.3) / 1.05 - 0.7
     - 3.8

The SRAM read leaves about half a cycle.  This agrees with the architecture's
3.5 ns before the wire derate.  Read data is therefore captured by flops beside
the macro with no logic in front of them, and the forwarding mux and the 32-bit
saturating add take the whole next cycle.  The SRAM inputs have ample time, and
what binds there is the macro's 0.04 ns input slew limit, which no cell meets.
Those pins are held to the constraints' own slew limit instead and listed as
exceptions in the sign-off configuration.  Receive inputs go straight to flops
at the pins.  Host inputs and outputs are registered at the pins, so
``host_in_ready`` and ``host_out_valid`` come straight from flops.  The
16x16 multiplies take two stages, and the 32-bit adds are parallel-prefix
adders in one cycle.  Port budgets are counted from the mean clock arrival at
the registers, so the port registers must stay close to that mean (see the
Charmeuse-JSE clocks and resets document, section "Clock tree").

Release 2.0 at 8 ns
~~~~~~~~~~~~~~~~~~~

Release 2.0 is laid out with the core clock at 8 ns in release 1.1's
outline, notch, pin positions, macro packing and power grid, and none of
them moved: the trial's reports named no path into or out of a macro, nor a
crowded channel, as a cause (run r19).  With the same arithmetic at 8 ns,
register to register leaves 6.1 ns, the SRAM read 2.4 ns and the host
inputs 2.1 ns.  The table keeps 0.1 ns for the derate on the unshared
clock paths, but a port path and a path between the host corner and an arm
lose up to 0.6 ns to it on a tree about 6 ns deep (clocks and resets,
"Budget at 8 ns"), so the host port paths are the ones that bind.  Two placement details are new.  Each scan input has a buffer beside
its pin, since a core chain starts wherever the scan order cuts it, up to
2 mm away.  The registers that capture ``host_in_valid`` and
``host_out_ready`` have a clock buffer of their own beside them.

Single-channel derivative
-------------------------

The derivative ``jse_single`` (``CHANNELS`` = 1) has seven macros and about
half the logic, and gets an L of its own: a box of 2,450 by 1,560 um less a
notch of 1,200 by 780 um at the lower left.  Its coordinates below count from
its own lower-left corner.  The macro, channel and utilization rules are the
two-channel block's, and the scripts take the size from the netlist: the
macro placement finds no channel 1 and packs the seven macros as below, the
pin placement finds no ``rx1_*`` ports, and the settings that differ
(outline, pin centres) stand in the derivative's own settings file,
flow/settings_single.tcl.

Why the two-channel packing does not carry over
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With channel 1 gone, the two-channel packing keeps its two rows hung from the
top edge (three 512x32s, then four 256x32s spread 150 um apart) and an empty
lower arm.  The rows set the box at 2,449 um wide (40 + 4 x 479.78 + 3 x 150 +
40) and at least 1,750 um tall above a front-end strip.  At size 1 the placed
cells take 0.434 mm2 (run r04), so 55% needs 0.789 mm2 of free core, and the
seven macros with their channels block about 2.1 mm2.  An L of about 2.89 mm2
on that box leaves a notch of a third of it.  Holding the notch to a quarter
instead gives an L of about 3.2 mm2, and utilization falls below 40%.  The
seven macros therefore need a packing that fills the lower arm.

Outline
~~~~~~~

The averager's three 512x32s stay in a row hung from the top edge, and the
spectrum engine's four 256x32s move into the lower arm as two columns of two
standing on the bottom edge, with the 150 um logic band of the two-channel
lower arm between them.  The arm's width follows from its columns, and the
area budget and the quarter notch give the rest.

.. list-table::
   :header-rows: 1

   * - size
     - um
     - arithmetic
   * - lower arm, W - w
     - 1,250
     - 40 (edge channel at the notch) + 479.78 + 150 (logic band) + 479.78 + 100 (readout column at the right edge)
   * - top row
     - 2,209
     - 40 + 3 x 683.10 + 2 x 60
   * - L area needed
     - 2,885,000 um2
     - 2.096 mm2 (macros with channels, as the floorplan check measures them) + 0.434 / 0.55
   * - box, for a notch of a quarter
     - 3.847 mm2
     - 2.885 / 0.75
   * - W
     - 2,450
     - 1,200 + 1,250, with the notch just under half the width
   * - H
     - 1,560
     - 3.847 / 2.450 = 1,570, rounded down with h at half of H
   * - w by h, the notch
     - 1,200 by 780
     - half the height, and the width left of the lower arm

.. list-table::
   :header-rows: 1

   * - figure
     - jse
     - jse_single
   * - bounding box
     - 2,790 x 2,672 um, 7.455 mm2
     - 2,450 x 1,560 um, 3.822 mm2
   * - notch
     - 1,200 x 1,440 um, 23.2%
     - 1,200 x 780 um, 24.5%
   * - L area
     - 5,727,000 um2
     - 2,886,000 um2
   * - die_area_um2 as sign-off measures it (the bounding box)
     - 7,454,880
     - 3,822,000
   * - margin to the specification's 7 mm2
     - 1.273 mm2
     - 4.114 mm2
   * - utilization of the free core, at placement
     - 55.1%
     - 54.9% (run r14)

The top row's channel leaves a strip of 262 um above the notch for the front
end, more than the 150 um that the macro placement requires.  The arm's
columns reach y = 904.7, 137.6 um below the top row's channel.

The notch is 0.936 mm2, 54% of the two-channel notch (1.728 mm2), which was
sized for two CDRs and equalizers.  A single-channel PHY has one of each, so
half of the two-channel notch serves it, with 8% to spare, and it faces
the 616 um row of ``rx0_*`` pins on the notch's top edge.

Packing
~~~~~~~

::

     y (um)
     1560 +-----------------+-----------------+-----------------+----+
          | line            | frame0          | frame1          |    |
     1102 +-----------------+-----------------+-----------------+    |
          |  strip: front end and FIFO at the notch corner,     |    |<- host
          |  filter chain, averager and spectrum logic          |    |   and
      780 +------ rx0 pins ------+---+-------+-----+-------+-----+    |   scan
                                 |   | ring  |     | accum |   |    |   pins
                    notch (PHY)  |   +-------+band +-------+   |    |
                                 |   | bank_a|     | bank_b|   |    |
        0                        +---+-------+-----+-------+---+----+
          0                    1200 1240   1720  1870    2350     2450  x (um)

.. list-table::
   :header-rows: 1

   * - place
     - instance (``u_jse/u_channel0/`` before, ``/u_macro`` after)
     - macro
     - orientation
     - lower-left (x, y)
   * - top row, 1
     - ``u_averager/u_line_ram``
     - 512x32
     - MX
     - 40.02, 1102.26
   * - top row, 2
     - ``u_averager/u_frame_ram0``
     - 512x32
     - MX
     - 782.92, 1102.26
   * - top row, 3
     - ``u_averager/u_frame_ram1``
     - 512x32
     - MX
     - 1525.82, 1102.26
   * - inner column, bottom
     - ``u_spectrum/u_bank_a_ram``
     - 256x32
     - R0
     - 1240.16, 44.90
   * - inner column, top
     - ``u_spectrum/u_ring_ram``
     - 256x32
     - R0
     - 1240.16, 507.20
   * - outer column, bottom
     - ``u_spectrum/u_bank_b_ram``
     - 256x32
     - R0
     - 1869.90, 44.90
   * - outer column, top
     - ``u_spectrum/u_accum_ram``
     - 256x32
     - R0
     - 1869.90, 507.20

The data flow runs from the notch corner outward.  The capture registers, the
FIFO entries and the front end's input stages sit in the strip beside the
``rx0_*`` pins (x 600 to 1,200 on the final layout), and the filter chain
follows in the strip.  The placer put the rest of the front end (13,000 of its
23,200 um2) and the FIFO's dropped-beat counter with its synchronizer at x
1,800 to 2,450, beside the host pins whose status reads they feed.  Timing
closes with that split, so no fence holds them at the corner.  The decimated samples go up
to the averager's row and down into the arm, where the ring sits at the top of
the inner column, nearest the strip.  The transform banks stand at the bottom
of the two columns, across the band from each other, so that the butterfly
logic in the band reaches both.  The accumulator is last, at the top of the
outer column, beside the readout column and the host pins.  The channels
between stacked macros are 64.8 um as placed (60 um and the 6.9 um grid) and
open on the band at one end; their ends and middles are soft-blocked as in the
two-channel block, and so are the 40 um channels along the notch's right edge
and the bottom edge.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - edge
     - span (um)
   * - receive 0
     - ``rx0_*`` (68)
     - notch's top inner edge, y = 780
     - x 542 to 1,158
   * - scan chain 0
     - ``scan_in[0]``, ``scan_out[0]``
     - left edge, x = 0, just above the notch
     - y 810 to 819
   * - host and control
     - ``host_in_*`` (34), ``host_out_*`` (34), ``clk``, ``rst_n``,
       ``scan_en``, ``scan_mode``, ``scan_in[15:1]``, ``scan_out[15:1]``
     - right edge, x = 2,450
     - y 315 to 1,245

The receive row is centred at x = 850, 350 um left of the notch corner, so
that its right end is 42 um from the corner and the front end sits at the
corner.  At this size chain 1 holds core registers, so its ports join the
core chains' on the host edge.  The host edge is the whole right edge, and
the group is centred on it.

Power grid
~~~~~~~~~~

The grid is the two-channel block's: met1 rails, met4 and met5 straps at a
180 um pitch, met5 over the macros onto their met4 ring sides, and supply
pins at the met5 straps' ends on the die boundary (13 on VPWR and 12 on VGND,
on the left and right edges).  The upper part's straps run the full 2,450 um
and are fed at both ends.  The lower arm's straps stop short of the notch edge
(x = 1,210 or 1,216 um) and are fed from the right edge only, over 1.24 mm.
The most loaded of them (y = 588 um) carries the ring and accumulator macros,
about 6.6 mA with sign-off's SRAM power, and about 0.8 mA of logic: 0.0285 x
1,240 / 10 ohm x 7.4 mA / 2 is about 13 mV, 0.7% of the supply, against the
3% limit.  Sign-off's drop analysis gives the measured figure.
