# Charmeuse-JSE

Charmeuse-JSE is the jitter spectrum and waveform engine of a broadcast
waveform monitor. It measures jitter on two 3G/HD-SDI receive channels at
once: each channel tags every receive beat with its raster position,
high-pass filters the phase error in one of five bands, averages it by line
and frame position into SRAM arrays, and Welch-averages power spectra of
512-sample segments. A host unit takes configuration packets and returns
readout on two 32-bit valid/ready streams. The block is closed flat in
sky130hd on an approved cell list, with 14 SRAM macros in an L-shaped
outline.

Release 2.0 (commit 1a02033) is the current release. One jse layout, built
with the core clock at 8 ns, is signed off at 125 MHz as level `jse-fast`
and at 100 MHz as level `jse`, with the pins and abstract of release 1.1;
the single-channel derivative `jse-single` is built from the same RTL with
its own top and signed off at 100 MHz, with the abstract of release 1.2
(run r20). Releases 1.0 to 1.2 are built from commit 17477a9, release 2.0
from 1a02033, as the Charmeuse-JSE releases document describes.

Main holds release 2.1's power work and three repairs at the host's
commands, not yet released. Every SRAM port and most register groups that
hold their value in most cycles are clock-gated, and the core clock is
distributed by a trunk to taps in each region. A LINE_SCALE write applies
from the next line, a count written at or below what its running average
has done ends the average, and a Welch START in a receive reset is aborted
at once (Charmeuse-JSE releases, section "Main after release 2.0"). On the
same outline, pins and grades it draws 192.1 mW at 8 ns, 179.3 mW at 10 ns
and 96.0 mW in jse-single, against release 2.0's 292.2, 259.2 and 135.9 mW.

![jse (left) and jse-single (right), routed, at one scale](doc/layouts.png)

jse (left, 2,790 x 2,672 um) and jse-single (right, 2,450 x 1,560 um), at
7.2 um a pixel; `make readme-picture` draws it from the two GDS files.

## Targets and results

Each level is judged by the `signoff` command with the specification's
locked limits compared. The figures are main's, from run r27
(runs/r27_fresh_clone.rst): `make signoff` from a fresh clone of commit
de7a965, whole sign-offs of all three levels, with the figures of the
working build's run r26.

| target (the specification's) | jse-fast, 125 MHz | jse, 100 MHz | jse-single, 100 MHz |
|---|---|---|---|
| core clock at ss 1.60 V 100 C, 0.3 ns setup uncertainty, 5% OCV | setup +0.205 ns at 8 ns (release 2.1's floor +0.141 ns, a goal) | +1.321 ns at 10 ns, the same database | +0.905 ns at 10 ns |
| hold at every corner, 50 ps uncertainty | hold +0.082 ns | +0.082 ns | +0.114 ns |
| receive clocks 74.25 MHz, asynchronous | met in both modes, crossings pass | the same | the same (one receive clock) |
| port budgets: receive 4.7 ns, host 5.0 ns | sdc, constrained, clocks pass | the same at 10 ns | the same |
| approved cell list at every checkpoint | no cell off the list | the same database | no cell off the list |
| L outline, notch about a quarter, under 7 mm2 | L 5.727 mm2, box 7,454,880 um2 | the same database | L 2.886 mm2, box 3,822,000 um2 (goal) |
| receive pins facing the notch, host opposite; release 1.1's (1.2's) abstract | checked | the same database | checked |
| signals met1 to met4, supplies met4 and met5 | routing passes, 0 router DRC | the same | the same |
| static IR drop at most 3% per rail | 0.62% / 0.65% | 0.53% / 0.60% | 0.44% / 0.46% |
| power on the workload (release 2.1's goals: 240, 215, 112 mW) | 192.1 mW | 179.3 mW | 96.0 mW |
| segment within 3,000 cycles; no receive beat dropped | 1,621 cycles at 8 ns; 0 dropped | 1,621; 0 | 1,621; 0 |
| 16 scan chains, none crossing a domain | stitched as in release 2.0 | the same database | the same |
| cells at most 112,000 (jse-single 57,000) | 59,745 | 59,745 | 28,606 |
| DRC, LVS, antennas, slew, load, fanout | all pass | all pass | all pass |
| bench, coverage, mutants, gate-level, equivalence | pass at 8 ns; mutants 28/30, 18/20 | pass; the same | pass; mutants 29/30, 17/20 |
| clock-path slew at most 250 ps, tree built to 240 ps (own check, every pin, corner, mode) | 217.7 ps at ss: 22.3 ps inside 240, 32.3 inside 250 | the same database | 232.0 ps at ss: 8.0 ps inside 240, 18.0 inside 250 |

SRAM timing and power rest on typical views and are estimates; sign-off
counts each SRAM at its Liberty power plus 8 mW, which overstates the IR
drop (Charmeuse-JSE releases, section "Power of both releases").

## State

Closed:

- Release 2.0 (1a02033): jse signed off at 125 MHz (jse-fast) and 100 MHz (jse) on one layout, and jse-single at 100 MHz, by `make signoff` and `--release` on each level from a fresh clone (run r20); hand-off views of both grades built and checked, abutment trials with the PHY black box pass.
- Releases 1.0 (41a3c42), 1.1 (ccdee3a) and 1.2 (jse-single, 17477a9), each released (runs r09, r13, r17) and rebuilt from 17477a9 (run r17).
- Main (runs r21 to r27): release 2.1's power work and three repairs at the host's commands, SIGNOFF PASS at every level with the own checks passing, by `make signoff` from a fresh clone of de7a965 (run r27). SRAM port clock gates (design review P1), register group gates and a trunk to a tap in each region (P2); power goals and jse-fast's setup floor met.
- The clock tree (runs/r26_clock_tree.rst, 70e18ca): the lower arm has a tap of its own and its registers arrive 97 ps after the clock's mean at ss; clock gates are copied where their registers lie in clusters apart; each receive clock's root buffer stands beside its pin. The ECO stage's clock repeater step is no longer part of the build or CI: it stands in flow/retired/eco_clock_repeaters.tcl and ran in the ECO stage at commit 5e44ddd.
- The repairs (runs/r24_host_command_repairs.rst): a LINE_SCALE write applies from the next line (d99efc4); a LINE_COUNT, FRAME_COUNT or WELCH_COUNT written at or below what its running average has done ends it, and a Welch START in a receive reset is aborted at once (7b9bde4). Each has a unit test that fails on the fault and passes on the repair (`make unit`, `make test-unit`). They came in through a new layout run from synthesis, so no functional ECO script or patch exists for them.
- Every RTL unit is proven equal to release 2.0's with the three repairs applied to it (`make check-unit-equivalence`), and the SRAM wrappers to release 2.0's (`make check-sram-wrappers`). The own equivalence check proves each final netlist, clock gate copies included (1b4a4dd).
- The host unit is proven equal to release 1.1's (`make check-host-equivalence`), and the abstracts equal releases 1.1's and 1.2's.

Open (each with its reason in the Charmeuse-JSE releases, section "Open items"):

- Main is not released: `--release`, its hand-off views and abutment trials are the next step.
- Clock insertion 5.04 ns at ss against the plan's 4.5 ns (6.07 in release 2.0): registers sit 14 to 20 tree cells deep at about 0.37 ns a stage, and 4.5 ns would take about two stages fewer.
- Thin margins: jse-fast's setup floor is met by 64 ps, and jse-single's worst clock pin is 8 ps inside the 240 ps aim; over run r26's layouts the setup slack at 8 ns moved between +0.144 and +0.334 ns.
- The response queue's entries and about 2,900 registers that load in every cycle stay free.
- The timing models and sign-off time gate inputs that carry one signal one by one; the layout tool, timing them as switching together, finds `host_in_valid`'s hold path 85 ps faster at ss.
- The response queue's slice rests on its unit testbench and the locked bench, without a proof against release 1.1's queue.
- W8: a BAND write within two cycles of a decimated sample filters it with the new band.
- Model and bench gaps: events while beats flow, STATUS F and V, saturation, a full response buffer.
- Surviving mutants: three a level of the earlier kind, and in jse and jse-fast a bypass data bit of the accumulator RAM's wrapper, caught by the SRAM wrapper unit testbench; jse-single's mutant 96 (release 2.0's 98) is caught by the host unit testbench, and its two survivors on gate enables (29, 111) by no test. About 520 (jse) and 260 (jse-single) of sign-off's compare points settled by random simulation; the own check proves each final netlist.
- SRAM timing and power are estimates; the PHY black box has no supplies; the abutment trial runs no merged DRC, LVS or timing.
- CI took 50 minutes from a fresh clone of main, both beside a whole `make signoff` (run r27) and alone (ad2261d, 49 min 41 s), over its 30-minute aim (31 minutes alone in run r20).

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`; 50 minutes from a fresh clone beside a whole sign-off in run r27).
`make signoff` rebuilds jse and jse-single from the sources and runs the
whole sign-off of jse, jse-fast and jse-single and the own checks of both
layouts (112 minutes in run r27, beside CI; a whole sign-off used about 18 GB). `make handoff`
and `make CONFIG=single handoff` then build and check the hand-off views,
and `make abutment-trial` routes them against the PHY black box. The
Charmeuse-JSE build and test document describes what CI covers and every
other target. Build results go to build/, which is not committed.

## Tools

The project needs the `signoff` command, which is its sign-off: a level is
signed off only when the command ends in SIGNOFF PASS. It also needs the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, OpenSTA, Yosys, KLayout,
Python 3 and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros.
tools/ holds everything that names those four tools, and says which tool
runs each step.

## Documents

- [Charmeuse-JSE specification](doc/specification.rst): the plan, numerics, units, clocking, freeze and the derivative
- [Charmeuse-JSE interface](doc/interface.rst): ports, packets, registers and ordering
- [Charmeuse-JSE floorplan](doc/floorplan.rst) and [clocks and resets](doc/clocking.rst)
- [Charmeuse-JSE integration notes](doc/integration.rst): release 2.0's hand-off for chip integration, and what changed from releases 1.1 and 1.2
- [Charmeuse-JSE design review](doc/design_review.rst)
- [Charmeuse-JSE releases](doc/releases.rst): releases 1.0 to 2.0, how to build them, power, open items
- [Charmeuse-JSE build and test](doc/building.rst): CI, sign-off and every make target

runs/ holds the table of runs, a record of each run that decided something,
and the recorded sign-off figures.
