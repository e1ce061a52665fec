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

Release 1.0 is the block as first signed off. Release 1.1 is its routed
layout with one functional ECO in the band filter, and the two-channel
hand-off views are built from it. Release 1.2 is the single-channel
derivative `jse-single` (top module `jse_single`): release 1.1's function
at `CHANNELS` = 1 in its own, smaller L with seven SRAMs.

![Release 1.1 (left) and jse-single (right), routed, at one scale](doc/layouts.png)

Release 1.1 (left, 2,790 x 2,672 um) and jse-single (right, 2,450 x 1,560
um), at 7.2 um a pixel; `make readme-picture` draws it from the two GDS files.

## Targets and results

Each configuration is signed off by the `signoff` command with the
specification's locked limits compared. The figures are from run r17, a
fresh clone of commit 17477a9 (release 1.2) in which `make signoff` rebuilt
and signed off all three and `--release` passed for jse-single; each equals
the recorded figure of run r13 (both releases) or r15 (jse-single).

| target (the specification's) | release 1.0 (r17, 17477a9) | release 1.1 (r17, 17477a9) | jse-single, release 1.2 (r17, 17477a9) |
|---|---|---|---|
| 100 MHz at ss 1.60 V 100 C, 0.3 ns setup uncertainty, 5% OCV | setup +0.482 ns | +0.480 ns | +0.306 ns |
| hold at every corner, 50 ps uncertainty | hold +0.087 ns | +0.088 ns | +0.121 ns |
| receive clocks 74.25 MHz, asynchronous | met in both modes, crossings pass | the same | the same (one receive clock) |
| port budgets: receive 4.7 ns, host 5.0 ns | sdc, constrained, clocks pass | the same | the same |
| approved cell list at every checkpoint | no cell off the list | the same | the same |
| L outline, notch about a quarter, under 7 mm2 | L 5.727 mm2, box 7,454,880 um2, notch 23.2% | unchanged (frozen check) | L 2.886 mm2, box 3,822,000 um2 (goal), notch 24.5% |
| starting utilization 55% | 55.2% at placement (r01b) | no released cell moved | 54.9% at placement (r14) |
| receive pins facing the notch, host opposite | as placed, checked | unchanged | as placed, checked |
| signals met1 to met4, supplies met4 and met5 | routing passes, 0 router DRC | the same | the same |
| static IR drop at most 3% per rail | 0.89% / 0.76% at 266.7 mW | 0.89% / 0.76% at 266.8 mW | 0.66% / 0.70% at 138.5 mW |
| segment within 3,000 cycles | 1,621 cycles | 1,621 | 1,621 |
| one receive beat a cycle, none dropped | 1.000 beats a cycle, 0 dropped | the same | the same |
| 16 scan chains, none crossing a domain | 2 x 499, 14 x 1,419 to 1,420 | chains 8 and 11 at 1,422 and 1,423 | 499 + 15 x 677 to 680 |
| cells at most 112,000 (jse-single 57,000) | 55,697 | 55,543 | 28,425 |
| DRC, LVS, antennas, slew, load, fanout | all pass | all pass | all pass |
| bench, coverage, mutants, gate-level, equivalence | pass; mutants 29/30, 18/20 | the same | pass; mutants 29/30, 17/20 |
| ECO goals (release 1.1's own) | - | 0 cells moved, 468 added, 1,245 nets rerouted | - |

SRAM timing and power rest on typical views and are estimates; sign-off
counts each SRAM at its Liberty power plus 8 mW, which overstates the IR
drop (Charmeuse-JSE releases, section "Power of both releases").

## State

Closed:

- Release 1.0, commit 41a3c42: every target above (runs r07, r09, r11, r13, r16, r17).
- Release 1.1, commit ccdee3a: W1 fixed by the ECO, every target (runs r12, r13, r16, r17).
- Release 1.2 (jse-single), commit 17477a9: every target, the outline a locked goal, `--release` passed (runs r14, r15, r17).
- Hand-off views of all three built and checked, abutment trials pass (runs r08, r13, r16, r17).

Open (each with its reason in the Charmeuse-JSE releases, section "Open items"):

- W8: a BAND write within two cycles of a decimated sample filters it with the new band.
- Model and bench gaps: events while beats flow, STATUS F and V, saturation, a full response buffer.
- Mutants that no run can see: three in each release, four in jse-single.
- Sign-off's RTL check settles 520 (jse) and 260 (jse-single) compare points by random simulation.
- Clock slew at ss is under no limit: 232.7 ps (jse), 227.1 ps (jse-single).
- D1: bus synchronizers' first stages are not kept next to their second stages in the chains.
- SRAM timing and power are estimates; the PHY black box has no supplies; the abutment trial runs no merged DRC, LVS or timing.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`, in about 26
minutes). `make signoff` rebuilds all three configurations from the sources,
runs each one's whole sign-off and its own checks (about 80 minutes, 30 GB).
The Charmeuse-JSE build and test document describes what CI covers and
every other target (layout stages, hand-off views, own checks, abutment
trial). Build results go to build/, which is not committed.

## Tools

The project needs the `signoff` command, which is its sign-off: a
configuration is signed off only when the command ends in SIGNOFF PASS. It
also needs the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, OpenSTA, KLayout,
Python 3 and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros.
tools/ holds everything that names those four tools, and says which tool
runs each step.

## Documents

- [Charmeuse-JSE specification](doc/specification.rst): the plan, numerics, units, clocking, freeze and the derivative
- [Charmeuse-JSE interface](doc/interface.rst): ports, packets, registers and ordering
- [Charmeuse-JSE floorplan](doc/floorplan.rst) and [clocks and resets](doc/clocking.rst)
- [Charmeuse-JSE integration notes](doc/integration.rst): for chip integration
- [Charmeuse-JSE design review](doc/design_review.rst)
- [Charmeuse-JSE releases](doc/releases.rst): releases 1.0, 1.1 and 1.2, power, open items
- [Charmeuse-JSE build and test](doc/building.rst): CI, sign-off and every make target

eco/ holds release 1.1's patches and the ECO's scripts; runs/ holds the
table of runs, a record of each run that decided something, and the
recorded sign-off figures.
