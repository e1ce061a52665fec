Run 2: first whole sign-off
===========================

Commit a77153d, ``make final`` (about 4.5 minutes from an empty build
folder), then ``signoff run signoff/jse.toml`` (33 minutes, most of it DRC).

This was the first pass of the full-size design through every stage to GDS
and through every group of the sign-off command, in both modes and at all
three corners.  The verdict was SIGNOFF FAIL with 26 checks passing and four
failing.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - lines from the report
   * - slack
     - pass
     - 45 of 45 items; setup +0.382 ns, hold +0.081 ns over both modes and corners
   * - drc, lvs
     - pass
     - 3 of 3 and 11 of 11 items; the SRAMs are the kit's black boxes
   * - ir
     - pass
     - 0.89% on VPWR and 0.77% on VGND, fed only at the met5 strap ends
   * - antenna
     - fail
     - 12 nets break an antenna rule, e.g. net241 on met4 at a scan input (ratio 4655.40, at most 3308.48)
   * - electrical
     - fail
     - 13 pins over the 1 ns slew limit at ss; host_in_valid and host_out_ready meet logic with no buffer
   * - mutants
     - fail
     - 25 of 30 caught over all modules (85% needed); control logic passed
   * - record
     - error
     - runs/signoff.csv had no row yet

Diagnosis and what followed:

* The layout tool's own antenna check passed every net, at a 30% ratio
  margin, while OpenROAD's check, which sign-off runs, found 12 long met4
  nets over the side-area limit.  A 60% margin changed nothing, so the
  difference is in how the two tools read the rule, and the fix moved to a
  scripted ECO on the routed database that takes its list from OpenROAD's
  check.
* Slew and load had been repaired on estimated parasitics with no margin.
  Repair now keeps 30% of the slew limit and 20% of the load limit in hand,
  and ports are buffered before placement.  The next layout (not signed off
  as a whole) had 5 slew pins left, all on the channels' readout-mux
  selects, also handed to the ECO.
* The surviving mutants needed receive-FIFO overruns, a strong tone in the
  spectrum path, lines longer than 4,096 words and unsigned checks of the
  first indexes.  The new ``overrun`` run gives 29 of 30 and 18 of 20.

The sign-off's die_area_um2 figure (7.455 mm2) is the bounding box.  The L
that the specification limits to 7 mm2 is 5.727 mm2, as the project's
floorplan check measures it.
