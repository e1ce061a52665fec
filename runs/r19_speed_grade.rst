Run r19: the speed grade, one jse layout at 8 ns signed off at 125 and 100 MHz
==============================================================================

Release 2.0 runs the core clock at 8 ns in release 1.1's outline.  This run
took main from release 1.1's layout, which missed by 1.9 ns when judged at
8 ns, to one layout built at 8 ns that sign-off judges as level
``jse-fast`` at 8 ns and as ``jse`` at 10 ns, and rebuilt ``jse-single``
from the same RTL at 10 ns.  The bench, its cases and the SRAM models were
locked first (commit aa6502f) and did not change.

Trial at 8 ns
-------------

Every step below was judged after the clock tree at ss, with propagated
clocks and the 5% derates on data and clock paths, by class: the setup
endpoints grouped by start and end unit (``classes.rpt`` of the tree and
final stages, scripts/path_classes.tcl).  "Final" is the layout tool's own
extraction after routing and the ECO stage.  Each step is a commit.

.. list-table::
   :header-rows: 1

   * - step
     - after the tree
     - final
     - cause named by the report, and the change
   * - release 1.1's layout (built at 10 ns), judged at 8 ns
     - -1.919 ns, 1,920 endpoints in 108 classes: top to ``u_host``
       -1.919 (43), channel 0 spectrum to rotator -1.799 (124), rotator
       -1.791 (24), halfband -1.658 (93), front end -1.646 (85), and on to
       the averager's frame SRAMs at -1.467
     -
     - the layout was repaired for 10 ns
   * - 0d65bea: synthesis and layout at 8 ns
     - -0.582 ns; only two classes miss: top to ``u_host`` (44) and top to
       ``u_host/u_response`` (37); every other class +0.112 or better
     - -0.752 ns; the same two, then the channel-1 averager into its frame
       SRAM at -0.114
     - ``host_out_ready`` reached the read pointer through the read mux,
       ``host_in_valid`` the payload count and ``host_in_ready``
   * - 9a4631e, 07b39ce: response register slice (G3), ready chosen from
       registers
     - top to ``u_response`` -0.662 (34), top to ``u_host`` -0.223 (46)
     - -0.659, -0.258
     - the port paths lost 0.78 ns to the derates on a 31-level tree, 7.75
       to 7.86 ns deep: the launch reference at 8.42 ns late, the capture
       register at 7.64 ns early
   * - 877e059: tree trunks at the SDC's 250 ps in place of 150 ps
     - tree 18 to 21 levels, 5.0 to 6.2 ns
     - -0.480, -0.154; 11 tree pins over 250 ps at ss (289.2 ps)
     - the builder's slew estimate ran 15% under extraction
   * - eb56fc1, c616b83: both ports only select between next values; trunks
       aim at 210 ps
     - tree 5.23 to 5.36 ns
     - +0.032 ns; worst tree pin 244.0 ps at ss
     - sign-off's slack group: -0.011 ns, one endpoint, ``scan_in[13]`` to
       its chain's first flop, 88 fF of port wire (+0.074 in the layout
       tool)
   * - 6ebe70b: a buffer beside each scan input pin
     - tree 6.0 ns on the new placement, top to ``u_host`` -0.246, top to
       ``u_response`` -0.183
     - -0.153, -0.143
     - the tree's depth moves with placement (5.2 to 6.4 ns), and with it
       the derate on the port paths
   * - 75f3f16: the 48 host capture registers a clock buffer late
     - +0.008, +0.002 on the same placement
     - -0.014, -0.008
     - 0.25 ns of useful skew, inside sign-off's 0.5 ns for port registers
   * - 0c6b905: 0.6 ns more on the host budgets before the tree
     - tree 6.32 to 6.44 ns; top to ``u_host`` -0.359 (45)
     - -0.367 (46)
     - host_in_valid through a weak a221o into the payload count
   * - 15235f4: the payload count leaves host_in_valid's cone; the response
       data registers lose their reset
     - +0.007, +0.014
     - -0.064, one endpoint
     - ``host_in_data[31]`` behind a dlygate4sd3_1 from hold repair (1.355
       ns at ss)
   * - f459954: hold repair keeps to clkdlybuf4s50_1
     - as above
     - +0.051 setup, +0.111 hold
     - sign-off: setup +0.141, hold +0.105; one antenna fault
       (``csb0`` of channel 1's bank-B SRAM, 415 um of met4, still over
       after three ECO rounds of ten diodes)
   * - ECO diode limit 30 a round, and the ECO stops on a fault left
     - as above
     - +0.051 setup, +0.111 hold; 0 antenna faults after two rounds
     - the layout signed off below

The trial's end condition, worst setup at ss after the tree within 5% of
the period, was met from the step with the late capture registers on
(+0.002 ns).  No RTL stage was added: apart from the host ports every class
had at least 0.11 ns after the tree once the layout was built at 8 ns, so
the 13-bit pair sum, the rotator's twiddle product, the window product, the
power square, the halfband product and the averager's saturating add fit one
8 ns cycle as they are.  The wander path latency and the segment time are
therefore unchanged (below).

The tree's depth moved between 5.2 and 6.4 ns at ss from one placement of
the same RTL to the next.  With ``-clone_clock_gates`` on one placement it
came down from 6.0 to 5.5 ns, but the cloned gates of the configuration
registers missed their enables (-0.34 ns after the tree), so it was not
taken.  ``-no_insertion_delay`` left 2.6 ns of skew between gated and free
branches.  A 0.10 ns setup margin in the ECO stage found 45 endpoints and
changed none (the repair was taken back), so it was not kept.

A bounded sequential check of the host unit before and after the payload
count change (Yosys ``sat -seq 40`` on a miter) timed out after 600 s
without an answer; the count change rests on the unit and locked benches.
The earlier host changes kept every register and were proven
combinationally equal (Yosys ``equiv_simple`` and ``equiv_induct``, 2,609
and 2,610 compared signals; the proof fails on a copy with one ready value
changed).

Sign-off in the working build
-----------------------------

The layout of the last step was signed off in the working build with
``--record``, one whole sign-off at a time.

.. list-table::
   :header-rows: 1

   * - run
     - time
     - result
   * - ``signoff run signoff/jse-fast.toml --only slack,clocks,electrical``
       on the layout with trunks at 210 ps, before the scan input buffers
     - 6 min
     - slack open: -0.011 ns, ``scan_in[13]`` (above)
   * - the same, on the layout with hold repair's cells narrowed
     - 5 min
     - slack, clocks and electrical pass; setup +0.141 ns, port skew
       0.265 ns, register clock pins at typical 121.4 ps; the pending row
       of r18 reported as no longer needed, and removed
   * - ``signoff run signoff/jse-fast.toml --record``
     - 26 min 47 s
     - SIGNOFF FAIL: antenna, csb0 of channel 1's bank-B SRAM (10,350
       against 8,347); 28 passed
   * - the same after the ECO diode change
     - 24 min 33 s
     - SIGNOFF PASS jse-fast, 29 passed
   * - ``signoff run signoff/jse.toml --record``
     - 26 min 6 s
     - SIGNOFF PASS jse, 29 passed
   * - ``signoff run signoff/jse-single.toml --record``
     - 13 min 19 s
     - SIGNOFF PASS jse-single, 29 passed
   * - ``make own-checks`` and ``make CONFIG=single own-checks``
     - 5 min 20 s, 2 min 17 s
     - cells, floorplan (with its failure cases), scan (0 of 80 and 0 of 40
       bus-bit first stages out of order), reset at RTL and netlist,
       equivalence EQUIVALENT, clock slew, abstract: all pass
   * - ``make test-own-checks``
     - 2 min 5 s
     - every failure run fails as it must

A whole sign-off used at most about 18 GB here (the machine's used memory
sampled every 5 s during jse's).

.. list-table::
   :header-rows: 1

   * - figure
     - jse-fast, 8 ns
     - jse, 10 ns
     - jse-single, 10 ns
     - r18 jse-fast, jse, jse-single
   * - setup at ss (ns)
     - +0.141
     - +1.359
     - +0.884
     - -1.116, +0.884, +0.306
   * - hold (ns)
     - +0.105
     - +0.105
     - +0.082
     - +0.093, +0.093, +0.121
   * - power (mW), workload at the level's period
     - 292.2
     - 259.2
     - 135.9
     - 297.2, 263.3, 138.5
   * - IR drop VPWR / VGND (%)
     - 0.98 / 0.89
     - 0.88 / 0.75
     - 0.65 / 0.70
     - 1.01 / 0.90, 0.90 / 0.76, 0.66 / 0.70
   * - mean clk insertion at ss (ns)
     - 6.14
     - 6.14
     - 5.10
     - 7.50 (jse)
   * - port skew at ss (ns)
     - 0.265
     - 0.265
     - 0.367
     - 0.269 (jse)
   * - synthesized cells
     - 59,833
     - 59,833
     - 28,444
     - 55,543, 55,543, 28,425
   * - cell area (um2)
     - 997,759
     - 997,759
     - 487,669
     - 992,259 (jse)

Power at 8 ns is 292.2 mW against the plan's estimate of about 305 mW, and
the IR drop 0.98% against about 1%.  Each SRAM counts at its Liberty power
plus 8 mW, so both are estimates on that side.  The cell count grew by
4,290 over r18's, mostly from synthesis at 8 ns.

Other checks
------------

* Bench figures: ``segment_cycles`` 1621, ``rx_dropped_beats`` 0 and 1.000
  beats a cycle at 8 ns (jse-fast) and at 10 ns (jse, jse-single), as in
  r18.
* ``make wander-latency``: L = 31 cycles at 10 and 8 ns, margin 14, delay
  line headroom 16 cycles, as in r18.
* ``make check-clock-slew``: worst tree pin 249.8 ps at ss, 150.8 ps at tt
  and 106.2 ps at ff (trunk buffer inputs) in jse; 240.2 ps at ss in
  jse-single (an SRAM clock pin).
* ``make check-abstract``: jse's LEF equals release 1.1's (242 pins, 284
  ports, 221 obstruction shapes), jse-single's release 1.2's.
* ``make unit`` and ``make test-unit`` with the response testbench.

Fresh clone
-----------

``make signoff`` ran in a fresh clone of 96d1ea2 with the locked limits
beside it and an empty HOME, in 79 min 21 s (exit 0): SIGNOFF PASS jse, 30
passed; SIGNOFF PASS jse-fast, 30 passed; SIGNOFF PASS jse-single, 30
passed; the record check passed on the working build's rows, and the own
checks of both layouts passed (runs/r19_verdict.txt).  The final DEFs equal
the working build's byte for byte: jse 16492899..., jse-single
7c8cf3e9... (SHA-256).  At most about 35 GB were in use on the machine,
with CI running beside it.

CI trial
--------

``.ci/run`` passed from a fresh clone of ab5f314 with an empty HOME in 32
min 39 s (exit 0, at most 7.1 GB in one process).  It ran beside the fresh
clone's ``make signoff`` on the same 15 cores, so its time is longer than
CI alone would take (r18's, alone, was 24 min 43 s).  It covers the
function groups of all three levels, jse's flow at 8 ns to the final
database with sign-off's layout and timing groups at 10 ns and jse-fast's
slack at 8 ns, jse-single's flow through detailed routing, ``--early`` on
every level, the unit and latency checks with their failure runs, the own
checks and ``make test-own-checks``.

Not run: ``--release`` on any level, release 2.0's hand-off views beyond
the LEF that the abstract check reads, the abutment trial, and a
sequential proof of the host change.
