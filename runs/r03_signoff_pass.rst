Run 3: sign-off after the ECO stage
===================================

Commit 7936514, ``make final`` (9.6 minutes from an empty build folder),
then ``signoff run signoff/jse.toml --record`` (27 minutes).  The check lines
are in r03_signoff_verdict.txt beside this file and the recorded figures in
signoff.csv.

Run r02 failed antenna, electrical, mutants and record.  Between the two runs:

* the testbench gained the ``overrun`` run, which killed five of the
  surviving mutants and one more in control logic;
* ports are buffered before placement, and repair keeps 30% of the slew
  limit and 20% of the load limit in hand;
* an ECO stage between route and finish takes its antenna list from
  OpenROAD's check on the routed DEF and adds diodes beside the violating
  sinks (16, 4, 2, 0 nets over three rounds, 113 diodes), and repairs slew on
  extracted parasitics.  The layout tool's own check had passed every net
  because the kit's cell LEF gives the diode's pin a gate area as well as
  diffusion, so its repair added too few diodes.  Five slew pins sat on the
  constant scan_mode net, which the layout tool does not time and the
  sign-off timer does.

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r03
   * - verdict
     - FAIL, 26 passing
     - PASS, 29 passing
   * - antenna nets
     - 12
     - 0
   * - pins over 1 ns slew at ss
     - 13
     - 0
   * - unbuffered ports
     - 2
     - 0
   * - mutants, all / control
     - 25 of 30 / passed
     - 29 of 30 / 18 of 20
   * - setup / hold slack
     - +0.382 / +0.081 ns
     - +0.475 / +0.087 ns
   * - IR drop VPWR / VGND
     - 0.89% / 0.77%
     - 0.88% / 0.76%
   * - standard-cell area
     - 0.998 mm2
     - 1.014 mm2

The own checks (cell list at every checkpoint, floorplan, scan shift through
all 16 chains, four-state reset check on the RTL and the synthesized netlist,
equivalence of the final netlist to the RTL, clock slew at every clock pin)
passed on the same layout.  The SDC sets no clock-path slew limit, so the
clock-slew check holds the sign-off rule of 150 ps at typical; the worst of
28,064 clock pins was 135.5 ps at typical (channel 1's accumulator SRAM
clock pin), 221.4 ps at ss and 100.4 ps at ff, measured in both modes.  A whole ``make ci`` from a fresh
clone passed in 22 minutes.

Not run: the size parameter at ``CHANNELS`` = 1 (linted only), and the
hand-off views were built in a copy of this flow (``make handoff``), not in
this run's folder.
