Run 1b: a packing for the 55% start
===================================

Commit f2d403f, ``make place`` with the new floorplan settings, then a trial
global route on the placed database (three placement seeds, 4 threads).

Run 1 left the core at 34.9% on the architecture's square packing, because
the logic came out at 0.689 mm2 against the plan's 1.17 mm2.  The cells to
place are 0.852 mm2 (synthesis, the scan swap at 6.3 um2 a flop, and
placement repair), so 55% needs 1.549 mm2 of free core, and with the 4.184
mm2 that the macros and their channels block, an L of 5.733 mm2.

The top row {512, 512, 512, 256} with its channels sets the width at 2,790
um.  The lower arm needs a 512x32 column, a 150 um logic band, a 256x32
column and a 177 um front-end strip (1,590 um), which puts the notch at
1,200 um wide; three stacked 512x32s set its height at 1,440 um.  The area
then gives a height of 2,672 um, above the 2,564 um that the two upper rows
need.

.. list-table::
   :header-rows: 1

   * - figure
     - square L, S = 2,970 um
     - new packing
   * - W x H, notch
     - 2,970 x 2,970, 1,485 x 1,485
     - 2,790 x 2,672, 1,200 x 1,440
   * - L area / bounding box
     - 6.616 / 8.821 mm2
     - 5.727 / 7.455 mm2
   * - notch share of the box
     - 25.0%
     - 23.2%
   * - utilization at placement
     - 34.9%
     - 55.2%
   * - global-route overflow
     - 11 edges
     - 0 (seeds 1 to 3)
   * - placed WNS / with global-route parasitics
     - +0.35 / -0.80 ns
     - +0.38 / +0.05 ns

With the second macro row only 60 um apart, two of six trials overflowed
(791 and 256 edges), so that row stands 150 um apart.  Placement seed 2 gave
-0.15 ns on channel 0's 32-bit drop counter; seeds 1 and 3 met.  Detailed
routing was not part of this run.
