Run 15: the single-channel derivative signed off
================================================

The working tree of commit 09db9b1 (the documents of the next commit aside),
in the main checkout.  ``make single-final`` rebuilt ``jse_single`` from
synthesis in 3.0 minutes, after the constraints' crossing loop was written
out for the one receive clock and the settings took the measured macro area
(neither changed a shape: the slacks and counts equal run r14's).  ``signoff
run signoff/jse-single.toml --record`` took 12.2 minutes and ended in SIGNOFF
PASS, 29 checks passed, with frozen, rebuilt, levels and faults not
applicable and record writing its 16 figures to runs/signoff.csv.  ``make
CONFIG=single own-checks clock-tree`` took 1.7 minutes and passed.
r15_signoff_verdict.txt holds the verdict, the IR lines and the own checks'
lines.

.. image:: ../doc/layout_single.png

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - first layout (r14, layout and timing groups only)
     - signed off (r15)
     - release 1.1 (r13), for comparison
   * - setup slack, ss, both modes
     - +0.306 ns
     - +0.306 ns
     - +0.480 ns
   * - hold slack, ff, both modes
     - +0.121 ns
     - +0.121 ns
     - +0.088 ns
   * - DRC, LVS, antennas, routing
     - pass
     - pass
     - pass
   * - IR drop VPWR / VGND
     - not run
     - 0.66% / 0.70% at 138.5 mW
     - 0.89% / 0.76% at 266.8 mW
   * - segment cycles, dropped beats, full-rate beats a cycle
     - not run
     - 1,621, 0, 1.000
     - 1,621, 0, 1.000
   * - coverage, lines / branches
     - not run
     - 99.7% / 99.2%
     - 99.6% / 99.1%
   * - mutants caught, all / control
     - not run
     - 29 of 30 / 17 of 20
     - 29 of 30 / 18 of 20
   * - synthesized cells (limit 57,000 and 112,000)
     - 28,425
     - 28,425
     - 55,543
   * - bounding box (die_area_um2), L
     - 3,822,000, 2,886,000 um2
     - the same
     - 7,454,880, 5,727,000 um2

Nothing had to be burnt down: the first layout met every limit that its
groups measured, and the whole run found nothing more.  The worst paths:

* setup, ss, ``func``: ``u_spectrum/o_real_q[14]`` to
  ``u_spectrum/u_power/real_hh_q[16]`` (the power step's square), +0.306 ns;
  next a ``scan_in[8]`` input into the delay line, +0.358 ns;
* hold, ff, both modes: ``u_ring_ram/bypass_data_d[20]`` to
  ``bypass_data_q[20]``, +0.121 ns;
* shift, ss: ``scan_in[8]`` into its first flop, +15.36 ns.

Power is 138.5 mW: clock network 21.12, registers 26.32, logic 3.06 and
SRAMs 88.01 mW (Liberty power plus 8 mW each, as for jse).  The drop is
12.0 mV on VPWR and 12.6 mV on VGND over 13 and 12 pins on met5, against the
floorplan's estimate of about 13 mV on the lower arm.  The cell-list check
passed at synthesis (28,380 cells in the hierarchical netlist) and at every
layout stage (128,041 cells with fill at the end).

Mutants
-------

Three mutants survive that no run can see, as the bench's own runs showed
(all three also named by sign-off):

* 29, ``jse_interpolator.sv`` line 44, the gate enable of ``g_buffer[0]``
  without ``wander_valid``: entry 0 is written early only while
  ``wander_ahead`` is 8, and the delay line and read offset hold it near 5
  (at most 5 in every run, measured on an instrumented copy);
* 104 and 109, ``o_split_valid_q`` and ``host_read2_q`` never reset: each
  follows a reset flop, so it is 0 after the first clock edge of a reset
  that lasts at least 54 ns;
* 108, ``bank_b_read_en`` stuck at 1: only adds bank B reads whose data the
  swap multiplexer never selects.

Mutant 1 (the segment timer reloaded every cycle) survived the bench's first
trial and is now caught: the workload run holds SEGMENT_CYCLES between 1,536
and 3,000 cycles.

Own checks on bad inputs
------------------------

Each own check was also seen to fail at this size, on the first layout's
netlist (run r14's database) with the commands that flow/checks.mk gives:
the scan shift check on a copy with chain 1 cut (``SCAN FAIL 1 of 16
chains``, 340 flops traced), the four-state reset check with the resets
never asserted (``XCHECK FAIL`` on the RTL and the netlist), the
equivalence check on a copy with one gate of the host response path flipped
(not equivalent, a difference at ``host_out_data[29]``; the default gate
index ends as no answer, which fails as well), and the clock slew check
with its limit lowered to 100 ps (fails in all six corner and mode
sections).  The floorplan check failed on the copy with scan ports on the
notch edges in this run.

Not run or open
---------------

Sign-off's rtl check settles 260 of 32,491 compare points (halfband partial
sums) by 20,000 random cycles; the own equivalence check proves the final
netlist equal to the RTL.  The clock slew check holds the sign-off rule at
tt (137.9 ps against 150 ps), since the constraints set no clock-path limit;
ss reaches 227.1 ps at an SRAM clock pin, which no limit covers.  The
outline is not yet a goal of the locked limits, so no goal holds it.
