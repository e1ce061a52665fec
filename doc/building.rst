Charmeuse-JSE build and test
============================

Everything is built from the committed files by make, from the project's
root.  Build results go to build/, which is not committed.  The tools that
each step needs are listed in the README's section "Tools"; tools/README.rst
says which tool runs each step.  Three configurations share one Makefile:
release 1.0 and release 1.1 of the two-channel block ``jse``, and the
single-channel derivative ``jse-single`` (``make CONFIG=single TARGET`` runs
any flow or check target for it, in build/single).

The test command
----------------

``make ci`` is the test command, and CI runs it through ``.ci/run``, which
installs what it uses and passes with an empty HOME.

* Release 1.0: the model's self-checks, the function group of sign-off
  (bench, coverage, mutants), the unit testbenches, the layout flow at full
  size through detailed routing, the flow's own ECO stage and extraction,
  early sign-off on the placed database, sign-off's layout and timing groups,
  and the project's own checks.
* Release 1.1: the function group of signoff/jse-eco1.toml on the patched
  RTL, the new bench run against the frozen RTL (``make eco1-bench-first``),
  the release 1.1 unit testbench, the ECO stage on CI's routed release 1.0,
  and the own checks on the ECO's netlist and layout.
* jse-single: its testbench with the tampered case (``make bench-single``),
  its flow through detailed routing, early sign-off on its placed database
  and its function group (``make ci-single``).

``.ci/run`` passed in 25 minutes 44 seconds from a fresh clone of commit
cf82115 with an empty HOME (run r17's record, section "CI trial").  Left out of CI for time, and run by
``make signoff``: sign-off's layout and timing groups on release 1.1's ECO
(``make ci-eco1-layout``; with them CI took 34 minutes at commit 343cfac),
the failure tests of release 1.1's own checks (``make test-eco1-checks``),
and jse-single's layout sign-off beyond the early run, its own checks and
its hand-off.

Sign-off
--------

``make signoff`` rebuilds release 1.0 from the sources to GDS and runs its
whole sign-off, runs release 1.1's ECO on that database and signs it off,
builds jse-single to GDS and signs it off, and then runs the own checks of
all three.  Only a SIGNOFF PASS of the ``signoff`` command signs a
configuration off.  A whole sign-off needs about 30 GB of memory and 12 to 25
minutes, and ``make signoff`` runs three, one after the other (about 80
minutes on 15 cores).  The hand-offs need the whole sign-off run of the same
layout in build/signoff/jse, build/signoff/jse-eco1 and build/signoff/single.

Targets
-------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make place``, ``make final``
     - release 1.0: approved cell kit, synthesis, floorplan through detailed
       placement; then clock tree, routing, the flow's ECO stage, fill,
       extraction, GDS and picture
   * - ``make eco1``
     - release 1.1: patched sources, their synthesis, the cone edits and the
       ECO stage on release 1.0's final database, GDS and picture
   * - ``make single-final``
     - jse-single: release 1.1's patched sources with its top, synthesis and
       the whole flow to GDS in build/single
   * - ``make views``, ``make eco1-views``, ``make CONFIG=single views``
     - hand-off views: LEF, Liberty per corner (one corner a session),
       netlist, SPEF, an SDC for each mode, pin order, PHY black box
   * - ``make own-checks``, ``make eco1-own-checks``, ``make CONFIG=single
       own-checks``
     - cell list, floorplan and pin sides, scan shift, four-state reset,
       equivalence to the configuration's RTL, clock slew, and the [frozen]
       table (release 1.1)
   * - ``make test-eco1-checks``
     - release 1.1's own checks, each on a bad input where it must fail
   * - ``make unit-1-1``
     - release 1.1's receive-path unit testbench on the patched sources
   * - ``make bench-single``
     - jse-single's testbench: the cases held to the model, the workload,
       and the tampered case that must fail
   * - ``make handoff``, ``make eco1-handoff``, ``make CONFIG=single
       handoff``
     - GDS, views, timing, IR and cell-list reports, the hand-off SDC and
       model checks
   * - ``make eco1-views-compare``
     - release 1.1's abstract, pin order and PHY black box against release
       1.0's
   * - ``make abutment-trial``, ``make eco1-abutment-trial``, ``make
       CONFIG=single abutment-trial``
     - the hand-off abstract and PHY black box routed in a small top
   * - ``make signoff``
     - the three whole sign-offs and the own checks, as above
   * - ``make readme-picture``
     - doc/layouts.png, the README's picture: release 1.1's GDS and
       jse-single's side by side at one scale, drawn by
       scripts/pair_picture.py (after ``make eco1`` and ``make
       single-final``)

doc/layout.png, doc/layout_release_1_1.png and doc/layout_single.png are
copies of the pictures that scripts/layout_picture.py draws in build/ as part
of ``make final``, ``make eco1`` and ``make single-final``, each scaled to its
own box.
