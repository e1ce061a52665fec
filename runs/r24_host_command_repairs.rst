Run r24: three repairs at the host's configuration and average commands
=====================================================================

Three faults at the host's commands were found on main (release 2.1's power
work, run r22) and are in every release from 1.0 on.  This run repairs them
in the RTL, adds a unit test for each, lays out jse and jse-single again from
synthesis and signs the layouts off in the working build.  Run r25 repeats
it from a fresh clone.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - repair (commit)
   * - A LINE_SCALE write inside a line bins the rest of that line with
       neither value: after a write at position p0, position p gets
       ``(p0 * old + (p - p0) * new) >> 16`` until the next EAV
     - the line bin is a running sum of LINE_SCALE that each beat adds to
     - the front end takes LINE_SCALE at each EAV it decodes and sums that
       value, so a write applies from the next line (d99efc4)
   * - A LINE_COUNT or FRAME_COUNT written at or below what its running
       average has done never ends it (LINES_DONE 16 and running, twelve
       lines after LINE_COUNT 1 was written at 4); a WELCH_COUNT so written
       leaves the Welch average running with no segment issued
     - the line and frame control end only where the marks done equal
       count - 1; the Welch control ends only as a counted segment
       completes
     - the compare is at least, not equal; the Welch average also ends once
       SEGMENTS_DONE reaches WELCH_COUNT with no counted segment in the
       engine (7b9bde4)
   * - A Welch START while a receive reset is seen in ``clk`` is dropped,
       so STATUS still shows the last average done
     - the engine takes START only without an abort event
     - START is taken in any cycle and aborted at once when it meets one,
       as in the line and frame averages (7b9bde4)

The interface's sections "Raster lock and tags" and "Averages" say from
which beat a scale write applies and when the counts are read.

Tests
-----

Each test was run on the RTL before the repair (a copy of f12155d) and after
it; ``make test-unit`` puts each fault back into the repaired RTL with a
patch and expects its test to fail.

.. list-table::
   :header-rows: 1

   * - testbench, case
     - before the repair
     - after
   * - filter chain with front end: LINE_SCALE written in mid-line on a 3G
       and an HD channel (0, 167772, 342393, 100000), every tagged beat's
       line bin, at 13.468 and 10 ns
     - 2 of 63 runs fail, 58, 75, 35 and 51 wrong beats in lines 2 to 5 of
       the 3G channel ("line 2 position 84: ... line bin 428, expected
       438")
     - 63 passed
   * - averager: LINE_COUNT 1 with FRAME_COUNT 4, then 4 and 1, written at
       4 done; a raise from 3 to 5
     - BENCH FAIL, 62 errors ("LINES_DONE 16, LINE_RUN 1, LINE_DONE 0,
       expected 5, 0, 1")
     - BENCH PASS
   * - spectrum engine: WELCH_COUNT 1 and 4 written at SEGMENTS_DONE 4 with
       the engine idle; START with restart held and with a band event
     - BENCH FAIL ("WELCH_RUN 1 ... SEGMENTS_DONE 4, expected 0 0 1 0 4";
       "START while restart is held: ... WELCH_DONE 1 ABORTED 0
       SEGMENTS_DONE 1")
     - BENCH PASS

A count written with a segment in the engine and the raised counts pass on
both versions and guard the paths that did not change.

``make check-unit-equivalence`` now compares main's RTL with release 2.0's
with the three repairs, written against release 2.0's files, applied to it
(b7c6248): 42,931 signals proven, 0 unproven, in 389 s.  The wander path
latency stays at 31 cycles at 8 ns (``make wander-latency``).

Layout
------

Synthesis gives 59,745 cells for jse (59,625 before) and 28,606 for
jse-single (28,420).  The flow ran unchanged from synthesis to the final
database.  The own clock-path slew check then failed on jse:

::

    ss_100C_1v60  func  28311  296.5  250.0  clkbuf_1_0_0_clock_tap_upper_arm_4_net/A
        over: clock_tap_upper_arm_4/X at ss_100C_1v60 func, 291.7 ps against 250.0 ps

The lower arm's 173 sinks (gates and registers) are fewer than a tap of
their own needs, so they joined the upper arm's fourth tap, and the builder
placed that tap's first two buffers 708 and 997 um from it, in the lower
arm.  The tap is a clkbuf_16 already, so the ECO stage's resize left the
net alone.  The ECO stage now puts a clkbuf_16 halfway along each clock
wire whose load is over 245 ps and whose driver is already the largest
(caa50d5).  It added two repeaters on jse; jse-single's final DEF is
unchanged byte for byte.

.. list-table::
   :header-rows: 1

   * - figure (jse at 8 ns unless named)
     - run r22
     - r24, first layout
     - r24, with the repeaters
   * - setup at ss (ns)
     - +0.197
     - +0.152
     - +0.017
   * - hold (ns)
     - +0.064
     - +0.074
     - +0.037
   * - worst clock tree pin at ss (ps)
     - 231.5
     - 296.5
     - 243.8
   * - mean ``clk`` insertion at ss (ns)
     - 5.15
     - not measured
     - 5.17
   * - lower arm against the mean at ss (ns)
     - +0.103
     - not measured
     - +0.254
   * - power (mW), jse-fast, jse
     - 193.1, 180.2
     - 195.2, not run
     - 195.3, 182.0

The repeaters add a stage in front of the lower arm, so its registers are
clocked 254 ps after the mean, and the worst setup path at 8 ns now runs in
channel 1's spectrum datapath below that tap (``m2_pass_imag_q[1]`` to
``o_imag_q[10]``, +0.017 ns).  Both stay met.  A tap of the lower arm's
own would remove the repeaters and the stage; the tap size rule was not
changed in this run.

Equivalence of the final netlist
--------------------------------

The project's equivalence check of jse's final netlist had ended
INCONCLUSIVE in run r23, and did so again on that layout (27 min 27 s, 545
registers without a partner).  The cause is the clock gate copies that the
tree stage makes: with every copy joined to its source the netlist was
proved in 21 s.  The check now proves the copies against their sources
first and the joined netlist against the RTL (1b4a4dd).  On this run's
layouts: jse's final netlist EQUIVALENT in 22 s (92 copies), jse-single's
in 11 s; a flipped gate of jse's final netlist fails (INCONCLUSIVE after
13 min).

Sign-off in the working build
-----------------------------

.. list-table::
   :header-rows: 1

   * - level, layout
     - checks
     - result
   * - jse-fast, first layout
     - whole, ``--record``
     - SIGNOFF PASS, 29 passed (record not applicable); setup +0.152 ns,
       hold +0.074 ns, 195.22 mW
   * - jse-fast, jse, jse-single, with the repeaters
     - the figure checks with ``--record`` (lock, design, size, bench,
       structure, grid, antenna, macros, placement, crossings, parasitics,
       electrical, slack, corners, exceptions, constrained, clocks, sdc,
       power, routing, ir, goals, record)
     - SIGNOFF PARTIAL, 22 passed each; coverage, mutants, gatesim, equiv,
       rtl, drc and lvs left to run r25

.. list-table::
   :header-rows: 1

   * - figure
     - jse-fast, 8 ns
     - jse, 10 ns
     - jse-single, 10 ns
   * - setup at ss (ns)
     - +0.017
     - +1.375
     - +0.486
   * - hold (ns)
     - +0.037
     - +0.037
     - +0.123
   * - power (mW), release 2.1's goal
     - 195.31, 240
     - 181.96, 215
     - 96.10, 112
   * - IR drop, VGND / VPWR
     - 0.64% / 0.64%
     - 0.55% / 0.61%
     - 0.44% / 0.46%
   * - segment time (cycles), dropped beats
     - 1,621, 0
     - 1,621, 0
     - 1,621, 0
   * - worst clock tree pin at ss (own check)
     - 243.8 ps
     - the same database
     - 219.6 ps

Not run here
------------

DRC, LVS, mutants, gate-level simulation, coverage and sign-off's own
equivalence on the layout with the repeaters, and the whole own checks of
either layout; run r25 runs them from a fresh clone.
