Run r23: release 2.1's power work from a fresh clone, and CI
=============================================================

``make signoff`` ran in a fresh clone of commit 142ce34 in /work/rc21, with
the locked limits beside it and an empty HOME, build/ a link to an empty
folder under /var/cache.  It rebuilt both layouts from the sources and ran
the whole sign-off of jse, jse-fast and jse-single and the own checks of
both layouts.  The commits after 142ce34 up to this record change documents,
records and one CI test script, nothing that the layouts or the sign-off
read.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - jse: synthesis and layout, then ``signoff run signoff/jse.toml``
     - 40 min (03:36 to 04:16)
     - SIGNOFF PASS jse, 30 passed (not applicable: frozen, rebuilt,
       levels, faults); the record check compares with run r22's figures and
       passes
   * - ``signoff run signoff/jse-fast.toml``
     - 31 min
     - SIGNOFF PASS jse-fast, 30 passed
   * - jse-single: layout, then ``signoff run signoff/jse-single.toml``
     - 20 min (04:47 to 05:07)
     - SIGNOFF PASS jse-single, 30 passed
   * - ``make own-checks``, ``make CONFIG=single own-checks``
     - 11 min (05:07 to 05:18)
     - FAIL: jse's cell, floorplan, scan and reset checks passed, but the
       equivalence of jse's final netlist to the RTL ended INCONCLUSIVE
       (exit 2 after 11 min: no relation between the registers found), so
       ``make signoff`` stopped with exit 2 after 6,159 s and jse-single's
       own checks did not run

The final DEFs equal the working build's of run r22 byte for byte (SHA-256
df93a90bba8f3990... for jse, e461e93320827630... for jse-single), and the
figures equal run r22's:

.. list-table::
   :header-rows: 1

   * - figure
     - jse-fast, 8 ns
     - jse, 10 ns
     - jse-single, 10 ns
   * - power (mW), goal
     - 193.1, 240
     - 180.2, 215
     - 95.2, 112
   * - setup at ss (ns)
     - +0.197
     - +1.417
     - +0.517
   * - hold (ns)
     - +0.064
     - +0.064
     - +0.080
   * - segment time (cycles), dropped beats
     - 1,621, 0
     - 1,621, 0
     - 1,621, 0
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 29 of 30, 17 of 20
   * - synthesized cells
     - 59,625
     - 59,625
     - 28,420

The bench ran whole at 10 ns in jse's run here, which run r22 left out.

CI
--

``.ci/run`` from a fresh clone of 142ce34 with an empty HOME stopped after
443 s (exit 2) in ``test-unit-equivalence``: CI's clone keeps build/ inside
the work tree, and the equivalence script looked for the patched front end
at its build/ path in 1a02033.  Commit f647483 pairs a file outside rtl/
with rtl/NAME.  From a fresh clone of f647483 with an empty HOME, ``.ci/run``
passed (exit 0) in 42 min 23 s, beside the ``make signoff`` above, against
the 30-minute aim; it was not timed alone.

The undecided proof counts as a failure and stays open.  CI's own checks
ran the same equivalence on its placed netlist of f647483 and found it
EQUIVALENT in 19 s; the final netlist adds the tree, the 77 gate copies
that the tree stage makes and the repair cells.  Sign-off's own equiv and
rtl checks, which compare the same final netlist, passed at every level.
The check named 545 registers without a partner and 76 compare points that
rest on them.  The cause was not found in this run; the gate copies and the
new gated registers are the first suspects, since release 2.0's final
netlist passed the same check (run r20).

Not run
-------

``signoff run --release`` on any level, the hand-off views and the
abutment trials of release 2.1, which come with its release.  jse-single's
own checks on the fresh clone's layout.
