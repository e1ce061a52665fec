Run 16: release candidate, three configurations from a fresh clone
==================================================================

A fresh clone of commit 698bc7a in /work/rc, with the locked limits beside
it and an empty HOME, ran ``make signoff`` (80.1 minutes) and then ``make
CONFIG=single handoff abutment-trial`` (3.9 minutes).  ``make signoff``
rebuilt release 1.0 from the sources and signed it off, ran release 1.1's ECO
on that database and signed it off, built jse-single from release 1.1's
sources and signed it off, then ran the own checks of all three.  Every step
passed (make's exit status 0).  r16_make_signoff_verdict.txt holds the
verdicts, figures and own checks' lines.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - jse-single
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 30 checks (record compared)
   * - setup / hold slack (ns)
     - +0.482 / +0.087
     - +0.480 / +0.088
     - +0.306 / +0.121
   * - power, IR drop VPWR / VGND
     - 266.75 mW, 0.89% / 0.76%
     - 266.83 mW, 0.89% / 0.76%
     - 138.51 mW, 0.66% / 0.70%
   * - segment cycles, dropped beats
     - 1,621, 0
     - 1,621, 0
     - 1,621, 0
   * - synthesized cells
     - 55,697
     - 55,543
     - 28,425
   * - die_area_um2 (bounding box)
     - 7,454,880
     - 7,454,880
     - 3,822,000
   * - final DEF, SHA-256
     - fda1490653b6c7be...
     - 6234b9e29c66a9ac...
     - da03612f23899b8a...

Each figure equals that of the run that recorded it: r13 for both releases
and r15 for jse-single, and the three final DEFs have the same checksums as
those runs' layouts.  Release 1.0's final DEF is the released one, so
release 1.1's ECO applied to it unchanged.  The own checks passed on all
three (scan shift, four-state reset, equivalence to each configuration's RTL,
clock slew, the cell list at synthesis and every layout stage, the floorplan
check with its failure test, and release 1.1's frozen list).  jse-single's
hand-off was built with the hand-off SDC check (4 of 4) and the model check
(3 of 3) passing, and the abutment trial joined every pin with no router
DRC violation.

Not run here: ``--release`` for jse-single, which waits until its outline
is a locked goal, and the failure tests of release 1.1's own checks and of
the hand-off checks, which runs r13 and r15 ran.
