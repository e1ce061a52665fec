Run 6: whole sign-off with the scan pins moved
==============================================

Commit 65b1575, in a fresh clone with the locked limits beside it: ``make
final`` (6.3 minutes from an empty build folder), ``signoff run
signoff/jse.toml --record`` (29 minutes) and ``make own-checks``.  The check
lines are in r06_signoff_verdict.txt.

Since run r05 the limits took the outline as a goal on die area and lowered
the cell ceiling to 112,000, the receive chains' scan ports moved from the
notch edges to the left and bottom edges beside the notch, the model and
bench gained band events, ENABLE and dropped beats, and the size-1 bench
came in.

Sign-off ended in SIGNOFF PASS with 29 checks passing, the lock check and
the die-area goal among them.  A first layout-only check of the same layout
before this run, with ten diodes a pin and round in the ECO stage, had
failed antenna on one net: the clock pin of channel 1's frame_ram1, at the
end of a 492 um wire from the buffer beside its tree leaf, asked for 16 um2
of diffusion.  The ECO stage was then allowed up to 60 diodes a pin and put
48 there in one round, which is the layout signed off here.

The own checks passed except the clock slew check.  Those diodes, and the
long wire, left that SRAM clock pin at 226.9 ps at typical, against the
150 ps rule that the check holds (the SDC sets no clock-path limit), and
each diode pin on the net at 170.3 ps:

::

    tt_025C_1v80  func     28866      226.9      150.0  g_channel1.u_channel1/u_averager/u_frame_ram1/u_macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
        over: eco_diode_1_10/DIODE                                                     170.3 ps  sky130_fd_sc_hd__diode_2
    check_clock_slew: 51 pins over 150.0 ps at tt_025C_1v80 func
    check_clock_slew: FAIL

The cause is the long wire into the SRAM's small clock gate, which the tree
step gives a buffer of its own beside the leaf.  Beyond 200 um such a wire
now ends on a second buffer set beside the SRAM, whose larger gate takes
the wire, and the diode limit is back at ten.  Three SRAM clock pins get
one (223, 492 and 524 um from their leaves).  Run r07 signs off the result.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off
     - PASS, 29 checks; setup +0.463 ns, hold +0.085 ns; IR 0.89% / 0.76%
   * - cell list at every checkpoint
     - pass, synthesis to final DEF
   * - floorplan, pin sides, old pin places refused
     - pass
   * - scan shift, 16 chains
     - pass, 2,872 shift cycles
   * - four-state reset check, RTL and netlist
     - pass
   * - equivalence of the final netlist to the RTL
     - pass (exit 0)
   * - clock slew at every clock pin
     - FAIL, 51 pins over 150 ps at tt
