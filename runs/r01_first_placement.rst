Run 1: first synthesis and placement
====================================

Commit fedba37, ``make place`` from an empty build folder, 8 threads.

This was the first pass of the full-size RTL through synthesis and the front
half of the layout flow, on the architecture's packing at S = 2,970 um.

Synthesis gave 55,804 cells (20,867 registers, 0.689 mm2 of cells), against
the plan's estimate of about 88,000 instances and 1.17 mm2.  The two spectrum
engines and the two filter chains are most of it:

.. list-table::
   :header-rows: 1

   * - unit
     - cells, each channel
   * - filter chain
     - 10,456
   * - spectrum engine
     - 10,050
   * - averager
     - 2,744
   * - front end
     - 1,991
   * - receive FIFO
     - 880
   * - channel boundary
     - 413
   * - host unit (once)
     - 2,596

Placement with all 20,867 flops swapped to scan flops and stitched into 16
chains (499 flops in each receive chain, 1,419 or 1,420 in each core chain)
gave, at ss with ideal clocks, 5% OCV, 10% on the SRAMs and 0.3 ns
uncertainty:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - func WNS / TNS
     - +0.35 ns / 0
   * - hold
     - +0.19 ns
   * - utilization of the free core
     - 34.9% (target 55%)
   * - L area / bounding box
     - 6.616 mm2 / 8.821 mm2

The worst core path runs inside channel 1's CIC (integrator 3 to comb 1, 22
bits).  Early sign-off on the placed DEF gave SIGNOFF PARTIAL with lock,
exceptions, constrained, sdc and the tap rule passing.

What this decided: the logic is smaller than planned, so the architecture's
packing at S = 2,970 um leaves the core two thirds empty.  The 55% start
needs a tighter packing or a non-square L, and that is tried next at
placement before the outline is set.  A trial global route overflowed on 11
edges in the lower arm's gap between its two macro columns.  Detailed routing
and IR drop were not run.
