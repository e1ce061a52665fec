Run 12: release 1.1 signed off, figures recorded
================================================

Commit 6b4e8ee, main checkout, on the ECO layout of run r10 (the final DEF
and GDS had the same checksums): ``make eco1`` found nothing to redo, and
``signoff run signoff/jse-eco1.toml --record`` took 26 minutes.  The bench
now had all six passes of ``restart_settle`` and the unit testbench patch.
The check lines are in r12_signoff_verdict.txt and the figures, under the
name ``jse-eco1``, in signoff.csv.

Sign-off ended in SIGNOFF PASS with 30 checks passing: the lock check, the
function group on the patched RTL (bench 17 of 17 with ``restart_settle``,
coverage 99.6% of lines and 99.1% of branches, mutants 29 of 30 and 18 of
20 with release 1.0's three survivors, gate-level simulation on the patched
synthesis and the ECO's netlist), equivalence of the ECO's netlist to the
patched synthesis, the RTL check (520 of 63,463 compare points on random
cycles, 514 in release 1.0), the frozen check and every ECO goal, and the
timing, layout and deck groups.  record did not apply, since this run wrote
it; rebuilt, levels and faults did not apply.  The figures equal run r10's:
setup +0.480 ns, hold +0.088 ns, 266.8 mW, IR drop 0.89% VPWR and 0.76%
VGND, 468 cells added, 201 removed, 0 moved, 1,245 nets rerouted.
