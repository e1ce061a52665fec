Run 11: release 1.0 signed off again beside the ECO
===================================================

Commit 7bca5c4, main checkout: release 1.0's design files are those of the
release commit 41a3c42.  ``make final`` rebuilt release 1.0 from the sources
in 4.6 minutes, and its final DEF had the same checksum on both builds of the
session (``fda14906...``).  ``signoff run signoff/jse.toml`` took 23.5
minutes and ended in SIGNOFF PASS with 30 checks passing (frozen, rebuilt,
levels and faults not applicable), the record check among them: all 18
recorded figures lay within 2% of runs/signoff.csv, and each equals run r07's
(setup +0.482 ns, hold +0.087 ns, 266.7 mW, IR drop 0.89% VPWR and 0.76%
VGND).

This is the start database of release 1.1's ECO (run r10) and the release
1.0 column of its before-and-after table.  Its power report gave the split
of the workload's power that doc/integration.rst now states.
