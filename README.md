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
the Charmeuse-JSE releases document describes. Main now carries release 1.1's
function as the base of release 2.0, a 125 MHz speed grade in the same
outline: level `jse` is built from the folded RTL at 100 MHz, level
`jse-fast` judges the same final database with the core clock at 8 ns, and
`jse-single` is built from the same RTL with its own top. The speed work
itself (pipeline stages, clock tree and layout at 8 ns) has not started.

![jse (left) and jse-single (right), routed, at one scale](doc/layouts.png)

jse (left, 2,790 x 2,672 um) and jse-single (right, 2,450 x 1,560 um), at
7.2 um a pixel; `make readme-picture` draws it from the two GDS files.

## Targets and results

Each level is judged by the `signoff` command with the specification's
locked limits compared. The figures are from run r18, in which `make
signoff` rebuilt both layouts from a fresh clone of commit fc2ef87 and
judged all three levels: SIGNOFF PASS for jse and jse-single, and SIGNOFF
OPEN for jse-fast with its setup miss alone listed. jse-single's final DEF
is release 1.2's, byte for byte. jse is a fresh layout of release 1.1's
function; its figures stand beside release 1.1's in the run's record
(runs/r18_main_on_release_1_1.rst).

| target (the specification's) | jse, 100 MHz (r18) | jse-fast, 125 MHz (r18) | jse-single, 100 MHz (r18) |
|---|---|---|---|
| core clock at ss 1.60 V 100 C, 0.3 ns setup uncertainty, 5% OCV | setup +0.884 ns at 10 ns | -1.116 ns at 8 ns, open (pending) | +0.306 ns at 10 ns |
| hold at every corner, 50 ps uncertainty | hold +0.093 ns | +0.093 ns | +0.121 ns |
| receive clocks 74.25 MHz, asynchronous | met in both modes, crossings pass | the same | the same (one receive clock) |
| port budgets: receive 4.7 ns, host 5.0 ns | sdc, constrained, clocks pass | the same at 8 ns | the same |
| approved cell list at every checkpoint | no cell off the list | the same database | no cell off the list |
| L outline, notch about a quarter, under 7 mm2 | L 5.727 mm2, box 7,454,880 um2, notch 23.2% | the same database | L 2.886 mm2, box 3,822,000 um2 (goal), notch 24.5% |
| starting utilization 55% | 55.9% at detailed placement | the same database | 54.9% at placement (r14) |
| receive pins facing the notch, host opposite | as placed, checked | the same database | as placed, checked |
| signals met1 to met4, supplies met4 and met5 | routing passes, 0 router DRC | the same | the same |
| static IR drop at most 3% per rail | 0.90% / 0.76% at 263.3 mW | 1.01% / 0.90% at 297.2 mW | 0.66% / 0.70% at 138.5 mW |
| segment within 3,000 cycles | 1,621 cycles | 1,621 at 8 ns | 1,621 |
| one receive beat a cycle, none dropped | 1.000 beats a cycle, 0 dropped | the same at 8 ns | the same |
| 16 scan chains, none crossing a domain | 2 x 499, 14 x 1,419 to 1,420 | the same database | 499 + 15 x 677 to 680 |
| cells at most 112,000 (jse-single 57,000) | 55,543 | 55,543 | 28,425 |
| DRC, LVS, antennas, slew, load, fanout | all pass | all pass | all pass |
| bench, coverage, mutants, gate-level, equivalence | pass; mutants 29/30, 18/20 | pass at 8 ns; the same | pass; mutants 29/30, 17/20 |

SRAM timing and power rest on typical views and are estimates; sign-off
counts each SRAM at its Liberty power plus 8 mW, which overstates the IR
drop (Charmeuse-JSE releases, section "Power of both releases").

## State

Closed:

- Releases 1.0 (41a3c42), 1.1 (ccdee3a) and 1.2 (jse-single, 17477a9), each signed off and released (runs r09, r13, r17), all three rebuilt from 17477a9 in run r17; their hand-offs built and checked (runs r13, r16, r17).
- Main on release 1.1's function: jse rebuilt in a full flow and signed off, jse-single rebuilt to its released DEF and signed off (run r18).
- The testbench runs at the core period that it is given, and passes at 8 ns on release 1.1's RTL (design review, G4; run r18).
- Wander path latency of release 1.1: L = 31 cycles at 10 and 8 ns, 14 inside the specification's 45 (G1; run r18).

Open (each with its reason in the Charmeuse-JSE releases, section "Open items"):

- jse-fast's setup at ss: -1.116 ns with the core at 8 ns, listed in signoff/pending; the speed work closes it (G2, G3 with it).
- W8: a BAND write within two cycles of a decimated sample filters it with the new band.
- Model and bench gaps: events while beats flow, STATUS F and V, saturation, a full response buffer; the drifting full-rate streams have not been seen to catch a fault that a fixed phase misses.
- Mutants that no run can see: three in jse, four in jse-single.
- Sign-off's RTL check settles 517 (jse) and 260 (jse-single) compare points by random simulation.
- Clock slew at ss is under no limit: 222.4 ps (jse), 227.1 ps (jse-single).
- D1: bus synchronizers' first stages are not kept next to their second stages in the chains.
- SRAM timing and power are estimates; the PHY black box has no supplies; the abutment trial runs no merged DRC, LVS or timing.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`, in about 25
minutes). `make signoff` rebuilds jse and jse-single from the sources and
runs the whole sign-off of jse, jse-fast and jse-single and the own checks
of both layouts (85 minutes in run r18, 30 GB). The Charmeuse-JSE build and test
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
