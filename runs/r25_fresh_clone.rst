Run r25: the repaired RTL from a fresh clone, and CI
=================================================

``make signoff`` ran in a fresh clone of commit 0b21fa0 in /work/rc24, with
the locked limits beside it and an empty HOME, build/ a link to an empty
folder under /var/cache.  It rebuilt both layouts from the sources and ran
the whole sign-off of jse, jse-fast and jse-single and the own checks of
both layouts.  The commits after 0b21fa0 up to this record change
documents and records, nothing that the layouts or the sign-off read.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - jse: synthesis and layout, then ``signoff run signoff/jse.toml``
     - 53 min (16:32 to 17:25)
     - SIGNOFF PASS jse, 30 passed (not applicable: frozen, rebuilt,
       levels, faults); the record check compares with run r24's figures
       and passes
   * - ``signoff run signoff/jse-fast.toml``
     - 40 min
     - SIGNOFF PASS jse-fast, 30 passed
   * - jse-single: layout, then ``signoff run signoff/jse-single.toml``
     - 22 min (18:05 to 18:28)
     - SIGNOFF PASS jse-single, 30 passed
   * - ``make own-checks``, ``make CONFIG=single own-checks``
     - 11 min (18:28 to 18:39)
     - PASS: cells, floorplan, scan (16 chains each), reset, equivalence of
       each final netlist (clock gate copies, then the joined netlist
       against the RTL: EQUIVALENT both), clock-path slew at every corner
       and mode, abstracts equal to releases 1.1's and 1.2's; ``make
       signoff`` ended with exit 0 after 7,623 s

The final DEFs equal the working build's of run r24 byte for byte (SHA-256
1dba65e607edb626... for jse, f6ae3099b73055e7... for jse-single), and the
record check compares the figures with run r24's.

.. list-table::
   :header-rows: 1

   * - figure
     - jse-fast, 8 ns
     - jse, 10 ns
     - jse-single, 10 ns
   * - power (mW), goal
     - 195.3, 240
     - 182.0, 215
     - 96.1, 112
   * - setup at ss (ns)
     - +0.017
     - +1.375
     - +0.486
   * - hold (ns)
     - +0.037
     - +0.037
     - +0.123
   * - segment time (cycles), dropped beats
     - 1,621, 0
     - 1,621, 0
     - 1,621, 0
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 29 of 30, 17 of 20
   * - synthesized cells
     - 59,745
     - 59,745
     - 28,606

The surviving mutants are those of run r22: 18, 26, 91 and 93 in jse and
jse-fast, 29, 96, 105 and 111 in jse-single.  Sign-off's RTL check settles
839 of 63,779 compare points in jse and 258 of 32,700 in jse-single by
20,000 random cycles; the project's own check proves both final netlists.
This run is the first in which the whole own checks of both layouts pass
from a fresh clone since release 2.0 (run r20).

CI
--

``.ci/run`` from a fresh clone of 0b21fa0 with an empty HOME passed (exit
0) in 58 min 54 s, beside the ``make signoff`` above, against the 30-minute
aim; it was not timed alone.  Its mutation run drew the same four survivors
in jse as release 2.1's power work (18, 26, 91, 93).
