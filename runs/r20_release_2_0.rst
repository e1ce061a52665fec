Run r20: release 2.0
====================

Release 2.0 is commit 1a02033.  Against run r19's commit (96d1ea2) it adds
the hand-off of both grades: a functional SDC for each grade named with its
period, each checked against its level's sign-off run, the IR reports of
both grades in the hand-off, and the timing models written with gate inputs
that carry one signal timed one by one, as sign-off's timer does.  The RTL,
the constraints and the sign-off configurations did not change.  The layout
settings gained only the hook procedure for the models, which no layout
stage calls, and both layouts rebuilt to run r19's final DEFs.

Hand-off models
---------------

The first hand-off of jse, built in the working build on run r19's final
database, failed the model check at ss: the hold checks of
``host_in_valid`` in the model were 56.4 ps (rise) and 91.3 ps (fall) above
the block's own port timing, against the check's 40 ps bound on the
pessimistic side.  The layout tool, which writes the models, times the two
inputs of the o22ai on that path, which carry one signal, as switching
together and takes 85 ps off its delay at ss; the timer that sign-off and the
check use times them one by one (tools/logs/r20_model_joint_inputs.txt).
The models are now written with the inputs timed one by one (the layout
hook ``hook_model_timing``), so that they agree with the timing the block
was signed off with.  The model check then passed at every corner under
both functional SDCs, the worst difference 10.1 ps on the pessimistic side
(clock-to-output of ``host_in_ready`` at ss) and 4.1 ps on the optimistic
side.  The layout tool's own timing with the adjustment still meets hold
on the hand-off parasitics at ff: +0.079 ns at ``host_in_ready`` (sign-off
+0.114 ns), and no other endpoint under +0.10 ns.  The releases document
lists the difference as an open item.

jse-single's models had passed the bound with the adjustment too (worst
+9.2 ps); they were rebuilt the same way.

The release run
---------------

A fresh clone of 1a02033 in /work/rc20, with the locked limits beside it and
an empty HOME, ran six steps one after the other, each with exit status 0:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make signoff``
     - 76 min 14 s
     - SIGNOFF PASS jse, jse-fast and jse-single (30 checks each, the
       record among them); the own checks of both layouts pass
   * - ``signoff run signoff/jse-fast.toml --release``
     - 26 min 42 s
     - SIGNOFF PASS jse-fast: 30 passed; not applicable: frozen, rebuilt,
       levels, faults
   * - ``signoff run signoff/jse.toml --release``
     - 25 min 21 s
     - SIGNOFF PASS jse: 30 passed; the same not applicable
   * - ``signoff run signoff/jse-single.toml --release``
     - 11 min 42 s
     - SIGNOFF PASS jse-single: 30 passed; the same not applicable
   * - ``make handoff abutment-trial``
     - 10 min 2 s
     - the hand-off SDC check 6 of 6, the model check 6 of 6, pin order, PHY black box; abutment trial: 480 of 480 signal pins joined, 0 router DRC violations
   * - ``make CONFIG=single handoff abutment-trial``
     - 2 min 18 s
     - the hand-off SDC check 4 of 4, the model check 3 of 3, pin order, PHY black box; abutment trial: 344 of 344 signal pins joined, 0 router DRC violations

r20_verdict.txt holds the verdict lines of every sign-off run, the own
checks' result lines and the hand-off's check lines.  Nothing was listed
as pending, and nothing was open in any ``--release`` run.

Figures
-------

Every figure that sign-off prints for the three levels equals run r19's
(the ``figures:`` lines are identical, and the record check passed against
runs/signoff.csv in all six sign-off runs).  The final DEFs equal run r19's
byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - jse-fast, 8 ns
     - jse, 10 ns
     - jse-single, 10 ns
     - release 1.1 (r13), 1.2 (r17)
     - r18 jse-fast, jse, jse-single
   * - setup at ss (ns)
     - +0.141
     - +1.359
     - +0.884
     - +0.480, +0.306
     - -1.116, +0.884, +0.306
   * - hold (ns)
     - +0.105
     - +0.105
     - +0.082
     - +0.088, +0.121
     - +0.093, +0.093, +0.121
   * - power (mW), workload at the level's period
     - 292.2
     - 259.2
     - 135.9
     - 266.8, 138.5
     - 297.2, 263.3, 138.5
   * - IR drop VPWR / VGND (%)
     - 0.98 / 0.89
     - 0.88 / 0.75
     - 0.65 / 0.70
     - 0.89 / 0.76, 0.66 / 0.70
     - 1.01 / 0.90, 0.90 / 0.76, 0.66 / 0.70
   * - worst clock tree pin at ss (ps, limit 250)
     - 249.8
     - 249.8
     - 240.2
     - no limit
     - no limit
   * - segment cycles, dropped beats
     - 1,621, 0
     - 1,621, 0
     - 1,621, 0
     - 1,621, 0
     - 1,621, 0
   * - synthesized cells
     - 59,833
     - 59,833
     - 28,444
     - 55,543, 28,425
     - 55,543, 55,543, 28,425
   * - die_area_um2
     - 7,454,880
     - 7,454,880
     - 3,822,000
     - 7,454,880, 3,822,000
     - the same

The final DEFs' SHA-256 checksums are
164928998b26dc1ff402c76c1d57471a75863cf0dae40c9ed56e361b7a770bb8 for jse
(both grades) and
7c8cf3e94a5d8d34c6873da7e1d831fe76f98f51b6653c6a377c6a3093159aba for
jse-single.

Hand-off
--------

jse's hand-off (build/jse/handoff, with SHA256SUMS) holds the GDS, the LEF
abstract, Liberty models for ss, tt and ff, the final netlist, SPEF for each
corner, ``jse_func_8ns.sdc``, ``jse_func_10ns.sdc`` and ``jse_shift.sdc``,
the pin order, the PHY black box, the approved cell list and the timing,
antenna, limit, cell-list, SDC-check, model-check and IR reports, the IR
reports of both grades (``ir_8ns_*`` from jse-fast's run, ``ir_10ns_*``
from jse's).  Each SDC timed in a fresh session came within 1.3 ps of its
level's sign-off run on worst slack and on every endpoint at ss and ff.  The
models agree with the block's port timing within 4.1 ps on the optimistic
side and 10.1 ps on the pessimistic side at every corner, the same under
both functional SDCs.  jse-single's hand-off holds the same set with
``jse_single_func_10ns.sdc``, ``jse_single_shift.sdc`` and the 10 ns IR
reports: its SDCs came within 2.9 ps on worst slack and 5.3 ps on every
endpoint, its models within 1.9 ps optimistic and 9.2 ps pessimistic.

Both hand-offs equal the ones built in the working build from the same
final DEFs, file for file, except that each SPEF differs in its date line,
each GDS in the dates of its library and structure headers (equal with
those zeroed), and the SDC check's report names another endpoint for a few
tied largest differences.

Not run
-------

* Releases 1.0 to 1.2, rebuilt from 17477a9 in run r17.
* The hand-off checks' failure runs (``make test-handoff-checks``), the
  abutment trial's (``make test-abutment-trial``) and the host unit's
  equivalence check in the release clone.  They ran in the working build,
  for jse and jse-single, on run r19's final databases and their views,
  which equal the clone's: the SDC check failed with each listed line taken
  out, the model check on a moved arc, and the abutment trial on a moved
  and a dropped PHY pin.  The host check (commit 7285eb1) ran in the working
  build and in CI.
* ``make ci`` in the release clone; CI ran from fresh clones of its own
  (below).
* Sign-off's DRC notes that density was not checked, as in earlier runs.

CI
--

``.ci/run`` passed from fresh clones with an empty HOME twice beside the
release run, on the same 15 cores: of 1a02033 in 31 min 31 s (exit 0),
beside ``make signoff``, and of 7285eb1, which adds the host unit's
equivalence check to ``make ci``, in 33 min 47 s (exit 0), beside the
``--release`` runs.  After the release run, a fresh clone of 1d7608e,
which adds the host unit testbench's run on mutant 98, ran ``.ci/run``
alone on the machine in 31 min 2 s (exit 0), a minute over the 30-minute
aim (r18's CI, alone and with fewer steps, took 24 min 43 s).
