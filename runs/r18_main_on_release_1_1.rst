Run r18: main on release 1.1's function, the bench at any period, level jse-fast
================================================================================

Release 2.0 is a 125 MHz speed grade of the two-channel block.  This run
prepares main for it and changes no timing and no function.  Release 1.1's
patches were folded into rtl/, the testbench and the unit testbenches
(commit e197266), the bench was made to run at the core period that it is
given (061012e), the wander path latency became a check (fc68185), and
level ``jse-fast`` was added with its constraints at 8 ns (ff44c01).  eco/
and the jse-eco1 configuration left main; releases 1.0 to 1.2 are built from
17477a9.

Working build
-------------

The steps below ran in the working build, one after the other unless
stated, before the records were written.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make final`` (jse, from the folded RTL)
     - 7 min 43 s
     - setup +0.739 ns, hold +0.094 ns after the flow's ECO stage; 0
       antenna violations
   * - ``make single-final``
     - 3 min 31 s
     - final DEF SHA-256 da03612f23899b8a..., release 1.2's (runs r16, r17)
   * - ``signoff run signoff/jse-fast.toml --early`` on jse's placed DEF
     - 1 min
     - SIGNOFF PARTIAL, lock, placement, exceptions, constrained and sdc
       pass: the 8 ns constraints meet the speed grade's limits
   * - function groups (lock, design, bench, coverage, mutants) of jse,
       jse-single and jse-fast
     - 2 min 36 s to 3 min 27 s each
     - all pass; 12 bench runs each; bench figures 1621 cycles, 0 dropped,
       1.000 beats a cycle at 10 ns and at 8 ns
   * - ``signoff run signoff/jse.toml --record``
     - 26 min 20 s
     - SIGNOFF PASS jse: 29 passed, record written
   * - ``signoff run signoff/jse-fast.toml``
     - 25 min 46 s
     - SIGNOFF FAIL: record (no jse-fast row yet); slack open on the listed
       row; 28 passed
   * - ``signoff run signoff/jse-fast.toml --record``
     - 26 min 22 s
     - SIGNOFF OPEN jse-fast: 28 passed, open: slack, record written
   * - ``make own-checks`` (jse)
     - 2 min 27 s
     - cells, floorplan (and its failure cases), scan 16 chains, reset
       check at RTL and netlist, equivalence EQUIVALENT, clock slew pass

The first function group of jse failed its design check with 13 bench runs
("at most 12"), when the phase sweep was a run of its own.  The sweep now
rides in ``fullrate`` (channel 1) and in the derivative's ``hd``, and the
groups passed with 12 runs.

The bench at 10 ns and 8 ns
---------------------------

Every run of both benches was built from the bench before and after the
change and run with ``+seed=1``.  At 10 ns every run's log is the same
before and after, apart from the source path on the last line, in both
benches, before the phase sweep went in.  With it, ``fullrate`` at 10 ns
reads 8,000 beats in 8,000 cycles on channel 0 and 7,998 on channel 1
(figure 1.000, as before) and passes at seeds 1 and 2, and the derivative's
``hd`` passes.  At 8 ns the unchanged bench gave ``fullrate`` 0.800 beats a
cycle and BENCH FAIL in both benches; the changed bench passes every run
(jse's also at seeds 2 and 3).

.. list-table::
   :header-rows: 1

   * - bench figure
     - r17 (release 1.1, jse-single)
     - r18 jse, jse-single at 10 ns
     - r18 jse-fast at 8 ns
   * - segment_cycles
     - 1621, 1621
     - 1621, 1621
     - 1621
   * - rx_dropped_beats
     - 0, 0
     - 0, 0
     - 0
   * - fullrate_beats_per_cycle
     - 1, 1
     - 1, 1
     - 1

What each fixed 10 ns meant: in ``fullrate``, the full-rate streams of
``bands``, ``restart_settle`` and ``overrun`` and the derivative's full-rate
``hd`` stream, the core period, so each now takes the period given, with its
phase as a fraction of it (2.5 ns became 0.25 P).  The overrun burst of 1 ns
became P / 10, so that the FIFO fills and drops the same beats in core
cycles (at 8 ns the fixed 1 ns burst dropped 1,394 beats against 1,434).
The watchdog grows only with a slower core.  Runs at 13.468 ns, the 54 ns
receive reset and the timeouts in cycles mean the PHY or count cycles and
stay.  The tampered case's altered update moved to beat 284, because with
release 1.1's settle point the line average begins at beat 274 and the old
beat 216 fell outside it; ``read_clear_start`` fails on it at 10 and 8 ns
("read 00002cd6, model 00002cd7").

The phase sweep: channel 1 of ``fullrate`` and the derivative's second
``hd`` stream run 2 ps a period slower than the core, so their phase sweeps
a whole period every 5,000 cycles at 10 ns (4,000 at 8 ns).  On RTL copies
whose receive FIFO sees the read pointer three, four or five cycles late,
the sweep and a fixed phase behaved alike (three passes both, four and five
fail both), so no fault was found that only the sweep catches; it is listed
as a weakness.

Wander path latency
-------------------

``make wander-latency`` drives both channels back to back and measures, for
every decimated sample n, the cycles from the one that takes beat 16 n + 15
(the filter chain's ``beat_valid``) to the one in which the interpolator can
read w[n] (the cycle after ``wander_valid``)::

    WANDER LATENCY L = 31 cycles (min 31), margin 45 - L = 14, at period 10 ns
      3070 samples over two channels, v[n] at the band filter 15 to 15 cycles after beat 16 n + 15 is taken
      delay line headroom 16 cycles at least (channel 0, beat 12 against w[4]), 48926 leaving beats checked
    WANDER LATENCY L = 31 cycles (min 31), margin 45 - L = 14, at period 8 ns

The 31 cycles are 7 for the pair sum and CIC, 8 for the halfband, 15 for the
band filter and 1 for the buffer write.  v[n] reaches the band filter 15
cycles after beat 16 n + 15, which agrees with the specification's
numbering.  ``make test-wander-latency`` fails with the limit at 30 ("L =
31 is over the limit of 30 cycles").  The check also fails on a case too
short to give a sample, on missing stimulus, and when a probed signal is
renamed (seen once each while it was written).

jse against release 1.1
-----------------------

jse is now a full-flow layout of release 1.1's function, where release 1.1
was an ECO on release 1.0's layout.  Same outline, floorplan, flow and
settings; synthesis gives the same 55,543 cells as release 1.1's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r17)
     - jse (r18)
     - jse-fast (r18, 8 ns)
   * - setup slack at ss (ns)
     - +0.480
     - +0.884
     - -1.116
   * - hold slack at ff (ns)
     - +0.088
     - +0.093
     - +0.093
   * - power (mW), IR drop VPWR
     - 266.83, 0.89%
     - 263.32, 0.90%
     - 297.16, 1.01%
   * - cell area (um2)
     - 1,006,700
     - 992,259
     - the same
   * - wire length (m)
     - 4.479
     - 4.383
     - the same
   * - timed / excepted endpoints
     - 94,910 / 8,462
     - 94,912 / 8,466
     - 94,912 / 8,466
   * - mutants (all, control)
     - 29/30, 18/20
     - 29/30, 18/20
     - 29/30, 18/20
   * - RTL check compare points left to random cycles
     - 520
     - 517 of 63,463
     - 517
   * - clock slew at ss, worst pin (ps)
     - 232.7
     - 222.4
     - the same

jse's worst setup path at ss is the rotator's twiddle product
(``u_channel0/u_spectrum/f_coef_b_q[2]`` to ``u_rotator/b1_low_q[20]``),
+0.884 ns at 10 ns and so -1.116 ns at 8 ns; 1,551 of 43,580 endpoints
miss at 8 ns, by 706.9 ns in all.  Hold is the same at both periods, and
port skew (0.269 ns for ``clk`` at ss), clock slew at tt (99.0 ps) and the
crossings pass at 8 ns.

Fresh clone
-----------

A fresh clone of fc2ef87 in /work/rc18, with the locked limits beside it
and an empty HOME, ran ``make signoff``: exit status 0 in 85 min 15 s.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - final DEF, SHA-256
   * - jse (100 MHz)
     - SIGNOFF PASS: 30 passed, the record check among them
     - 12c0a49d0e151f06...
   * - jse-fast (125 MHz, jse's database)
     - SIGNOFF OPEN: 29 passed, open: slack (setup at ss, -1.116 ns, the
       one row of signoff/pending)
     - the same
   * - jse-single (100 MHz)
     - SIGNOFF PASS: 30 passed
     - da03612f23899b8a..., release 1.2's

The own checks of both layouts passed: cell list at synthesis and every
layout stage, floorplan and pin sides (and their failure cases), scan shift
through 16 chains, the reset check at RTL and netlist, equivalence of each
final netlist to its RTL, and clock slew at tt (135.0 ps in jse, 137.9 ps
in jse-single, against 150 ps).  r18_verdict.txt holds the verdict lines,
figures and own checks' lines.

Every figure that sign-off printed equals the working build's, and jse's
final DEF has the working build's checksum
(12c0a49d0e151f06384cd2ba994599e7615a9dbfa88d2fa20805180d6677924e).
jse-single's final DEF has release 1.2's checksum
(da03612f23899b8a122d6fc110c247c48f412f9769de090db4ebde14c23f364e), as
expected, since its sources, constraints and flow are byte for byte those
of 17477a9 and only their folder changed, and each of its printed figures
equals run r17's.

CI trial
--------

A fresh clone of 3a7ce30 (fc2ef87 with one line of the build and test
document changed) ran ``.ci/run`` with an empty HOME: exit status 0 in 24
minutes 43 seconds, every step of ``make ci`` passing.  That covers the
model's self-checks, jse's function group, the unit testbenches and their
failure runs, the wander path latency and its failure run, jse's layout
through detailed routing with early sign-off and the layout and timing
groups, jse's own checks, jse-single's bench and ``make ci-single``, and
jse-fast's function group and early run.  Two earlier starts of the trial
in the same clone, one of them without the machine's environment variables,
were stopped within a minute, and the trial was run again from an empty
build folder.

Not run here
------------

* ``--release`` on any level: main is no release.  Releases 1.0 to 1.2
  were released from 17477a9 (runs r09, r13, r17).
* Hand-offs and abutment trials of main's layouts: main has no hand-off of
  its own until release 2.0.
* The own checks' and hand-off checks' failure tests beyond those that
  ``make signoff`` and ``make ci`` run (runs r13 and r15 ran them).
* A whole sign-off of jse-single in the working build (the fresh clone ran
  it).
* Sign-off's DRC notes that density was not checked, as in runs r12, r15 and
  r17.
