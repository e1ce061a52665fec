Run 5: make signoff from a fresh clone
======================================

Commit 412c719, ``make signoff`` in a fresh clone with an empty build
folder: the flow from synthesis to GDS (about 10 minutes), the whole sign-off
(27 minutes) and the project's own checks, 39 minutes in all.

The layout came out as in run r03 and the verdict was again SIGNOFF PASS,
with 29 checks passing.  The record check, which holds the run's main
figures to runs/signoff.csv within 2%, passed all 18 items, so the build
repeats from the committed files.  The lock check was not applicable in the
clone only because the locked limits' source folder did not lie beside it;
run r03 compared them and passed.  The check lines are in
r05_make_signoff_verdict.txt.

The own checks passed on the same layout: scan shift through all 16 chains
(2,872 shift cycles), equivalence of the final netlist to the RTL (exit 0),
the four-state reset check, the cell list at every checkpoint, the floorplan
check and the clock slew at every clock pin.
