Run 9: release 1.0 from a fresh clone
=====================================

Commit 41a3c42, the release commit, cloned afresh with the locked limits
beside the clone and an empty build folder.  In that clone, one after the
other: ``make signoff`` (29.4 minutes: the flow from synthesis to GDS, the
whole sign-off and the own checks), ``signoff run signoff/jse.toml
--release --out build/signoff/release`` (23.1 minutes), ``make handoff``
(8.1 minutes) and ``make abutment-trial`` (under a second).  The check lines
are in r09_make_signoff_verdict.txt and r09_release_verdict.txt.

Both sign-off runs ended in SIGNOFF PASS with 30 checks passing, the lock
check, the goals and the record among them: every one of the 18 recorded
figures repeated run r07's within 2%, and in fact exactly, since the final
DEF had the same checksum as r07's.  The release run found nothing open
(no pending list exists).  The own checks passed: the cell list at every
checkpoint, the floorplan and pin sides with the old scan pin places
refused, the scan shift through all 16 chains (2,872 shift cycles), the
four-state reset check on RTL and netlist, equivalence of the final netlist
to the RTL (exit 0) and the clock slew at every clock pin (141.8 ps worst at
typical).

::

    make signoff:  SIGNOFF PASS jse: 30 passed; not applicable: frozen, rebuilt, levels, faults
    --release:     SIGNOFF PASS jse: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make handoff`` built every view of the hand-off and passed its checks,
with the same figures as run r08: both SDC files within 1.6 ps of
sign-off's worst slack at ss and ff and every endpoint within 5.3 ps, the
three timing models within 7.5 ps of the block's port timing, and the IR,
timing, cell-list, SDC-check and model-check reports packed.  The abutment
trial on those views passed with no router DRC violation, 480 of 480 signal
pins and 22 of 22 supply pin shapes of each net joined.

.. list-table::
   :header-rows: 1

   * - figure
     - r07 (a915a50)
     - r09 (41a3c42)
   * - setup / hold slack
     - +0.482 / +0.087 ns
     - +0.482 / +0.087 ns
   * - IR drop VPWR / VGND
     - 0.89% / 0.76%
     - 0.89% / 0.76%
   * - power in the workload
     - 266.7 mW
     - 266.7 mW
   * - cell area, wire length
     - 1.005 mm2, 4.46 m
     - 1.005 mm2, 4.46 m

Not run here: the CI command, which passed from a fresh clone of commit
fb7ffd4 (same design files) in 15 minutes, and the bad-input cases of the
hand-off checks, which run r08 showed.
