Charmeuse-JSE build and test
============================

Everything is built from the committed files by make, from the project's
root.  Build results go to build/, which is not committed.  The tools that
each step needs are listed in the README's section "Tools"; tools/README.rst
says which tool runs each step.  Three sign-off levels share one Makefile
and two layouts.  The two-channel block ``jse`` is built by default and
signed off at 100 MHz; the speed grade ``jse-fast`` judges the same final
database with the core clock at 8 ns; the single-channel derivative
``jse-single`` has a layout of its own (``make CONFIG=single TARGET`` runs
any flow or check target for it, in build/single).  All three are built
from rtl/, which holds release 2.0's function with the repairs that the
Charmeuse-JSE releases document lists for main.

Releases 1.0, 1.1 and 1.2 are built from commit 17477a9, release 1.2's, as
the Charmeuse-JSE releases document describes.

The test command
----------------

``make ci`` is the test command, and CI runs it through ``.ci/run``, which
installs what it uses and passes with an empty HOME.

* jse: the model's self-checks, the function group of sign-off (lock,
  design, bench, coverage, mutants), the unit testbenches and each one's
  failure run, the host unit's equivalence to release 1.1's and its failure
  run (``make check-host-equivalence``, ``make test-host-equivalence``; the
  clone needs commit 17477a9 in its history), every RTL unit's equivalence
  to release 2.0's with main's function repairs applied to it, both SRAM
  wrappers' equivalence to release 2.0's, and their failure runs (``make
  check-unit-equivalence``, ``test-unit-equivalence``,
  ``check-sram-wrappers``, ``test-sram-wrappers``; the clone needs commit
  1a02033), the wander path latency at
  10 and 8 ns and its failure run,
  the layout flow at full size with the core clock at 8 ns through
  detailed routing, the flow's ECO stage and extraction, early sign-off on
  the placed database, sign-off's layout and timing groups at 10 ns, the
  project's own checks (cells, floorplan, scan, reset, equivalence, clock
  slew at every corner and mode, abstract) and their failure runs (``make
  test-own-checks``: scan order, a weakened clock buffer, a moved pin).
* jse-single: its testbench with the tampered case (``make bench-single``),
  its flow through detailed routing, early sign-off on its placed database
  and its function group (``make ci-single``).
* jse-fast: its function group with the core at 8 ns, early sign-off of
  the 8 ns constraints on jse's placed database, and setup and hold at 8 ns
  on jse's final database (``make ci-fast``).

``.ci/run`` passed in 31 minutes 2 seconds from a fresh clone of commit
1d7608e with an empty HOME, alone on the machine (run r20's record,
section "CI"), a minute over the 30-minute aim; beside the release run it
took 31 to 34 minutes.  Left out of CI for time, and run by ``make signoff``: the whole sign-offs,
jse-single's layout sign-off beyond the early run, its own checks and the
hand-offs.

Sign-off
--------

``make signoff`` rebuilds jse from the sources to GDS and runs its whole
sign-off, runs the whole sign-off of jse-fast on the same database, builds
jse-single to GDS and signs it off, and then runs the own checks of both
layouts.  Only a SIGNOFF PASS of the ``signoff`` command signs a level off.
A miss that stays open is listed in signoff/pending with its figure and
reason, and its level then ends in SIGNOFF OPEN.  A whole sign-off
needs about 30 GB of memory and 12 to 25 minutes, and ``make signoff`` runs
three, one after the other.  The hand-offs need the whole sign-off runs of
the same layout that it leaves in build/signoff/jse and
build/signoff/jse-fast (jse, whose 8 ns SDC and 8 ns IR reports come from
jse-fast's run) and build/signoff/single; ``HANDOFF_SIGNOFF``,
``HANDOFF_FAST_SIGNOFF``, ``IR_DIR`` and ``FAST_IR_DIR`` name other run
folders.

Targets
-------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make place``, ``make final``
     - jse: approved cell kit, synthesis, floorplan through detailed
       placement; then clock tree, routing, the flow's ECO stage, fill,
       extraction, GDS and picture
   * - ``make single-final``
     - jse-single: the same RTL with its own top, synthesis and the whole
       flow to GDS in build/single
   * - ``make views``, ``make CONFIG=single views``
     - hand-off views: LEF, Liberty per corner (one corner a session),
       netlist, SPEF, the functional SDC at each grade's period (jse at 8
       and 10 ns, jse-single at 10 ns) and the shift SDC, pin order, PHY
       black box
   * - ``make own-checks``, ``make CONFIG=single own-checks``
     - cell list, floorplan and pin sides, scan shift, four-state reset,
       equivalence to the RTL, clock slew
   * - ``make unit``, ``make test-unit``
     - the unit testbenches (the SRAM wrappers' among them, two-state and
       four-state), and each one's runs on a copy with a defect, which must
       fail
   * - ``make check-unit-equivalence``, ``make check-sram-wrappers``
     - every RTL unit of jse proven equal to release 2.0's with the function
       repairs in tests/cases/unit_equivalence/release_2_0_*.patch applied
       to it, by induction over registers of the same name, and each SRAM
       wrapper proven equal to
       release 2.0's at its read data and active macro edges; the test-
       targets of each must fail on a patched copy
   * - ``make power-breakdown``, ``make clock-tree-levels``, ``make
       test-power-breakdown``
     - sign-off's instance power of each level's run folder grouped by class
       and unit, with every clock gate's sinks, span and enable duty; the
       core tree's levels, buffers, insertion and region means at ss; the
       bad inputs that both scripts must fail on
   * - ``make clock-tree``
     - each clock's insertion, spread and SRAM pins at ss, tt and ff on the
       final layout, and each region's mean against the clock's
   * - ``make clock-tree-picture``
     - a picture of the final layout's clock trees in build/, a line from
       each clock driver to each load pin (trunk red, tap nets green, tree
       blue, nets to registers grey, taps as squares), drawn by
       scripts/clock_tree_dump.tcl and scripts/clock_tree_picture.py
   * - ``make wander-latency``, ``make test-wander-latency``
     - the wander path latency L at one beat per core cycle, at 10 and 8 ns,
       against the specification's 45 cycles; the second must fail with the
       limit set to 30
   * - ``make bench-single``
     - jse-single's testbench: the cases held to the model, the workload,
       and the tampered case that must fail
   * - ``make handoff``, ``make CONFIG=single handoff``
     - GDS, views, timing, IR (each grade's) and cell-list reports, the
       hand-off SDC check of every SDC against its level's sign-off run, and
       the model check of every corner under each functional SDC
   * - ``make abutment-trial``, ``make CONFIG=single abutment-trial``
     - the hand-off abstract and PHY black box routed in a small top
   * - ``make signoff``
     - the three whole sign-offs and the own checks, as above
   * - ``make readme-picture``
     - doc/layouts.png, the README's picture: jse's GDS and jse-single's
       side by side at one scale, drawn by scripts/pair_picture.py (after
       ``make final`` and ``make single-final``)

doc/layout.png and doc/layout_single.png are copies of the pictures that
scripts/layout_picture.py draws in build/ as part of ``make final`` and
``make single-final``, each scaled to its own box.
