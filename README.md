# Charmeuse-JSE

Charmeuse-JSE is the jitter spectrum and waveform engine of a broadcast
waveform monitor. It measures jitter on two 3G/HD-SDI receive channels at
once: each channel tags every receive beat with its raster position,
high-pass filters the phase error in one of five bands (10 Hz to 100 kHz),
averages it by line and frame position into SRAM arrays, and Welch-averages
power spectra of 512-sample segments. A host unit takes configuration
packets and returns readout on two 32-bit valid/ready streams. The block is
closed flat in sky130hd at 100 MHz on an approved cell list, with 14 SRAM
macros in an L-shaped outline.

Release 1.1 is release 1.0's routed layout with one functional ECO: after
a channel restart the band filter now loads its state up to the first
decimated sample that holds received beats alone, so a host can program a
short SETTLE. The two-channel hand-off views are built from release 1.1.
The single-channel derivative `jse-single` (top module `jse_single`) is
release 1.1's function at `CHANNELS` = 1, hardened in its own, smaller L
with seven SRAMs.

| release 1.1 | jse-single |
|---|---|
| ![Routed layout of release 1.1](doc/layout_release_1_1.png) | ![Routed layout of jse-single](doc/layout_single.png) |

The pictures are drawn by scripts/layout_picture.py from each GDS (release
1.1's from `make eco1`, the layout of run r12; jse-single's from `make
single-final`, the layout of run r15), each scaled to its own box: jse's is
2,790 x 2,672 um, jse-single's 2,450 x 1,560 um.

## Targets and results

Each configuration is signed off by the `signoff` command with the
specification's locked limits compared, and each meets every target below.
The figures are from run r16, a fresh clone of commit 698bc7a in which
`make signoff` rebuilt and signed off all three and ran their own checks;
each equals the recorded figure of run r13 (both releases, release 1.1 at
commit ccdee3a) or run r15 (jse-single). Release 1.0 is commit 41a3c42.
The Charmeuse-JSE releases document gives the history.

| target (the specification's) | release 1.0 (r16, 698bc7a) | release 1.1 (r16, 698bc7a) | jse-single (r16, 698bc7a) |
|---|---|---|---|
| core clock 100 MHz at ss 1.60 V 100 C, 0.3 ns setup uncertainty, 5% OCV | setup slack +0.482 ns | +0.480 ns | setup slack +0.306 ns |
| hold at every corner, 50 ps uncertainty | hold slack +0.087 ns | +0.088 ns | hold slack +0.121 ns |
| receive clocks 74.25 MHz, asynchronous to the core and each other | met in both modes; crossings check passes | the same | met in both modes (one receive clock); crossings check passes |
| port budgets: receive 4.7 ns, host 5.0 ns each way | sdc, constrained and clocks checks pass | the same | sdc, constrained and clocks checks pass |
| approved cell list at every checkpoint | no instance off the list at synthesis and every layout stage | the same on the patched synthesis and the ECO's DEF | no instance off the list at synthesis and every layout stage |
| L outline, notch about a quarter, under 7 mm2, fixed at RTL freeze | L 5.727 mm2 in the 2,790 x 2,672 um box (die area 7,454,880 um2), notch 23.2% of the box | unchanged (frozen check: outline, pins, pin order) | L 2.886 mm2 in the 2,450 x 1,560 um box (die area 3,822,000 um2), notch 24.5% |
| starting utilization 55% | 55.2% at placement with scan flops in (r01b, f2d403f); the floorplan check holds it within 5 points | no released cell moved | 54.9% at placement with scan flops in (r14) |
| receive pins on the notch's inner edges, host streams opposite the notch | as placed, with the receive chains' scan ports on the outer edges beside the notch | unchanged | `rx0_*` on the notch's top edge toward the corner, host streams and chain 1 to 15 scan ports on the right edge |
| signals on met1 to met4, supplies on met4 and met5 | routing check passes, no router DRC violation | the same | routing check passes, no router DRC violation |
| static IR drop at most 3% per rail, SRAMs at 8 mW | 0.89% VPWR, 0.76% VGND at 266.7 mW (148.2 mA a rail) | 0.89%, 0.76% at 266.8 mW | 0.66% VPWR, 0.70% VGND at 138.5 mW (76.9 mA a rail) |
| segment transform and accumulate within 3,000 cycles | 1,621 cycles (bench workload) | 1,621 cycles | 1,621 cycles |
| one receive beat per core cycle, no beat dropped | 1.000 beats a cycle, 0 dropped | the same | 1.000 beats a cycle, 0 dropped |
| 16 scan chains, none crossing a domain, wide registers clock-gated | 16 chains shift through (499, 499, 14 x 1,419 or 1,420 flops) | chains 8 and 11 three flops longer (1,422 and 1,423) | 16 chains shift through (499 on rx0_clk, 15 x 677 to 680 on clk) |
| cells at most 112,000 (jse-single 57,000) | 55,697 synthesized | 55,543 (the patched RTL's synthesis) | 28,425 synthesized |
| DRC, LVS, antennas, slew, load and fanout | all pass | all pass | all pass |
| bench, coverage, mutants, gate-level simulation, equivalence | all pass; mutants 29 of 30 and 18 of 20 | all pass on the patched RTL; mutants 29 of 30 and 18 of 20 | all pass on `jse_single`; mutants 29 of 30 and 17 of 20 |
| ECO (release 1.1's own goals) | - | 0 released cells moved; 468 cells added (at most 768); 1,245 nets rerouted (at most 1,472) | - |

Figures that rest on the SRAMs' typical-only views are estimates. Sign-off
counts each SRAM at its Liberty power plus the specification's 8 mW, so the
IR drop above is measured at a higher current than the specification's
basis and overstates the drop. The Charmeuse-JSE releases document,
section "Power of both releases", gives the split.

## State

Closed: every target above, in release 1.0 (runs r07, r09, r11, r13 and
r16), in release 1.1 (runs r12, r13 and r16) and in jse-single (runs r14,
r15 and r16). W1 of the design review is fixed by release 1.1 and closed
there. The RTL of release 1.0 is frozen and unchanged; release 1.1's change
stands as patches in eco/, applied by make to a copy, and jse-single adds
only its own top (rtl/single/jse_single.sv). The hand-off views of all
three are built and checked by `make handoff`, `make eco1-handoff` and
`make CONFIG=single handoff`.

Open (the design review and runs/ give the details):

- jse-single's outline is not yet a goal of its locked limits; the release
  run with `--release` follows once it is. Its bounding box is 3,822,000
  um2 (`die_area_um2`, 2,450 x 1,560 um) and its L 2,886,000 um2.
- W8: BAND's coefficient reaches the band filter a cycle before its band
  event, so a write that meets a decimated sample within two cycles filters
  that one sample with the new band. The interface states it; no test
  reaches it. All three configurations.
- The reference model takes band events, ENABLE and beats lost at the
  receive FIFO, and `band_change` and `overrun` compare with it bin for bin,
  but each places its events at known beats. A band event or ENABLE change
  while beats flow, which beats the FIFO drops after the first loss, and a
  timing reference code split by a loss are checked by property and count,
  or not at all. Whether a Welch average starts on the block boundary at
  which SETTLED rises is not settled by the specification; the bench allows
  one block there. No RTL run moves the input's offset while ENABLE is 0
  (W6 is covered by model self-checks).
- Three mutants survive that no run can see, in both releases: two lost
  resets on flops that the reset clears again within its first clock edge,
  and one equivalent status decode (run r07's record names them). In
  jse-single three survive for the same kinds of reason (run r15's record).
- The bench checks no STATUS F or V bit (F is 0 in every case) and reaches
  no raster or accumulator saturation and no full response buffer, in all
  three configurations.
- Sign-off's RTL-to-netlist check settles about 520 of its 63,000 compare
  points (halfband partial sums of channel 1) by 20,000 random cycles rather
  than by proof (514 in r11, 520 in r12), and 260 of 32,491 in jse-single
  (r15). The project's own equivalence check proves each final netlist
  equal to its RTL.
- The constraints set no clock-path slew limit, so the clock slew check
  holds sign-off's 150 ps rule at tt alone; at ss the worst clock pin
  reaches 232.7 ps in jse (the core tree's root buffer) and 227.1 ps in
  jse-single (an SRAM clock pin), which no limit covers.
- The scan stitcher keeps a synchronizer's first stage next to its second
  for single-bit synchronizers only (D1 of the design review): bus
  synchronizers' first stages may lead to other flops. No chain ends on a
  first stage. Matching them would reorder release 1.0's chains.
- The SRAM timing and power are estimates (typical views only). Sign-off
  counts each SRAM at its Liberty power plus 8 mW, not at 8 mW.
- The PHY black box stands in for the PHY's abstract: no supply pins, a
  full obstruction. The abutment trial routes it against each release's
  views but runs no DRC or LVS on a merged GDS and no timing across the
  boundary.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`. For release
1.0 it runs the model's self-checks, the function group of sign-off (bench,
coverage, mutants), the unit testbenches, the layout flow at full size
through detailed routing, the flow's own ECO stage and extraction, early
sign-off on the placed database, sign-off's layout and timing groups, and
the project's own checks. For release 1.1 it runs the function group of
`signoff/jse-eco1.toml` on the patched RTL, the new bench run against the
frozen RTL (`make eco1-bench-first`), the release 1.1 unit testbench, the
ECO stage on CI's routed release 1.0, and the own checks on the ECO's
netlist and layout. For jse-single it runs its testbench with the tampered
case (`make bench-single`), its flow through detailed routing, early
sign-off on its placed database and its function group (`make ci-single`).
CI passed in 28 minutes 55 seconds from a fresh clone of commit 62be579
with an empty HOME. Left out of CI for time, and run by `make signoff`:
sign-off's layout and timing groups on release 1.1's ECO (`make
ci-eco1-layout`; with them CI took 34 minutes at commit 343cfac), the
failure tests of release 1.1's own checks (`make test-eco1-checks`), and
jse-single's layout sign-off beyond the early run, its own checks and its
hand-off.

| command | what it does |
|---|---|
| `make place`, `make final` | release 1.0: approved cell kit, synthesis, floorplan through detailed placement; then clock tree, routing, the flow's ECO stage, fill, extraction, GDS and picture |
| `make eco1` | release 1.1: patched sources, their synthesis, the cone edits and the ECO stage on release 1.0's final database, GDS and picture |
| `make single-final` | jse-single: release 1.1's patched sources with its top, synthesis and the whole flow to GDS in build/single (`make CONFIG=single TARGET` runs any flow or check target for it) |
| `make views`, `make eco1-views`, `make CONFIG=single views` | hand-off views: LEF, Liberty per corner, netlist, SPEF, an SDC for each mode, pin order, PHY black box |
| `make own-checks`, `make eco1-own-checks`, `make CONFIG=single own-checks` | cell list, floorplan and pin sides, scan shift, four-state reset, equivalence to the configuration's RTL, clock slew, and the [frozen] table (release 1.1) |
| `make test-eco1-checks` | release 1.1's own checks, each on a bad input where it must fail |
| `make unit-1-1` | release 1.1's receive-path unit testbench on the patched sources |
| `make bench-single` | jse-single's testbench: the cases held to the model, the workload, and the tampered case that must fail |
| `make handoff`, `make eco1-handoff`, `make CONFIG=single handoff` | GDS, views, timing, IR and cell-list reports, the hand-off SDC and model checks |
| `make eco1-views-compare` | release 1.1's abstract, pin order and PHY black box against release 1.0's |
| `make abutment-trial`, `make eco1-abutment-trial`, `make CONFIG=single abutment-trial` | the hand-off abstract and PHY black box routed in a small top |
| `make signoff` | release 1.0 to GDS and its whole sign-off, the ECO and release 1.1's whole sign-off, jse-single to GDS and its whole sign-off, then the own checks of all three |

Build results go to build/, which is not committed. A whole sign-off needs
about 30 GB of memory and 12 to 25 minutes, and `make signoff` runs three,
one after the other. The hand-offs need the whole sign-off run of the same
layout in build/signoff/jse, build/signoff/jse-eco1 and
build/signoff/single.

## Tools

The project needs the `signoff` command, which is its sign-off: a level is
signed off only when the command ends in SIGNOFF PASS. It also needs the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, OpenSTA, KLayout,
Python 3 and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros.
tools/ holds everything that names those four tools, and says which tool
runs each step.

## Documents

- [Charmeuse-JSE specification](doc/specification.rst): the plan, with numerics, units, clocking, freeze and the single-channel derivative
- [Charmeuse-JSE interface](doc/interface.rst): ports, packets, registers and ordering
- [Charmeuse-JSE floorplan](doc/floorplan.rst)
- [Charmeuse-JSE clocks and resets](doc/clocking.rst)
- [Charmeuse-JSE integration notes](doc/integration.rst): for chip integration
- [Charmeuse-JSE design review](doc/design_review.rst)
- [Charmeuse-JSE releases](doc/releases.rst): release 1.0, release 1.1 and jse-single

eco/ holds release 1.1's patches, its design file and the ECO's scripts.
runs/ holds the table of runs, a record of each run that decided something,
and the recorded sign-off figures of both releases.
