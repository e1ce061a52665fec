Runs
====

One row for each run that decided something.  Slack is in ns at ss for setup
and at ff for hold, over both modes; area is the standard-cell area and the
area of the L.  The records beside this file give the paths, the diagnosis
and what followed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (mm2)
   * - r01 first placement
     - fedba37
     - detailed placement
     - +0.35 (ideal clocks)
     - 0
     - +0.19
     - 11 edges (trial global route)
     - not run
     - 0.852 placed, L 6.616
   * - r01b packing for 55%
     - f2d403f
     - detailed placement, global route
     - +0.38 placed, +0.05 global route
     - 0
     - +0.20
     - 0
     - not run
     - 0.852 placed, L 5.727
   * - r02 first whole sign-off
     - a77153d
     - GDS, sign-off
     - +0.382
     - 0
     - +0.081
     - 0
     - 0 router, KLayout pass
     - 0.998 final, L 5.727
   * - r03 sign-off after the ECO stage
     - 7936514
     - GDS, SIGNOFF PASS
     - +0.475
     - 0
     - +0.087
     - 0
     - 0 router, KLayout pass
     - 1.014 final, L 5.727
   * - r04 CHANNELS = 1
     - 8ac5f2c and this record's changes
     - detailed placement, scan shift
     - +0.19 (ideal clocks)
     - 0
     - +0.24
     - not run
     - not run
     - 0.434 placed, L 5.727
   * - r05 make signoff, fresh clone
     - 412c719
     - GDS, SIGNOFF PASS, record within 2%
     - +0.475
     - 0
     - +0.087
     - 0
     - 0 router, KLayout pass
     - 1.014 final, L 5.727
   * - r06 scan pins moved, whole sign-off, fresh clone
     - 65b1575
     - GDS, SIGNOFF PASS, own clock slew check failed
     - +0.463
     - 0
     - +0.085
     - 0
     - 0 router, KLayout pass
     - 1.002 final, L 5.727
   * - r07 closing sign-off, fresh clone
     - a915a50
     - GDS, SIGNOFF PASS, own checks pass, figures recorded
     - +0.482
     - 0
     - +0.087
     - 0
     - 0 router, KLayout pass
     - 1.005 final, L 5.727
   * - r08 hand-off views and abutment trial
     - 06c2bf3, layout of r07
     - views, SDC and model checks, abutment trial routed
     - +0.4825 (fresh session, func ss)
     - 0
     - +0.0870
     - 0
     - 0 router in the trial
     - 1.005 final, L 5.727
   * - r09 release 1.0, fresh clone
     - 41a3c42
     - make signoff and --release both SIGNOFF PASS, hand-off built
     - +0.482
     - 0
     - +0.087
     - 0
     - 0 router, KLayout pass
     - 1.005 final, L 5.727
   * - r10 release 1.1 ECO, first whole sign-off
     - 7bca5c4 (working tree)
     - ECO on release 1.0's final database, whole sign-off: 30 pass, record had no row yet
     - +0.480
     - 0
     - +0.088
     - 0
     - 0 router, KLayout pass
     - 1.007 final, L 5.727
   * - r11 release 1.0 again
     - 7bca5c4
     - make final, whole sign-off SIGNOFF PASS, record 18 of 18 equal to r07
     - +0.482
     - 0
     - +0.087
     - 0
     - 0 router, KLayout pass
     - 1.005 final, L 5.727
   * - r12 release 1.1 recorded
     - 6b4e8ee
     - whole sign-off of the ECO with --record, SIGNOFF PASS
     - +0.480
     - 0
     - +0.088
     - 0
     - 0 router, KLayout pass
     - 1.007 final, L 5.727
   * - r13 release 1.1, fresh clone
     - ccdee3a
     - make signoff (both releases) and --release SIGNOFF PASS, both hand-offs built and compared, abutment trials
     - +0.480
     - 0
     - +0.088
     - 0
     - 0 router, KLayout pass
     - 1.007 final, L 5.727
   * - r14 jse_single floorplan, placement and route
     - b2a9a76
     - final layout; sign-off's layout and timing groups
     - +0.12 placed, +0.16 global route, +0.306 signed
     - 0
     - +0.121
     - 0
     - 0 router, KLayout pass
     - 0.434 placed, L 2.886
   * - r15 jse_single signed off and recorded
     - 09db9b1
     - whole sign-off with --record, SIGNOFF PASS; own checks
     - +0.306
     - 0
     - +0.121
     - 0
     - 0 router, KLayout pass
     - 0.492 final, L 2.886
   * - r16 release candidate, fresh clone
     - 698bc7a
     - make signoff (three configurations) SIGNOFF PASS each, own checks, jse-single hand-off and abutment trial
     - +0.482, +0.480, +0.306
     - 0
     - +0.087, +0.088, +0.121
     - 0
     - 0 router, KLayout pass
     - L 5.727, 5.727, 2.886
   * - r17 release 1.2, fresh clone
     - 17477a9
     - make signoff (three configurations) SIGNOFF PASS each, own checks; --release for jse-single SIGNOFF PASS; jse-single hand-off and abutment trial
     - +0.482, +0.480, +0.306
     - 0
     - +0.087, +0.088, +0.121
     - 0
     - 0 router, KLayout pass
     - L 5.727, 5.727, 2.886
   * - r18 main on release 1.1's function, jse-fast, fresh clone
     - fc2ef87
     - make signoff: jse SIGNOFF PASS, jse-fast SIGNOFF OPEN (setup at 8 ns listed), jse-single SIGNOFF PASS, own checks; bench at any period; wander path latency L = 31
     - +0.884 (jse), -1.116 (jse-fast, 8 ns), +0.306
     - 0 at 10 ns; 706.9 at 8 ns
     - +0.093, +0.093, +0.121
     - 0
     - 0 router, KLayout pass
     - L 5.727, 5.727, 2.886
   * - r19 trial at 8 ns (ten layout steps, working build)
     - 0d65bea to 10b6d71
     - tree, routing and the ECO stage at each step; sign-off's slack group at two steps
     - after the tree -0.582 (first step) to +0.002; final +0.051
     - 0 at the last step
     - +0.111 (layout tool)
     - 0
     - 0 router; one sign-off antenna fault, cleared in the last step
     - 0.998 placed, L 5.727
   * - r19 speed grade, fresh clone
     - 96d1ea2
     - make signoff: jse-fast, jse and jse-single SIGNOFF PASS each (30 checks), own checks; CI from a fresh clone of ab5f314
     - +0.141 (jse-fast, 8 ns), +1.359 (jse), +0.884
     - 0
     - +0.105, +0.105, +0.082
     - 0
     - 0 router, KLayout pass
     - L 5.727, 5.727, 2.886
   * - r20 release 2.0, fresh clone
     - 1a02033
     - make signoff: jse-fast, jse and jse-single SIGNOFF PASS each (30 checks), own checks; --release SIGNOFF PASS on each level; hand-offs of both grades and jse-single with their checks; abutment trials
     - +0.141 (jse-fast, 8 ns), +1.359 (jse), +0.884
     - 0
     - +0.105, +0.105, +0.082
     - 0
     - 0 router, KLayout pass
     - L 5.727, 5.727, 2.886
   * - r21 power baseline of release 2.0 (run r20's sign-off folders)
     - 1a02033
     - power by class and unit at 8 and 10 ns and jse-single's: 292.2, 259.2 and 135.9 mW, of which SRAM clock pins 79.8, 63.8 and 31.9; clk tree 19 to 22 levels, 6.07 ns at ss
     - as r20
     - 0
     - as r20
     - 0
     - as r20
     - L 5.727, 5.727, 2.886
   * - r22 release 2.1 power work (working build)
     - c8af61b
     - SRAM and register clock gates, trunk to regional taps; jse-fast and jse-single SIGNOFF PASS whole (29 checks each), jse's figures at 10 ns with --only; power 193.1, 180.2, 95.2 mW
     - +0.197 (jse-fast, 8 ns), +1.417 (jse), +0.517
     - 0
     - +0.064, +0.064, +0.080
     - 0
     - 0 router, KLayout pass
     - L 5.727, 5.727, 2.886
   * - r23 release 2.1 power work, fresh clone; CI
     - 142ce34; CI f647483
     - make signoff: jse, jse-fast and jse-single SIGNOFF PASS (30 checks each), figures equal r22's, final DEFs equal; own checks FAIL: jse's final-netlist equivalence INCONCLUSIVE, make signoff exit 2; CI passed in 42 min 23 s beside it
     - +0.197 (jse-fast, 8 ns), +1.417 (jse), +0.517
     - 0
     - +0.064, +0.064, +0.080
     - 0
     - 0 router, KLayout pass
     - L 5.727, 5.727, 2.886
   * - r24 repairs at the host's configuration and average commands (working build)
     - 4c874b2
     - LINE_SCALE from the next line, counts at or below what is done end the average, Welch START aborted in a receive reset; relaid from synthesis; ECO repeaters on one tap's net (own clock slew 296.5 to 243.8 ps); jse-fast SIGNOFF PASS whole on the first layout, all three levels' figure checks with --record on the last
     - +0.017 (jse-fast, 8 ns), +1.375 (jse), +0.486
     - 0
     - +0.037, +0.037, +0.123
     - 0
     - 0 router, KLayout pass (first layout)
     - L 5.727, 5.727, 2.886
   * - r25 repaired RTL, fresh clone; CI
     - 0b21fa0
     - make signoff: jse, jse-fast and jse-single SIGNOFF PASS (30 checks each, record passed), final DEFs equal r24's, own checks of both layouts pass, exit 0 in 7,623 s; CI passed in 58 min 54 s beside it
     - +0.017 (jse-fast, 8 ns), +1.375 (jse), +0.486
     - 0
     - +0.037, +0.037, +0.123
     - 0
     - 0 router, KLayout pass
     - L 5.727, 5.727, 2.886
   * - r26 the lower arm's own tap, the tree's slew and setup margins (working build)
     - 70e18ca, de7a965
     - five layouts from the clock tree stage: tap rule by registers, gate copies by cluster, 195 ps aim above the leaves, receive roots at their pins, setup repair to 0.15 ns; ECO repeaters out of the build; own clock slew 217.7 ps (jse), 232.0 (jse-single); all three levels' layout checks with --record, own checks of both layouts pass
     - +0.205 (jse-fast, 8 ns), +1.321 (jse), +0.905
     - 0
     - +0.082, +0.082, +0.114
     - 0
     - 0 router (KLayout left to r27)
     - L 5.727, 5.727, 2.886
   * - r27 the clock tree's layout, fresh clone; CI
     - de7a965
     - make signoff: jse, jse-fast and jse-single SIGNOFF PASS (30 checks each, record passed, jse-fast's setup goal passed), final DEFs equal r26's, own checks of both layouts pass, exit 0 in 6,690 s; CI passed in 50 min 14 s beside it
     - +0.205 (jse-fast, 8 ns), +1.321 (jse), +0.905
     - 0
     - +0.082, +0.082, +0.114
     - 0
     - 0 router, KLayout pass
     - L 5.727, 5.727, 2.886
