Run 13: release 1.1 from a fresh clone
======================================

A fresh clone of the release commit ccdee3a, with the specification's locked
limits beside it and an empty build folder, one step after the other:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make signoff``
     - 59 minutes
     - release 1.0 built and SIGNOFF PASS (30 checks), release 1.1 built by
       the ECO and SIGNOFF PASS (31 checks), own checks of both passing
   * - ``signoff run signoff/jse-eco1.toml --release``
     - 24 minutes
     - SIGNOFF PASS, 31 checks, nothing open
   * - ``make handoff``
     - 8.8 minutes
     - release 1.0's views, SDC and model checks passing
   * - ``make eco1-handoff``
     - 8.7 minutes
     - release 1.1's views, SDC and model checks passing (every endpoint
       within 10 ps of sign-off at ss and ff in both modes, every model arc
       within bounds, worst -7.5 ps at ss)
   * - ``make eco1-views-compare``
     - 3 s
     - release 1.1's abstract (3,907 lines), pin order (285), PHY black box
       LEF and Verilog equal to release 1.0's; the comparison failed on a
       copy with one pin moved
   * - ``make abutment-trial``, ``make eco1-abutment-trial``
     - 1 s each
     - each: 0 router DRC violations, 480 of 480 signal pins and 22 of 22
       supply pin shapes a rail joined
   * - ``make test-eco1-checks``
     - 4 minutes
     - every own check of release 1.1 failed on its bad input

The check lines of ``make signoff`` and of the release run are in
r13_make_signoff_verdict.txt and r13_release_verdict.txt.  Both sign-offs
passed their record check (18 of 18), so every recorded figure lies within
2% of runs r07 and r12; in fact each equals them.  Release 1.0's final DEF
had the checksum of this session's other builds, and release 1.1's ECO
gave the same DEF and GDS as runs r10 and r12, so the ECO repeats exactly
from release 1.0's final database.

Release 1.1 against release 1.0
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, ss, func / shift
     - +0.482 / +15.568 ns
     - +0.480 / +15.566 ns
   * - hold slack, ff, both modes
     - +0.087 ns
     - +0.088 ns
   * - cells synthesized (sign-off's count)
     - 55,697
     - 55,543
   * - registers
     - 20,867
     - 20,873
   * - cells added / removed / moved by the ECO
     - -
     - 468 / 201 / 0 (goals: at most 768 / - / 0)
   * - nets rerouted
     - -
     - 1,245 (goal: at most 1,472)
   * - wire length
     - 4.455 m
     - 4.479 m
   * - power in the workload
     - 266.7 mW
     - 266.8 mW
   * - IR drop VPWR / VGND
     - 0.89% / 0.76%
     - 0.89% / 0.76%
   * - worst clock pin slew at tt (own check)
     - 141.8 ps
     - 141.8 ps
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

The frozen check of the release run, against release 1.0's final DEF:

::

    PASS  frozen       7 of 7 items passed, 322 s
            note: placement: frozen.except allows 201 changes
            note: clock_tree: frozen.except allows 6 changes
    PASS  goals        6 of 6 items passed, 0 s

Run r10's record has the frozen check's item lines on the same layout.

Test first
----------

``make eco1-bench-first`` builds the release 1.1 bench once with the frozen
RTL and once with the patched RTL and runs ``restart_settle`` on each (13 s
in the main checkout, commit 343cfac):

::

    frozen RTL: 30 errors, BENCH FAIL
    [59790.0 ns] ERROR channel 0 SETTLED is 1 after sample 20 with SETTLE 16, STATUS 00002607
    [59870.0 ns] ERROR channel 1 SETTLED is 1 after sample 44 with SETTLE 40, STATUS 00000417
    [293040.0 ns] ERROR channel 0 line average of 4 from 3 bin 0: read 0001a538, model 000006b8
    patched RTL: 0 errors, BENCH PASS

The bench stops printing at 30 errors.  Each of the case's passes also fails
alone on the frozen RTL with its own line and frame bin mismatches, tried
while the run was written.  On band 4 the Welch averages of 1.0 and 1.1 are
equal by the first block, so the band 4 cases tell the releases apart by
SETTLED and by the line and frame averages only.

Not checked
-----------

No merged-GDS DRC or LVS of the abutment trial's top and no timing across the
boundary, for either release.  The size-1 layout is not built for release
1.1.  W8 has no test.
