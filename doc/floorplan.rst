Charmeuse-JSE floorplan
=======================

Charmeuse-JSE is an L-shaped block.  Its bounding box is a square of side S,
and the lower-left quarter (S/2 by S/2) is notched out for the receive PHY's
CDR and equalizer.  Fourteen SRAM macros take about half of the L, so the
macros and the channels around them decide S, and the logic fills what is
left.  All coordinates below are in um from the lower-left corner of the
bounding box, so the notch is x < S/2, y < S/2.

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
macro are placed in these rows, beside the pins.  Soft placement blockages over
the channel mouths keep the placer from filling them with other logic.

We count the area that a macro blocks as the macro plus half of each channel
between macros (30 um) and the whole of a die-edge channel (40 um).  For a
macro with neighbours on every side that is:

* 512x32: (683.10 + 60) x (416.54 + 60) = 0.3541 mm2
* 256x32: (479.78 + 60) x (397.50 + 60) = 0.2469 mm2

Fourteen macros give 6 x 0.3541 + 8 x 0.2469 = 4.100 mm2.  The die-edge
channels of the packing below add 0.065 mm2, so the macros block 4.17 mm2.
The architecture gives about 4.3 mm2.  The difference is only in how much of
the channels is counted, and we use 4.17 mm2.

Area budget
-----------

.. list-table::
   :header-rows: 1

   * - item
     - area (mm2)
     - source
   * - macros with channels
     - 4.17
     - above
   * - standard cells after synthesis, A
     - from the first synthesis, runs/
     - placeholder until the first synthesis
   * - growth from the swap to scan flops
     - 0.08
     - 12,600 flops x 6.26 um2
   * - free area needed at 55%
     - (A + 0.08) / 0.55
     - starting utilization
   * - L area
     - 4.17 + (A + 0.08) / 0.55
     -

The scan swap adds 6.26 um2 a flop in the library (sky130_fd_sc_hd__dfxtp_1
20.02 um2 to sdfxtp_1 26.28 um2, and dfrtp_1 25.02 um2 to sdfrtp_1 31.28 um2),
so roughly 12,600 flops add 0.079 mm2.  Taps, timing repair and the clock tree
add another 7 to 10 points after placement, so a 55% start ends at 62 to 65%.

Utilization here is the cell area over the L less the macros and their
channels.  Placement reports usually divide by the core less the macros alone,
which counts the channels as free and reads about 15 points lower (at S = 2.97
mm and A + 0.08 = 1.25 mm2, 1.25 / (6.62 - 3.23) = 37% against 51%).  The
project's own utilization check must use this definition.

Outline
-------

The L area is 3 S^2 / 4, and these bounds set S:

.. list-table::
   :header-rows: 1

   * - bound
     - S (mm)
     - arithmetic
   * - packing, lower arm
     - at least 2.940
     - S/2 >= 40 + 3 x 416.54 + 2 x 60 + 60 = 1,469.6 um
   * - packing, top row
     - at least 2.789
     - 40 + 3 x 683.10 + 479.78 + 3 x 60 + 40 = 2,789.1 um
   * - area at 55%
     - sqrt(4/3 x (4.17 + (A + 0.08) / 0.55))
     - 2.930 at the architecture's estimate A = 1.17 mm2
   * - the specification's 7 mm2
     - at most 3.055
     - sqrt(4/3 x 7)

S is the larger of the packing bound and the area bound, rounded up to the row
grid (2.72 um).  At the architecture's estimate the packing decides, not the
area.  The drawing below uses S = 2.97 mm, the architecture's figure.  The
table gives the outline at the packing bound, at 2.97 mm and at the 7 mm2
limit.

.. list-table::
   :header-rows: 1

   * - S (mm)
     - L (mm2)
     - bounding box (mm2)
     - free for cells (mm2)
     - largest A at 55% (mm2)
   * - 2.94
     - 6.48
     - 8.64
     - 2.32
     - 1.19
   * - 2.97
     - 6.62
     - 8.82
     - 2.45
     - 1.27
   * - 3.055
     - 7.00
     - 9.33
     - 2.84
     - 1.48

If the first synthesis gives more than 1.48 mm2 of cells, the outline cannot
hold it at 55% under 7 mm2, and the logic must shrink before the outline is
set.  At A = 1.17 mm2 and S = 2.97 mm the start is 1.25 / 2.45 = 51%.

Packing
-------

The architecture's first packing is sketched here, not to scale and with the
channels left out.

::

     y (um)
     2970 +------------+------------+------------+----------+-------+
          | c0 line    | c0 frame0  | c0 frame1  | c0 accum |       |
     2513 +---------+--+-------+----+----+-----+-+----------+       |
          | c0 ring | c0 bank_a| c0 bank_b | c1 accum |  host unit, |
          |         |          |           |          |  clock root |
     2056 +---------+----------+-----------+----------+          <--+ host pins
          |                                                         |
          |  upper strip: c0 front end, filters, logic   c1 logic   |
     1485 +--------- rx0 pins ----------+-----+-----------+---------+
                                        |     | c1 ring   | c1 line |
                                        | c1  +-----------+---------+
                    notch (PHY)    rx1  |front| c1 bank_a |c1 frame0|
                                   pins |end  +-----------+---------+
                                        |     | c1 bank_b |c1 frame1|
        0                               +-----+-----------+---------+
          0                           1485   1707       2247     2970  x (um)

The top row holds {512, 512, 512, 256}, 2,789 um wide with its channels.  The
second row holds {256, 256, 256, 256}, 2,179 um wide.  Below them the upper
strip runs the full width, from y = 1,485 up to the second row's channel at
y = 1,996, so it is 511 um tall.  Channel 0's front end and FIFO sit against
the notch's top edge, its filter chain follows, and its averager and spectrum
engine sit below their macros, with readout toward the host corner.

The lower arm holds a column of three 512x32s against the right edge and a
column of three 256x32s beside it.  Together with a 40 um edge channel, the
60 um channel between the columns and a 60 um channel toward the notch side
they take 1,323 um of the arm's 1,485 um, which leaves a strip 162 um wide
along the notch's right edge for channel 1's front end and FIFO.  The
architecture gives about 180 um here (from a rounded 1,300 um).  Channel 1's
filter chain, averager and spectrum logic take the right end of the upper
strip, and the pocket to the right of the second row (x 2,199 to 2,970, y
1,996 to 2,453) holds the host unit and the clock root.

.. list-table::
   :header-rows: 1

   * - place
     - instance
     - macro
     - lower-left (x, y)
   * - top row, 1
     - ``u_channel0/u_averager/u_line_ram``
     - 512x32
     - 40.00, 2513.46
   * - top row, 2
     - ``u_channel0/u_averager/u_frame_ram0``
     - 512x32
     - 783.10, 2513.46
   * - top row, 3
     - ``u_channel0/u_averager/u_frame_ram1``
     - 512x32
     - 1526.20, 2513.46
   * - top row, 4
     - ``u_channel0/u_spectrum/u_accum_ram``
     - 256x32
     - 2269.30, 2532.50
   * - second row, 1
     - ``u_channel0/u_spectrum/u_ring_ram``
     - 256x32
     - 40.00, 2055.96
   * - second row, 2
     - ``u_channel0/u_spectrum/u_bank_a_ram``
     - 256x32
     - 579.78, 2055.96
   * - second row, 3
     - ``u_channel0/u_spectrum/u_bank_b_ram``
     - 256x32
     - 1119.56, 2055.96
   * - second row, 4
     - ``u_channel1/u_spectrum/u_accum_ram``
     - 256x32
     - 1659.34, 2055.96
   * - right column, top
     - ``u_channel1/u_averager/u_line_ram``
     - 512x32
     - 2246.90, 993.08
   * - right column, middle
     - ``u_channel1/u_averager/u_frame_ram0``
     - 512x32
     - 2246.90, 516.54
   * - right column, bottom
     - ``u_channel1/u_averager/u_frame_ram1``
     - 512x32
     - 2246.90, 40.00
   * - inner column, top
     - ``u_channel1/u_spectrum/u_ring_ram``
     - 256x32
     - 1707.12, 955.00
   * - inner column, middle
     - ``u_channel1/u_spectrum/u_bank_a_ram``
     - 256x32
     - 1707.12, 497.50
   * - inner column, bottom
     - ``u_channel1/u_spectrum/u_bank_b_ram``
     - 256x32
     - 1707.12, 40.00

The coordinates are for S = 2.97 mm and move with S.  Channel 1's accumulator
sits at the right end of the second row, above the upper strip where channel
1's spectrum logic lies, and channel 0's accumulator takes the 256 slot of the
top row, near the host corner.  Both are about 1.5 mm from their own
transform banks, so the power values of the accumulate step are pipelined
across that distance.  Each macro's orientation is chosen at the first
floorplan so that its read face (``dout1``, top in R0) faces the logic that
captures it.  Any better packing
must be tried at placement before the outline is set, and must keep the notch
at about a quarter of the bounding box.

Pins
----

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - edge
   * - receive 0
     - ``rx0_*`` (68) and ``scan_in[0]``, ``scan_out[0]``
     - notch's top inner edge (y = S/2, x < S/2)
   * - receive 1
     - ``rx1_*`` (68) and ``scan_in[1]``, ``scan_out[1]``
     - notch's right inner edge (x = S/2, y < S/2)
   * - host and control
     - ``host_in_*`` (34), ``host_out_*`` (34), ``clk``, ``rst_n``,
       ``scan_en``, ``scan_mode``, ``scan_in[15:2]``, ``scan_out[15:2]``
     - right edge, upper half (x = S, y > S/2)

Each receive group is kept together within about 300 um, centred on its front
end rather than at the notch corner, so that the two front ends and their
FIFOs do not crowd the corner.  ``clk`` sits in the middle of the host group,
beside the clock root.  With ``CHANNELS`` at 1 the ``rx1_*`` pins stay where
they are.

Power grid
----------

Every standard-cell row gets met1 rails.  Straps run vertically on met4 and
horizontally on met5 at the chip grid's pitch.  As first settings we take
1.6 um straps at 27.2 um pitch a net on both layers, until the chip gives its
pitch.  The met5 straps cross the macros and drop by via4 onto the met4 sides
of each macro's supply ring.  Met4 straps stop at the macros.

The block's supply pins are the met5 straps' ends on the die boundary, where
the chip grid joins, and IR drop is judged with the block fed only there.  In
the upper half a strap runs the full width S and is fed at x = 0 and x = S.
In the lower arm it runs from the notch's right edge to the right edge, S/2
long, and is fed at both ends.  The specification's limit is 3% of the supply
on each rail, 54 mV at 1.8 V.

Power is 14 x 8 = 112 mW for the SRAMs and about 70 mW for the logic, 182 mW
or 101 mA a rail.  The densest area is a 256x32 at 8 / 0.1907 = 42 mW/mm2, and
the logic averages 70 / 2.45 = 29 mW/mm2.  For a first estimate we load every
strap with 42 mW/mm2 over its 27.2 um share of the area.  A strap of length
l fed at both ends then drops I R / 8 at its middle, and I R / 2 at the far
end if it is fed at one end only.  Met5 is 0.0285 ohm a square.

.. list-table::
   :header-rows: 1

   * - strap
     - R (ohm)
     - I (mA)
     - fed at both ends
     - fed at one end
   * - upper half, l = 2.97 mm
     - 0.0285 x 2970 / 1.6 = 52.9
     - 42 x 0.0272 x 2.97 / 1.8 = 1.89
     - 12.5 mV (0.69%)
     - 49.9 mV (2.77%)
   * - lower arm, l = 1.485 mm
     - 26.5
     - 0.94
     - 3.1 mV (0.17%)
     - 12.5 mV (0.69%)

Met1 rails and met4 straps add well under 1 mV at this density, because each
met1 segment is only 27 um long between met4 straps.  The estimate is 0.7% a
rail, well inside 3%, but only with supply pins at both ends of every upper
strap.  Fed from the right edge alone, the upper half would use almost the
whole limit.  The current at a strap end is under 1 mA, against 16 mA for a
1.6 um met5 strap and 2.49 mA for each via4 in the technology's current
limits.  The measured drop comes from the layout and is recorded in runs/.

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
