Run 10: release 1.1's ECO on release 1.0's final database
=========================================================

The working tree of commit 7bca5c4 (the bench patch then had the first three
passes of ``restart_settle``; the layout script wrote its hand-off reports to
another folder, which changes no shape), in the main checkout: ``make final``
rebuilt release 1.0 (4.6 minutes; its final DEF had the same checksum on both
builds of the session), ``make eco1`` ran the ECO (synthesis of the patched
RTL 4 s, cone edits 3 s, layout stage 24 s, GDS and picture 33 s), ``signoff
run signoff/jse-eco1.toml`` took 24 minutes and ``make eco1-own-checks`` 1.6
minutes.  Release 1.0 was signed off again in the same session as run r11.

What the ECO did
----------------

The patched RTL synthesizes to 55,543 cells, 154 fewer than release 1.0's
55,697, although only the band filter changed: synthesis restructures well
beyond the change.  That is why the ECO brings in cones and not the new
netlist.  ``eco/changed_registers.txt`` names the registers whose next state
the patch changes (``load_pending``, ``settle_count[23:0]`` and the new
``startup_count[2:0]`` of each band filter, 56 in all), and
``eco/cone_patch.py`` copies their fan-in cones from the flattened patched
netlist: 250 cells and 250 nets, bounded by 62 leaf nets, every one of them a
register output (the halfband's ``out_valid``, the channel's
``band_event_q``, the restart synchronizer, the band filter's own registers).
``build/eco1/cones.json`` holds the counts.

The ECO stage (``eco/eco1_layout.tcl``) then

* made the six new flops as scan flops on the clock, reset and scan enable of
  ``settle_count[0]`` in their band filter, and stitched them into its chain
  just ahead of it (chains 8 and 11, each 3 flops longer);
* copied the cones, moved the 56 data pins onto them and swept the 201
  released cells that lost every load (195 in the band filters, 6 in the
  channels, among them three repair buffers of the old cones);
* placed the new cells at the mean of their pins with every released cell
  locked; the legalizer moved none of them, and the farthest new cell ended
  132.6 um from its start;
* rerouted the touched nets and extracted.  The cones come from synthesis at
  the smallest sizes with no buffers, and their registers lie up to a
  millimetre apart in the released placement (``load_pending`` of channel 0
  at x = 856 um, its ``settle_count`` around x = 1,600 um), so the first
  round missed setup by 12.18 ns on its own extraction;
* repaired only the new logic, with every released cell and untouched net
  held: 25 slew and 15 capacitance faults mended by 26 buffers, after which
  setup was +0.375 ns and hold +0.088 ns on its own extraction, and the
  settle count paths of the new logic kept +0.38 ns at ss;
* found no antenna violation and no router DRC violation, filled, extracted
  and wrote the netlist, DEF and GDS.

Sign-off
--------

Every group ran on the patched RTL and the ECO's layout.  30 checks passed;
``record`` failed because runs/signoff.csv had no row for ``jse-eco1`` yet
(run r12 records them), and rebuilt, levels and faults did not apply.  The
frozen check and the ECO goals, against release 1.0's final DEF, with ``-v``
(the same layout, rerun with ``--only frozen,goals`` for the item lines; the
other goals need figures that only a whole run measures):

::

    PASS  frozen       7 of 7 items passed, 87 s
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: placement: frozen.except allows 201 changes
            note: clock_tree: frozen.except allows 6 changes
            pass cells_moved: 0 (at most 0)
            pass cells_added: 468 (at most 768)
            pass nets_rerouted: 1245 (at most 1472)
    figures: cells_added=468 cells_removed=201 cells_resized=0 cells_moved=0 nets_rerouted=1245

The goals set in the configuration from the cones' size (at most 768 cells
added, 1,472 nets rerouted, 0 moved) held.  The first trial of the stage
(without repair) had already been routed when these ceilings were written,
with 468 cells added and 1,245 nets rerouted by sign-off's count; the
ceilings follow the formula in signoff/jse-eco1.toml and were not fitted to
that trial.  Sign-off counts 1,245 rerouted nets against the stage's 543
touched nets, because the router also moved the wires of neighbouring nets.
The 468 added cells are the 250 cone cells, 6 flops, 26 repair buffers and
186 fill cells in the gaps around them.

Release 1.0 (run r11) against release 1.1 (this run):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, r11
     - release 1.1, r10
   * - setup slack, ss, func / shift
     - +0.482 / +15.568 ns
     - +0.480 / +15.566 ns
   * - hold slack, ff
     - +0.087 ns
     - +0.088 ns
   * - cells synthesized (sign-off's count)
     - 55,697
     - 55,543 (the patched RTL's own synthesis)
   * - registers
     - 20,867
     - 20,873
   * - cell area
     - 1.0052 mm2
     - 1.0067 mm2
   * - wire length
     - 4.455 m
     - 4.479 m
   * - cells added / removed / moved
     - -
     - 468 / 201 / 0
   * - nets rerouted
     - -
     - 1,245
   * - power in the workload
     - 266.7 mW
     - 266.8 mW
   * - IR drop VPWR / VGND
     - 0.89% / 0.76%
     - 0.89% / 0.76%
   * - worst clock pin slew at tt (own check)
     - 141.8 ps
     - 141.8 ps
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

The mutant survivors are release 1.0's three (26, 91 and 94, run r07); none
lies in the patched band filter.

Own checks
----------

``make eco1-own-checks`` passed: the cell list on the patched synthesis and
the ECO's DEF; the scan shift through all 16 chains, held to the ECO's stitch
report (chains 8 and 11 at 1,422 and 1,423 flops); the four-state reset check
on the patched RTL and the ECO's netlist; the equivalence check, which proved
the ECO's final netlist equal to the patched RTL (``Verdict: EQUIVALENT``);
the clock slew at every clock pin, every corner and mode (141.8 ps at tt
against the 150 ps rule); and the [frozen] table against the ECO's lists.
``make test-eco1-checks`` showed each of them failing on a bad input: the
table with one swept cell left out, a register pattern that matches nothing,
the ECO's netlist against release 1.0's stitch report (``chain 8: 1422 flops
in the netlist, 1419 in the stitch report``), and the ECO's netlist against
the frozen RTL (``Verdict: NOT-EQUIVALENT``).

Not checked here: the floorplan check, which is not repeated for the ECO
(sign-off's frozen check holds the outline, pins and every released cell's
place).
