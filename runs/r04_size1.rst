Run 4: the size parameter at CHANNELS = 1
=========================================

Commit 8ac5f2c with the changes that came with this record: synthesis takes
``CHANNELS`` from the environment variable ``JSE_CHANNELS`` when it is set,
the macro placement skips the seven places of channel 1 when the generate
block has removed that channel, and the floorplan check takes the size
(``--channels``).  ``make size1`` (flow/size1.mk) builds in build/size1 with
the outline, settings and pin plan of the full-size design.  Every run used
four cores.

The full-size build did not change.  ``make place BUILD_DIR=build/size2_check``
gave a synthesized netlist and a detail-placed DEF that are byte-identical
(``cmp``) to those of build/jse at the same commit.

Synthesis and placement
-----------------------

Synthesis at ``CHANNELS`` = 1 gave 28,446 cells and 10,681 registers, against
55,711 and 20,867 at size 2, with 7 macros.  The unread ports of channel 1
stay in the netlist and keep their places on the notch's right edge, next to
``scan_in[1]`` and ``scan_out[1]``.  The macro stage printed::

    macros: channel 1 is not in the design, its 7 macro places are skipped
    macros: front-end strips 249.2 um above the notch, 1590.0 um beside it

Channel 0's seven macros are placed exactly as at size 2, and the lower arm
holds no macro.  Floorplan, macros, pins, taps, power grid, scan swap and
global placement ran through ``make size1`` without a fault, and the cell
list check passed at every stage (87,960 cells at detailed placement).

.. list-table::
   :header-rows: 1

   * - figure (detailed placement, ideal clocks)
     - CHANNELS = 2 (build/jse)
     - CHANNELS = 1 (build/size1)
   * - macros
     - 14
     - 7
   * - standard-cell area, taps and fill left out
     - 0.848 mm2
     - 0.434 mm2
   * - free core (L less macros and their channels)
     - 1.543 mm2
     - 3.640 mm2
   * - utilization by the floorplan check
     - 55.0%
     - 11.9%
   * - setup WNS / hold WNS
     - +0.03 / +0.17 ns
     - +0.19 / +0.24 ns

The outline is sized for two channels and never changes, so at size 1 the
free core grows by the seven macros and their channels while the logic
halves.  The floorplan check therefore applies its utilization target only
at ``CHANNELS`` = 2 and prints the figure at size 1.

Stitching
---------

The first ``make size1`` stopped in stitching with::

    Error: stitch.tcl, 193 stitch: chain 2 has no flop with a reset to end on

The size-1 branch itself worked: chain 1 took the first share of the core
flops.  The fault was in the rule that every chain ends on a flop with an
asynchronous reset.  At size 1 a core chain holds about 680 flops, and the
serpentine bands in the lower arm hold the filter chain's delay line, whose
flops have no reset; chains 2 and 5 held delay-line flops only.  At size 2
each core chain holds about 1,420 flops and every one reaches a flop with a
reset.

The fix: a core chain with no flop to end on takes the first such flop of the
next core chain, which lies next to its own end in the serpentine order.
The chain tracer of check-scan also takes the size (``SCAN_CHANNELS``), so
that it expects chain 1 on ``clk`` at size 1.  With both, ``make size1``
passes:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0
     - rx0_clk
     - 499
   * - 1
     - clk
     - 678
   * - 2 to 15
     - clk
     - 677 to 680

All 10,681 flops are on a chain, and the shift simulation returned the
pattern on every chain (``SCAN PASS 16 chains, 1392 shift cycles``).  After
the fix, ``make place BUILD_DIR=build/size2_verify`` again gave a netlist and
a detailed-placement DEF byte-identical to build/jse's, so the full-size
build did not move.

Not run at size 1: clock tree, routing, ECO, GDS, sign-off, equivalence, the
reset check and the testbench (the ABSENT answer for channel 1 included).
The floorplan check fails, as it should, on the size-1 DEF without
``--channels 1`` and on the size-2 DEF with it (3 findings each).
