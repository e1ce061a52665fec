Run 14: the single-channel derivative's floorplan, placement and route
======================================================================

The working tree on top of commit a1097d7, in the main checkout: ``make
CONFIG=single place check-floorplan``, then ``make CONFIG=single route`` and
``make CONFIG=single final``, all in build/single with the placement threads
at 8 as for jse.  Synthesis of ``jse_single`` (release 1.1's sources and the
new top) took 4 s and gave 28,432 cells and 10,684 registers with 7 macros.
The packing and outline are the ones that the Charmeuse-JSE floorplan,
section "Single-channel derivative", derives: a box of 2,450 by 1,560 um less
a 1,200 by 780 um notch, the averager's three 512x32s hung from the top edge
and the spectrum engine's four 256x32s in two columns in the lower arm.
One try decided it, at placement and global route.

.. image:: r14_single_placement.png

The picture (drawn by scripts/placement_picture.tcl from the detail-placed
DEF) shows the top row, the two columns with their band, the ``rx0_*`` row on
the notch's top edge toward the corner and the host group on the right edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - L area / bounding box
     - 2.886 / 3.822 mm2, notch 24.5%
   * - utilization of the free core (floorplan check, placed, scan flops in)
     - 54.9% (0.4338 mm2 of cells over 0.790 mm2; macros with channels 2.096 mm2)
   * - front-end strip above the notch
     - 262.3 um
   * - worst setup / hold slack at placement, ss, ideal clocks
     - +0.12 / +0.20 ns
   * - after the clock trees
     - +0.38 / +0.10 ns
   * - global route
     - 0 edges over capacity, before and after repair
   * - with global-route parasitics
     - +0.16 / +0.07 ns
   * - detailed route
     - 0 violations after the fifth pass
   * - ECO stage
     - one antenna violation mended in the second round, 0 router violations
   * - final, the layout tool's extraction
     - +0.230 / +0.125 ns, 56% utilization by the tool's own measure

The floorplan check passed on the placed DEF at CHANNELS = 1 with the 55%
target now applied at that size (the outline is the derivative's own), and
failed as it must on the copy with the scan ports moved onto the notch edges
(``pin scan_out[1] is on notch_right, planned right_lower or right_upper``).

Faults found on the way
-----------------------

The first placement stopped in stitching::

    Error: stitch.tcl, 206 stitch: chain 9 has no flop with a reset to end on, and chain 10 none to spare

Chains 9 and 10 both held delay-line flops alone, which have no reset.  A
chain without a flop to end on now takes one from the nearest core chain
that has one to spare, the next one first.  The second stitch passed, but the
floorplan check found chain 11 ending on
``u_jse/u_channel0/u_fifo/u_write_gray_sync/stage1_q[3]``.  The stitch
script's test for synchronizer stages did not allow for the escaped bracket of
a bus bit's name (``stage1_q\[3\]``), so a chain that already ended on a flop
with a reset was left there even when it was a first stage.  The test now
allows for it, at the chain end and in the final check.  Release 1.0's
chains never ended on such a flop, so the fix changes none of them.  The same
test in the step that keeps a first stage next to its second stage still
misses bus bits; fixing it there would reorder release 1.0's chains, so it is
left and listed.

Release 1.0 unchanged
---------------------

The floorplan, macro, pin, clock tree and stitch scripts now take the size,
and flow/settings.tcl reads a derivative's settings file when one is named.
``make final`` rebuilt release 1.0 twice in this session from synthesis, once
before and once after the stitch fix; both final DEFs had the SHA-256
``fda1490653b6c7be…``, the same as release 1.0's final DEF in runs r07 to r13.
