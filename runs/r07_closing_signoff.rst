Run 7: closing sign-off under the frozen outline
================================================

Commit a915a50, in a fresh clone with the locked limits beside it: ``make
final`` (5.2 minutes from an empty build folder), ``signoff run
signoff/jse.toml --record`` (25 minutes) and ``make own-checks`` (2.4
minutes).  The check lines are in r07_signoff_verdict.txt and the recorded
figures in signoff.csv.

Sign-off ended in SIGNOFF PASS with 29 checks passing, the lock check and
the goals on segment cycles, dropped beats and die area among them.  Every
own check passed: the cell list at every checkpoint, the floorplan and pin
sides (and their failure on the old scan pin places), the scan shift
through all 16 chains, the four-state reset check on RTL and netlist, the
equivalence of the final netlist to the RTL, and the clock slew at every
clock pin.  The figures were recorded again because the layout changed
since run r03: the scan pins moved, and three SRAM clock pins got a second
buffer (run r06).  Each moved by less than 2%.

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - r06
     - r07
   * - setup slack, ss, both modes
     - +0.475 ns
     - +0.463 ns
     - +0.482 ns
   * - hold slack, ff
     - +0.087 ns
     - +0.085 ns
     - +0.087 ns
   * - cell area
     - 1.014 mm2
     - 1.002 mm2
     - 1.005 mm2
   * - wire length
     - 4.48 m
     - 4.43 m
     - 4.46 m
   * - power in the workload
     - 264.6 mW
     - 266.7 mW
     - 266.7 mW
   * - IR drop VPWR / VGND
     - 0.88% / 0.76%
     - 0.89% / 0.76%
     - 0.89% / 0.76%
   * - worst clock pin slew at tt
     - 135.5 ps
     - 226.9 ps (fails the 150 ps rule)
     - 141.8 ps

Worst paths
-----------

Sign-off's per-endpoint slacks (timing/MODE/CORNER/sta.tsv), one line per
register group, with the placed coordinates of the two ends in um.

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - startpoint, endpoint
     - what binds it, where, what would move it
   * - func setup, ss, 1st
     - +0.482
     - ``g_channel1.u_channel1/u_frontend/beat_phase1[0]`` (1,361, 642) to
       ``g_channel1.u_channel1/u_filter/pair_sum[11]`` (1,317, 620)
     - Adder depth: the 13-bit pair sum phase0 + phase1 maps to a ripple
       chain of ten full adders, 0.75 ns each at ss.  It lies in channel
       1's front-end strip beside the notch's right edge, with 50 um of
       wire.  A carry-lookahead form of the sum, or the sum taken in the
       front end's holding stage, would shorten it by several ns.
   * - func setup, ss, 2nd
     - +0.568
     - ``host_out_ready`` (pin at 2,789, 1,904) to
       ``u_host/u_response/out_data[4]`` (2,628, 1,738)
     - Port budget: 5.0 ns outside the block, then the ready's fanout to
       the enables of the 32 data registers and the read pointer, through
       a buffer tree on the right edge.  Registering the ready in a skid
       stage would leave the port path one flop long.
   * - func setup, ss, 3rd
     - +0.597
     - ``u_channel0/u_spectrum/f_coef_b_q[2]`` (1,150, 1,523) to
       ``u_channel0/u_spectrum/u_rotator/b1_low_q[24]`` (1,078, 1,564)
     - Multiplier depth: the rotator's twiddle product, partial products
       and their adder tree in one cycle.  It lies in channel 0's spectrum
       logic between the second row's SRAMs in the upper arm.  A further
       pipeline stage in the product would move it.
   * - shift setup, ss
     - +15.568
     - ``host_out_ready`` to ``u_host/u_response/out_data[4]``
     - The same port path as the 2nd above, at 40 ns with half the cycle
       outside the block.
   * - hold, ff, both modes
     - +0.087
     - ``u_channel0/u_spectrum/r_addr1_q[5]`` (1,222, 1,901) to the scan
       input of ``u_channel0/u_spectrum/u_bank_a_ram/write_addr_q[6]``
       (1,223, 1,961)
     - A scan hop of 60 um with no logic, between flops on two leaves of
       the core tree, held by one hold buffer against the leaves' skew and
       the 50 ps uncertainty.  A larger hold margin in the ECO stage would
       move it.

The next setup paths in ``func`` are channel 0's pair sum (+0.624 ns) and
the host ready into the response read pointer (+0.647 ns).  The worst setup
path through an SRAM is channel 1's ring read data into its capture
register (+1.878 ns), and the worst hold into one is channel 1's bank A
write data at ff (+0.128 ns), so the SRAMs' typical-only views do not bind
the closure, though those two figures are estimates.  The recovery checks
of the core reset's fan-out have 1.6 ns.

IR drop
-------

From sign-off's static analysis with the SRAMs at 8 mW, fed only at the
met5 pins (ir/VPWR.log, ir/VGND.log and the voltage files):

::

    VPWR  Total power 2.67e-01 W  Average IR drop 7.06e-03 V  Worstcase IR drop 1.60e-02 V  Percentage drop 0.89 %
    VGND  Total power 2.67e-01 W  Average IR drop 7.84e-03 V  Worstcase IR drop 1.37e-02 V  Percentage drop 0.76 %
    worst VPWR  u_channel0/u_spectrum/u_bank_b_ram/u_macro vccd1 (1539.39, 1947.95)  1.784045 V
    worst VGND  g_channel1.u_channel1/u_spectrum/u_bank_b_ram/u_macro vssd1 (1676.93, 243.65)  0.013668 V

Both worst points are SRAM supply pins, one in the middle of the upper arm,
farthest from the left and right pins, and one at the bottom of the lower
arm, whose straps are fed from the right edge alone.

Approved cell list
------------------

``make check-cells``, every checkpoint of the same build:

::

    check_cells: PASS: build/jse/synth/jse.v: 28918 cells, 7 macros, all on the approved list
    check_cells: PASS: build/jse/floorplan/jse.def: 55697 cells, 14 macros, all on the approved list
    check_cells: PASS: build/jse/taps/jse.def: 88623 cells, 14 macros, all on the approved list
    check_cells: PASS: build/jse/scan/jse.def: 88623 cells, 14 macros, all on the approved list
    check_cells: PASS: build/jse/place/jse.def: 93841 cells, 14 macros, all on the approved list
    check_cells: PASS: build/jse/detail_place/jse.def: 94440 cells, 14 macros, all on the approved list
    check_cells: PASS: build/jse/cts/jse.def: 104701 cells, 14 macros, all on the approved list
    check_cells: PASS: build/jse/route/jse.def: 111286 cells, 14 macros, all on the approved list
    check_cells: PASS: build/jse/eco/jse.def: 111300 cells, 14 macros, all on the approved list
    check_cells: PASS: build/jse/final/jse.def: 255619 cells, 14 macros, all on the approved list

The macros, pins, pdn and stitch checkpoints passed with the same counts as
the stage before them.  The synthesized netlist is hierarchical, so it
counts each channel's cells once; the final count includes fill and taps.

Surviving mutants
-----------------

Sign-off's mutants check kills 29 of 30 in the "all" set and 18 of 20 in
the "control" set.  The three survivors, the same in runs r03, r06 and r07:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no run sees it
   * - 26 (all), rtl/jse_sync.sv line 22
     - ``g_channel1.u_channel1.u_rx_reset.u_restart_sync.stage2_q``, the
       second stage of the synchronizer that brings ``rx1_rst_n`` into
       ``clk``, loses its asynchronous clear
     - Its input is the first stage, which the same reset holds at 0, so the
       first ``clk`` edge inside ``rst_n`` clears it.  It differs only between
       the fall of ``rst_n`` and that edge (under 10 ns of a 54 ns minimum),
       while everything it feeds is held by ``rst_n``.
   * - 91 (control), rtl/jse_spectrum.sv line 1093
     - ``g_channel1.u_channel1.u_spectrum.host_read3_q``, the third stage of
       the accumulator's host read pipeline, loses its asynchronous clear
     - Its input is held at 0 in reset, so it is 0 from the first edge.  It
       feeds ``read_valid_q``, which ``rst_n`` holds, and the clock-gate
       enable of a data word that is used only with that valid.
   * - 94 (control), rtl/jse_host.sv line 201
     - ``state == S_DECODE`` stuck at 1 in the logic of ``u_host.status``, so
       the status reloads from the header decode in every cycle
     - Equivalent: the header registers change only when leaving the idle
       state, and the status is read only after the decode state has
       loaded the same value.  The sign-off proof cannot decide it because
       the equality holds only on reachable states.

The project's four-state reset check was run on copies of the RTL with
each mutant patched in (outside the repository): it passes on all three,
because the mutant flop is unknown only from the assertion of ``rst_n`` to
the first ``clk`` edge (3.0 to 5.0 ns in that check).  A lost reset on a flop
that the reset does not clear again (``u_host.state``) fails the same check.
So no test was added for them.  Mutant 26 could show only with ``scan_mode``
at 1 and no clock edge during the reset, which is outside functional
operation, and that was not run.
