Run r27: the clock tree's layout from a fresh clone, and CI
=========================================================

``make signoff`` ran in a fresh clone of commit de7a965 in /work/rc27, with
the locked limits beside it and an empty HOME, build/ a link to an empty
folder under /var/cache.  It rebuilt both layouts from the sources and ran
the whole sign-off of jse, jse-fast and jse-single and the own checks of
both layouts.  The commits after de7a965 up to this record add the clock
tree picture and change documents and records, nothing that the layouts
or the sign-off read.  runs/r27_verdict.txt holds the verdicts as printed.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - jse: synthesis and layout, then ``signoff run signoff/jse.toml``
     - 45 min (21:55 to 22:40)
     - SIGNOFF PASS jse, 30 passed (not applicable: frozen, rebuilt,
       levels, faults); the record check compares with run r26's figures
       and passes
   * - ``signoff run signoff/jse-fast.toml``
     - 35 min
     - SIGNOFF PASS jse-fast, 30 passed; goals 5 of 5, among them
       ``setup_slack_ns`` 0.20533 (at least 0.141)
   * - jse-single: layout, then ``signoff run signoff/jse-single.toml``
     - 21 min (23:15 to 23:36)
     - SIGNOFF PASS jse-single, 30 passed
   * - ``make own-checks``, ``make CONFIG=single own-checks``
     - 10 min (23:36 to 23:46)
     - PASS: cells, floorplan, scan (16 chains each), reset, equivalence of
       each final netlist (clock gate copies, then the joined netlist
       against the RTL: EQUIVALENT both), clock-path slew at every corner
       and mode, abstracts equal to releases 1.1's and 1.2's; ``make
       signoff`` ended with exit 0 after 6,690 s

The final DEFs equal the working build's of run r26 byte for byte (SHA-256
4b4bb1230eeca90a... for jse, b73ea0ee6600148f... for jse-single), and so
does jse's final DEF in the CI run below.

.. list-table::
   :header-rows: 1

   * - figure
     - jse-fast, 8 ns
     - jse, 10 ns
     - jse-single, 10 ns
   * - power (mW), goal
     - 192.1, 240
     - 179.3, 215
     - 96.0, 112
   * - setup at ss (ns), goal
     - +0.205, at least +0.141
     - +1.321
     - +0.905
   * - hold (ns)
     - +0.082
     - +0.082
     - +0.114
   * - IR drop, worst rail
     - 0.65%
     - 0.60%
     - 0.46%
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

The own clock-path slew check (``make check-clock-slew``, every tree pin,
one timer session a corner, both modes alike):

.. list-table::
   :header-rows: 1

   * - corner
     - jse: worst pin (ps), of 27,326
     - jse-single: worst pin (ps), of 13,831
   * - ss
     - 217.7, ``clock_trunk_4/A``
     - 232.0, ``clkbuf_7_1_0_rx0_clk/A``
   * - tt
     - 131.0
     - 139.0
   * - ff
     - 97.1
     - 100.1

Both are within the 240 ps that the tree is built to at ss and the SDC's
250 ps at every corner.  The surviving mutants are those of runs r22 to r25:
18, 26, 91 and 93 in jse and jse-fast, 29, 96, 105 and 111 in jse-single.
Sign-off's RTL check settles 521 of 63,779 compare points in jse and 257
of 32,700 in jse-single by 20,000 random cycles (839 and 258 in run r25);
the project's own check proves both final netlists.

CI
--

``.ci/run`` from a fresh clone of de7a965 with an empty HOME passed (exit
0) in 50 min 14 s, beside the ``make signoff`` above, against the
30-minute aim.  The wander path latency was 31 cycles in every case at
13.468 and 10 ns.  Run alone on the machine afterwards from a fresh clone
of ad2261d (documents and records on top of de7a965, and the clock tree
picture's make target), ``.ci/run`` passed in 49 min 41 s.
