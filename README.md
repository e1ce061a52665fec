# Charmeuse-JSE

Charmeuse-JSE is the jitter spectrum and waveform engine of a broadcast
waveform monitor. It measures jitter on two 3G/HD-SDI receive channels at
once: each channel tags every receive beat with its raster position,
high-pass filters the phase error in one of five bands, averages it by line
and frame position into SRAM arrays, and Welch-averages power spectra of
512-sample segments. A host unit takes configuration packets and returns
readout on two 32-bit valid/ready streams. The block is closed flat in
sky130hd at 100 MHz on an approved cell list, with 14 SRAM macros in an
L-shaped outline.

Releases 1.0, 1.1 and 1.2 (the single-channel derivative `jse-single`) are
signed off, and all three are built from commit 17477a9, release 1.2's, as
the Charmeuse-JSE releases document describes. Main carries release 2.0, a
125 MHz speed grade in the same outline with the same pins and abstract:
jse is laid out with the core clock at 8 ns, and its one final database is
signed off at 125 MHz as level `jse-fast` and at 100 MHz as level `jse`.
`jse-single` is built from the same RTL with its own top at 100 MHz.
Release 2.0 itself (its release run, hand-off views and abutment trial) is
not made yet.

![jse (left) and jse-single (right), routed, at one scale](doc/layouts.png)

jse (left, 2,790 x 2,672 um) and jse-single (right, 2,450 x 1,560 um), at
7.2 um a pixel; `make readme-picture` draws it from the two GDS files.

## Targets and results

Each level is judged by the `signoff` command with the specification's
locked limits compared. The figures are from run r19, in which `make
signoff` rebuilt both layouts from a fresh clone of commit 96d1ea2 in 79
minutes and judged all three levels: SIGNOFF PASS for jse-fast, jse and jse-single, with no
pending list. Its record (runs/r19_speed_grade.rst) gives the trial at 8 ns
and the figures against run r18.

| target (the specification's) | jse-fast, 125 MHz (r19) | jse, 100 MHz (r19) | jse-single, 100 MHz (r19) |
|---|---|---|---|
| core clock at ss 1.60 V 100 C, 0.3 ns setup uncertainty, 5% OCV | setup +0.141 ns at 8 ns | +1.359 ns at 10 ns, the same database | +0.884 ns at 10 ns |
| hold at every corner, 50 ps uncertainty | hold +0.105 ns | +0.105 ns | +0.082 ns |
| receive clocks 74.25 MHz, asynchronous | met in both modes, crossings pass | the same | the same (one receive clock) |
| port budgets: receive 4.7 ns, host 5.0 ns | sdc, constrained, clocks pass; port skew 0.265 ns | the same at 10 ns | the same |
| approved cell list at every checkpoint | no cell off the list | the same database | no cell off the list |
| L outline, notch about a quarter, under 7 mm2 | L 5.727 mm2, box 7,454,880 um2, notch 23.2% | the same database | L 2.886 mm2, box 3,822,000 um2 (goal), notch 24.5% |
| starting utilization 55% | 56.2% at detailed placement | the same database | 55% at detailed placement |
| receive pins facing the notch, host opposite; abstract of release 1.1 (1.2) | as placed, checked; LEF equal to release 1.1's | the same database | as placed; LEF equal to release 1.2's |
| signals met1 to met4, supplies met4 and met5 | routing passes, 0 router DRC | the same | the same |
| static IR drop at most 3% per rail | 0.98% / 0.89% at 292.2 mW | 0.88% / 0.75% at 259.2 mW | 0.65% / 0.70% at 135.9 mW |
| segment within 3,000 cycles | 1,621 cycles at 8 ns | 1,621 | 1,621 |
| one receive beat a cycle, none dropped | 1.000 beats a cycle, 0 dropped | the same at 10 ns | the same |
| 16 scan chains, none crossing a domain | 2 x 499, 13 x 1,422 and 1 x 1,423 | the same database | 499 + 15 x 679 to 683 |
| cells at most 112,000 (jse-single 57,000) | 59,833 | 59,833 | 28,444 |
| DRC, LVS, antennas, slew, load, fanout | all pass | all pass | all pass |
| bench, coverage, mutants, gate-level, equivalence | pass at 8 ns; mutants 29/30, 18/20 | pass; the same | pass; mutants 29/30, 18/20 |
| clock-path slew at most 250 ps (own check, every pin, corner, mode) | 249.8 ps at ss | the same database | 240.2 ps at ss |

SRAM timing and power rest on typical views and are estimates; sign-off
counts each SRAM at its Liberty power plus 8 mW, which overstates the IR
drop (Charmeuse-JSE releases, section "Power of both releases").

## State

Closed:

- Releases 1.0 (41a3c42), 1.1 (ccdee3a) and 1.2 (jse-single, 17477a9), each signed off and released (runs r09, r13, r17), all three rebuilt from 17477a9 in run r17; their hand-offs built and checked (runs r13, r16, r17).
- The speed grade: one jse layout at 8 ns signed off at 125 and 100 MHz, jse-single at 100 MHz from the same RTL (run r19); the trial and its classes are in the run's record.
- Host register slice (design review, G3) and the clock tree budget at 8 ns with its 250 ps clock-path slew limit checked at every pin, corner and mode (G2).
- Wander path latency L = 31 cycles and segment time 1,621 cycles at 10 and 8 ns (G1); the bench runs at the period it is given (G4).
- Scan chains keep every synchronizer's first stage ahead of its second (D1); the abstract equals release 1.1's (release 1.2's for jse-single), by the own check.

Open (each with its reason in the Charmeuse-JSE releases, section "Open items"):

- Release 2.0's release run, hand-off views and abutment trial are not made.
- Thin margins at 8 ns: setup +0.141 ns, the worst clock tree pin 249.8 ps of 250; the tree's depth moves the host port paths by about 0.1 ns between layouts.
- The host's payload count change rests on benches; a bounded sequential check timed out.
- W8: a BAND write within two cycles of a decimated sample filters it with the new band.
- Model and bench gaps: events while beats flow, STATUS F and V, saturation, a full response buffer; the drifting full-rate streams have not been seen to catch a fault that a fixed phase misses.
- Mutants that no run can see: three in jse and three in jse-single; about 520 (jse) and 260 (jse-single) compare points settled by random simulation.
- SRAM timing and power are estimates; the PHY black box has no supplies; the abutment trial runs no merged DRC, LVS or timing.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`; 32 minutes from a fresh clone in run r19, beside a `make signoff`).
`make signoff` rebuilds jse and jse-single from the sources and runs the
whole sign-off of jse, jse-fast and jse-single and the own checks of both
layouts (79 minutes in run r19; a whole sign-off used about 18 GB). The Charmeuse-JSE build and test
document describes what CI covers and every other target (layout stages,
hand-off views, own checks, abutment trial). Build results go to build/,
which is not committed.

## Tools

The project needs the `signoff` command, which is its sign-off: a level is
signed off only when the command ends in SIGNOFF PASS. It also needs the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, OpenSTA, KLayout, Python 3
and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros. tools/
holds everything that names those four tools, and says which tool runs each
step.

## Documents

- [Charmeuse-JSE specification](doc/specification.rst): the plan, numerics, units, clocking, freeze and the derivative
- [Charmeuse-JSE interface](doc/interface.rst): ports, packets, registers and ordering
- [Charmeuse-JSE floorplan](doc/floorplan.rst) and [clocks and resets](doc/clocking.rst)
- [Charmeuse-JSE integration notes](doc/integration.rst): for chip integration
- [Charmeuse-JSE design review](doc/design_review.rst)
- [Charmeuse-JSE releases](doc/releases.rst): releases 1.0, 1.1 and 1.2, how to build them, main as release 2.0's base, power, open items
- [Charmeuse-JSE build and test](doc/building.rst): CI, sign-off and every make target

runs/ holds the table of runs, a record of each run that decided something,
and the recorded sign-off figures.
