Run r22: release 2.1's power work, from the SRAM clock gates to sign-off
========================================================================

This run brings main from release 2.0 (commit 1a02033) to the
power-recovered block of release 2.1 in the same outline, with the same
pins, abstract, function and grades.  It covers the RTL changes, the clock
distribution, the trials that decided them, and the sign-off of jse-fast,
jse and jse-single in the working build.  Run r21 is the baseline.

RTL
---

Run r21 showed 79.8 of release 2.0's 292.2 mW at 8 ns in the 28 SRAM clock
pins, which toggled in every cycle while the chip selects were active in 0.4
to 4% of the cycles, and 36.3 mW in 6,357 free registers, most of which hold
their value in over 90% of the cycles.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - proof and tests
   * - 724f221
     - SRAM wrappers: a clock gate on each macro port (port 0 enabled by
       ``write_en_q`` or its copy a cycle later, design review P1), launch
       registers of address, data and mask behind the request's gate
     - ``make check-sram-wrappers`` (k-induction, 2 s a wrapper); the SRAM
       wrapper unit testbench (b67c1a2)
   * - 5422c66, 3ed3147, b323cbf, 74de9c7, ab27bb5
     - gates on the register groups that hold: front end, filter chain,
       averager, spectrum, host (78 gates, about 11.5 mW by run r21's
       duties); the spectrum datapath gate split in six and each delay line
       group's gate in two, so that no gate clocks more than 280 registers
     - ``make check-unit-equivalence`` (f1fdb3b): the whole jse top against
       1a02033, 42,863 signals proven, 0 unproven, 136 s; the unit
       testbenches
   * - none
     - the response queue's entries (about 1.9 mW) stay free: gated, they
       left three gated clock signals unproven by ``make
       check-host-equivalence``
     -

The locked bench passed at 8 ns on the new RTL before any layout (all 12
runs, segment time 1,621 cycles), and the unit testbenches passed.

Clock tree
----------

Each tree was judged after the tree stage at ss with propagated clocks and
the derates (``cts/regions.rpt``, mean late arrival of the register clock
pins), and the last one on the final layout (``make clock-tree``, the mean
of early and late arrival).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - mean late arrival at the tree stage (ns)
     - outcome
   * - release 2.0's netlist (flow commit a29bdfc)
     - trunk from the root to taps in four regions, local trees first, taps
       delayed to one target, trunk buffers 450 um apart
     - 5.53 (release 2.0's own tree: 6.29)
     - kept; hold repair 1,189 buffers against 721
   * - 1, the new netlist
     - as above
     - 5.589
     - 815 hold buffers; final mean insertion 5.374 ns, setup +0.245 ns and
       193.5 mW at 8 ns by sign-off's slack and power groups
   * - 2
     - the builder's own gate cloning
     - 5.681, 3,999 tree cells against 3,056
     - rejected
   * - 3
     - a copy of each gate whose registers span more than 500 um (77
       copies): 61 of 200 gated groups were spread wider, and their deeper
       trees were padded everywhere else
     - 5.537, 525 hold buffers
     - kept
   * - 4
     - trunk buffers 650 um apart instead of 450: each trunk stage costs
       about 0.37 ns whatever its load
     - 5.358
     - kept; final mean insertion 5.148 ns
   * - 4, ECO
     - two local tree nets at 245.8 and 249.8 ps at ss after routing; the
       ECO resizes the driver of any tree pin over 230 ps on the extracted
       wires
     -
     - kept; worst clock pin 235.4 ps at ss
   * - 5
     - receive clock roots moved to their pins (rx0_clk's input at 242 ps
       in jse-single)
     - 5.358
     - rejected: the rerouted layout left four lower-arm tree pins at 254.9
       to 256.4 ps, over the 250 ps limit

The stage count sets the insertion: the root, up to four trunk stages and a
branch bring the farthest tap's input to 2.2 ns, and its local tree (five
stages, a gate and a leaf) adds 3.1 ns.  Two stages fewer on that path
would be needed for the plan's 4.5 ns.

.. list-table:: The core clock tree at ss on the final layouts
   :header-rows: 1

   * - figure
     - jse, release 2.0 (r21)
     - jse, r22
     - jse-single, release 2.0 (r21)
     - jse-single, r22
   * - levels from the clk port to a register, min / mean / max
     - 19 / 19.60 / 22
     - 14 / 16.60 / 20
     - 16 / 16.01 / 17
     - 12 / 13.44 / 17
   * - tree buffers and inverters
     - 2,678
     - 2,859
     - 1,259
     - 1,206
   * - clock gates on clk (with the layout's copies)
     - 94
     - 297
     - 47
     - 138
   * - mean insertion (ns)
     - 6.07
     - 5.15
     - 5.05
     - 4.41
   * - regions against the clock's mean (ns)
     - -0.035 to +0.013
     - host corner +0.010, upper arm -0.015, notch strip -0.020, lower arm
       +0.103
     - within 0.06
     - host corner +0.029, upper arm -0.010, lower arm +0.032, notch strip
       (48 registers) +0.095
   * - worst clk tree pin (ps)
     - 249.8
     - 231.5
     - 240.2 (rx0_clk root input)
     - 227.5; rx0_clk root input 241.8

Release 2.0's region rows are by top unit (run r21), r22's by the four
regions of the distribution.  The tree levels are from
``make clock-tree-levels``.

Power
-----

.. list-table:: Power by class (mW), sign-off's workload, tt
   :header-rows: 1

   * - class
     - jse-fast r21
     - jse-fast r22
     - jse r21
     - jse r22
     - jse-single r21
     - jse-single r22
   * - SRAM clock pins, Liberty
     - 79.78
     - 2.03
     - 63.83
     - 1.73
     - 31.91
     - 1.18
   * - SRAM other, Liberty
     - 0.19
     - 0.19
     - 0.19
     - 0.19
     - 0.09
     - 0.09
   * - SRAM, sign-off's 8 mW each
     - 112.00
     - 112.00
     - 112.00
     - 112.00
     - 56.00
     - 56.00
   * - clock tree buffers and inverters
     - 40.24
     - 34.74
     - 33.33
     - 28.89
     - 18.13
     - 14.81
   * - clock gates
     - 0.42
     - 1.39
     - 0.34
     - 1.13
     - 0.18
     - 0.55
   * - registers behind a gate
     - 16.84
     - 18.57
     - 14.98
     - 16.50
     - 10.28
     - 11.24
   * - free registers
     - 36.33
     - 19.56
     - 29.30
     - 15.85
     - 16.28
     - 9.11
   * - logic
     - 6.37
     - 4.66
     - 5.25
     - 3.88
     - 3.04
     - 2.21
   * - total, ``power_mw``
     - 292.17
     - 193.13
     - 259.21
     - 180.17
     - 135.91
     - 95.20

By unit at 8 ns, each channel fell from 122.9 to 77.1 mW (the averager's
and spectrum's SRAM clock pins, and the filter chain's free registers), the
host unit from 3.6 to 2.8 mW, and the tree from 40.2 to 34.7 mW
(``make power-breakdown``; every gate's sinks, span and duty are in its
report).  Registers behind a gate rose by 1.7 mW because 2,800 registers
moved behind gates; the free registers fell by 16.8 mW.

Sign-off in the working build
-----------------------------

.. list-table::
   :header-rows: 1

   * - run
     - time
     - result
   * - ``signoff run signoff/jse-fast.toml --record``
     - 29 min
     - SIGNOFF PASS jse-fast, 29 passed (not applicable: frozen, rebuilt,
       levels, faults, record); power 193.1 mW (goal 240), setup +0.197
       ns, hold +0.064 ns, IR 0.67% and 0.69%, port skew 0.105 ns at ss,
       mutants 28 of 30 and 18 of 20
   * - ``signoff run signoff/jse.toml --only
       size,placement,routing,power,slack,constrained,exceptions,clocks,electrical,ir
       --record``
     - 6 min
     - SIGNOFF PARTIAL, the ten checks pass; power 180.2 mW (goal 215),
       setup +1.417 ns at 10 ns, hold +0.064 ns, IR 0.58% and 0.63%
   * - ``signoff run signoff/jse-single.toml --record``
     - 22 min
     - SIGNOFF PASS jse-single, 29 passed; power 95.2 mW (goal 112), setup
       +0.517 ns, hold +0.080 ns, IR 0.44% and 0.46%, mutants 29 of 30 and
       17 of 20

jse's level was run with ``--only`` on the database that jse-fast passed
whole, to record its figures at 10 ns; its whole sign-off is the fresh
clone's (run r23).

Surviving mutants
-----------------

jse-fast keeps three survivors of the two-channel releases' kind (two lost
resets and the status decode) and one new draw, mutant 18: bit 13 of the
256x32 wrapper's bypass data inverted in the accumulator RAM.  The edited
wrapper text moved the draw there.  The workload never reads a word in the
cycle in which it is written in that RAM, so the locked bench cannot see
it.  The SRAM wrapper unit testbench catches it (320 data errors), and
``make test-unit`` runs it on a copy with that defect
(tests/cases/sram_bypass_bit_inverted.patch).  No surviving mutant sits on
a gate enable in jse or jse-fast.

jse-single keeps four: mutant 29, the interpolator's gate enable without
``wander_valid`` (release 1.2's mutant 29: entry 0 is written early only
while ``wander_ahead`` is 8, which no run reaches), mutant 96,
``host_in_ready``'s next value on a taken word (release 2.0's mutant 98,
caught by the host unit testbench), mutant 105, a lost reset of the
spectrum's split valid that the reset clears again within its first edge,
and mutant 111, bank B's read request held on in every cycle (release 1.2's
mutant 108).  Two of them sit on gate enables: 29 on the interpolator
buffer's gate, and 111 now also on bank B's read launch gate and port 1
clock gate.  Mutant 111 only adds reads whose data the swap multiplexer
never selects, so no output changes and only power does; the spectrum unit
testbench passes on a copy with it (tried in this run).  No unit testbench
catches 29 or 111, and both stay listed.

Not run here
------------

``--release``, the hand-off views and the abutment trials of release 2.1
(the next step).  jse's whole sign-off in the working build (see above).
