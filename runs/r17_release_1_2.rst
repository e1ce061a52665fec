Run r17: release 1.2, jse-single under its locked outline
=========================================================

Release 1.2 is commit 17477a9.  It adds to run r16's release candidate
(698bc7a) only the derivative's outline as a locked goal (``die_area_um2``
at most 3,822,000 in signoff/jse-single.limits.toml, commit 6f7082c), the
README's picture and a shorter README, and documents; no RTL, patch,
constraint, flow script, setting or sign-off configuration changed.

A fresh clone of 17477a9 in /work/rc17, with the locked limits beside it and
an empty HOME, ran three steps, each ending with exit status 0:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make signoff``
     - 75 min 29 s
     - SIGNOFF PASS for release 1.0 (30 checks), release 1.1 (31) and
       jse-single (30; goals now 3 of 3 with ``die_area_um2``), and the own
       checks of all three passing
   * - ``signoff run signoff/jse-single.toml --release``
     - 11 min 50 s
     - SIGNOFF PASS jse-single: 30 passed; not applicable: frozen, rebuilt,
       levels, faults; nothing open, nothing left unrun
   * - ``make CONFIG=single handoff abutment-trial``
     - 3 min 47 s
     - hand-off SDC check 4 of 4, model check 3 of 3, pin order and PHY
       black box pass; abutment trial: 344 of 344 signal pins joined, 0
       router DRC violations

r17_release_verdict.txt holds the verdict lines, the figures, the own
checks' lines, the release run's lines and the hand-off's check lines.  The
release run's goals were::

    bench_segment_cycles    1621 (at most 3000)
    bench_rx_dropped_beats  0 (at most 0)
    die_area_um2            3.822e+06 (at most 3.822e+06)

Against run r16
---------------

Every figure that sign-off prints for the three configurations equals run
r16's (the ``figures:`` lines are identical), and the record check passed
against runs/signoff.csv in all four sign-off runs.  The only difference
in the verdict lines is jse-single's goals check, 3 of 3 in place of 2 of
2, which is the new goal.  runs/signoff.csv is unchanged: each of
jse-single's recorded rows (run r15) equals this run's figure to the
file's six significant digits, and the same holds for both releases.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - jse-single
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
     - 3,822,000 (goal, at most 3,822,000)
   * - final DEF, SHA-256
     - fda1490653b6c7be...
     - 6234b9e29c66a9ac...
     - da03612f23899b8a...

Each figure and each checksum equals run r16's.  The full checksums were
fda1490653b6c7be95033030a32afa5cc24174ca0540f5bc9332c88e04d7c451,
6234b9e29c66a9ac1af8cb92d68e4e4221405171e7ea6844b0cb0c2048838ce5 and
da03612f23899b8a122d6fc110c247c48f412f9769de090db4ebde14c23f364e.

The hand-off of jse-single was compared file by file with the one built in
the working build from the same final DEF: the netlist, LEF, Liberty of each
corner, SDCs, pin order, PHY black box and the reports other than the SDC
check's are equal byte for byte; each SPEF differs only in its date line;
the GDS differs only in the library and structure dates of its header
records (equal with those zeroed); the hand-off SDC check's report names a
different endpoint for the same largest hold difference (+8.9 ps, a tie).
``make readme-picture`` in the clone drew doc/layouts.png byte for byte.

Not run here
------------

* ``--release`` for release 1.0 and release 1.1: runs r09 and r13 ran it,
  their final DEFs have those runs' checksums, and their whole sign-off
  passed in this run.
* The hand-offs and abutment trials of release 1.0 and release 1.1 (runs
  r13 and r16 built them), and ``make eco1-views-compare``.
* The failure tests of release 1.1's own checks (``make test-eco1-checks``)
  and of the hand-off checks, which runs r13 and r15 ran; the own checks'
  floorplan failure tests ran within ``make signoff``.
* ``make ci`` in the release clone; it ran in a clone of its own (below).
* Sign-off's DRC notes that density was not checked, as in runs r12 and
  r15.

CI trial
--------

After the records landed, a fresh clone of commit cf82115 (release 1.2 with
these records and the integration notes) ran ``.ci/run`` with an empty
HOME: exit status 0 in 25 minutes 44 seconds, every step of ``make ci``
passing (release 1.0's function group, unit testbenches, layout through
detailed routing with early sign-off and the layout and timing groups, own
checks; release 1.1's function group, bench and ECO; jse-single's bench and
``make ci-single``).
