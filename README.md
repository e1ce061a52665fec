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

![Routed layout of jse](doc/layout.png)

## Targets and results

The block is signed off. The release run r09, from a fresh clone of commit
41a3c42 with the specification's locked limits beside it, ended in SIGNOFF
PASS both in `make signoff` and in `signoff run --release` (30 checks
passing; frozen, rebuilt, levels and faults not applicable), and the
project's own checks passed on the same layout. The figures below come from
run r09 unless a row names another. They equal those of the closing run r07
(commit a915a50, the same design files), whose record in runs/ gives the
worst paths, the IR report's worst points and the cell-list check at every
checkpoint.

| target (the specification's) | measured | state |
|---|---|---|
| core clock 100 MHz at ss 1.60 V 100 C, 0.3 ns setup uncertainty, 5% OCV | setup slack +0.482 ns over func and shift, extracted | met |
| hold at every corner, 50 ps uncertainty | hold slack +0.087 ns | met |
| receive clocks 74.25 MHz, asynchronous to the core and each other | met in both modes; crossings check passes | met |
| port budgets: receive 4.7 ns, host 5.0 ns each way | sdc, constrained and clocks checks pass | met |
| approved cell list at every checkpoint | no instance off the list at synthesis and every layout stage to the final DEF | met |
| L outline, notch about a quarter, under 7 mm2, fixed at RTL freeze | L 5.727 mm2 in the 2,790 x 2,672 um box of the freeze (die area 7,454,880 um2), notch 23.2% of the box | met |
| starting utilization 55% | 55.1% at placement with scan flops in | met |
| receive pins on the notch's inner edges, host streams opposite the notch | receive pins on the notch edges, host pins on the right edge, the receive chains' scan ports on the outer edges beside the notch | met |
| signals on met1 to met4, supplies on met4 and met5 | routing check passes, no router DRC violation | met |
| static IR drop at most 3% per rail, SRAMs at 8 mW | 0.89% VPWR, 0.76% VGND at 267 mW, fed only at the met5 strap ends | met |
| segment transform and accumulate within 3,000 cycles | 1,621 cycles (bench workload) | met |
| one receive beat per core cycle, no beat dropped | 1.000 beats a cycle (fullrate), 0 dropped (workload) | met |
| 16 scan chains, none crossing a domain, wide registers clock-gated | 16 chains shift through (499, 499, 14 x 1,419 or 1,420 flops) | met |
| cells at most 112,000 | 55,675 synthesized | met |
| DRC, LVS, antennas, slew, load and fanout | all pass | met |
| bench, coverage, mutants, gate-level simulation, equivalence | all pass; mutants 29 of 30 and 18 of 20 | met |

Figures are estimates where they rest on the SRAMs' typical-only views: every
path through an SRAM is timed with its typical view and a 10% derate, and
the SRAMs' power is the 8 mW that the specification assigns.

## State

Closed: every target above, at commit a915a50 (run r07) and in release 1.0
(commit 41a3c42, run r09). RTL freeze is declared in the specification,
section "RTL freeze", and the RTL has not changed since. The hand-off views
are built and checked by `make handoff` (runs r08 and r09).

Open, and listed in doc/design_review.rst and runs/:

- `CHANNELS` = 1 is simulated (`make bench-size1`: ABSENT on every
  channel-1 request, the status order, and a short channel-0 workload
  against the model) and built through placement and scan stitching (`make
  size1`, run r04), but not routed or signed off.
- W1: the band filter's load from the first decimated sample after a restart
  is in effect a zero start. Results stay right because the settle count
  covers it.
- The reference model takes band events, ENABLE and beats lost at the
  receive FIFO, and `band_change` and `overrun` compare with it bin for bin,
  but each places its events at known beats. A band event or ENABLE change
  while beats flow, which beats the FIFO drops after the first loss, and a
  timing reference code split by a loss are checked by property and count,
  or not at all. Whether a Welch average starts on the block boundary at
  which SETTLED rises is not settled by the specification; the bench allows
  one block there.
- Three mutants survive that no run can see: two lost resets on flops that
  the reset clears again within its first clock edge, and one equivalent
  status decode (run r07's record names them and gives the reasons).
- Sign-off's RTL-to-netlist check settles 514 of its 63,445 compare points
  (halfband partial sums of channel 1) by 20,000 random cycles rather than
  by proof (runs r07 and r09; 513 in r06). The project's own equivalence
  check proves the final netlist equal to the RTL.
- The SRAM timing and power are estimates (typical views only, 8 mW each).
- The PHY black box stands in for the PHY's abstract: no supply pins, a
  full obstruction.

## Release 1.0

Release 1.0 is commit 41a3c42. Its design files (RTL, constraints, flow
and sign-off configuration) are those of run r07, which signed the block
off. From a fresh clone of the release commit (run r09), `make signoff`
and `signoff run signoff/jse.toml --release` both ended in SIGNOFF PASS
with 30 checks passing and the own checks passing, every recorded figure
repeated run r07's exactly (the final DEF had the same checksum), and
`make handoff` and `make abutment-trial` built and checked every hand-off
view. Later commits add only the records of that run.

Closed for the release:

- every target in the table above, signed off (run r07), with the
  specification's locked limits compared;
- the receive chains' scan ports on outer edges beside the notch, held there
  by the floorplan check;
- the reference model with band events, ENABLE and lost beats, and the
  bench comparing against it; the size-1 bench;
- the hand-off views (run r08): an SDC for each mode that loads on its own
  and times sign-off's worst slack within 5 ps at ss and ff, timing models
  within 10 ps of the block's port timing on the optimistic side at each
  corner, parasitics extracted as sign-off extracts them, an abstract with
  slots to the notch pins, and the PHY black box, routed together in the
  abutment trial with no router DRC violation and every pin joined;
- doc/integration.rst, with everything the chip needs to place, clock,
  power, test and time the block.

Open, with reasons: the items listed under State. None of them is a
sign-off item, and signoff/pending is empty.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
model's self-checks, the function group of sign-off (bench, coverage,
mutants), the unit testbenches, the size-1 testbench, the layout flow at
full size through detailed routing, the ECO stage and extraction, early
sign-off on the placed database, sign-off's layout and timing groups, and
the project's own checks. It took 15 minutes from a fresh clone of commit
fb7ffd4 with an empty HOME.

| command | what it does |
|---|---|
| `make place` | approved cell kit, synthesis, floorplan through detailed placement |
| `make final` | clock tree, routing, ECO, fill, extraction, GDS and picture |
| `make views` | hand-off views: LEF, Liberty per corner, netlist, SPEF, an SDC for each mode, pin order, PHY black box |
| `make own-checks` | cell list, floorplan and pin sides, scan shift, four-state reset, equivalence, clock slew |
| `make bench-size1` | the testbench at `CHANNELS` = 1 |
| `make size1` | the size parameter at 1, through placement and the scan shift check |
| `make handoff` | GDS, views, timing, IR and cell-list reports, the hand-off SDC and model checks |
| `make abutment-trial` | the hand-off abstract and PHY black box routed in a small top |
| `make signoff` | everything to GDS, then the whole sign-off and the own checks |

Build results go to build/, which is not committed. A whole sign-off needs
about 30 GB of memory and 30 minutes. `make handoff` needs the whole
sign-off run of the same layout in build/signoff/jse.

## Tools

The project needs the `signoff` command (its sign-off), the synthesis,
layout, simulation and equivalence tools named in tools/README.rst,
Verilator, OpenROAD, OpenSTA, KLayout, Python 3 and the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros. tools/ holds everything that names
those four tools, and says which tool runs each step.

## Documents

doc/specification.rst (the plan: numerics, units, clocking and freeze),
doc/interface.rst (ports, packets, registers and ordering),
doc/floorplan.rst, doc/clocking.rst, doc/integration.rst (for chip
integration) and doc/design_review.rst. runs/ holds the table of runs, a
record of each run that decided something, and the recorded sign-off
figures.
