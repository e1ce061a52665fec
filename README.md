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
short SETTLE. The hand-off views are built from release 1.1.

![Routed layout of release 1.1](doc/layout_release_1_1.png)

The picture is drawn by scripts/layout_picture.py from release 1.1's GDS
(`make eco1`, the layout of run r12); at this scale it cannot be told from
release 1.0's (doc/layout.png).

## Targets and results

Both releases are signed off by the `signoff` command with the
specification's locked limits compared. Release 1.1 is commit ccdee3a. In
its release run r13, from a fresh clone with the locked limits beside it,
`make signoff` built release 1.0 and signed it off (SIGNOFF PASS, 30
checks), built release 1.1 by the ECO and signed it off (SIGNOFF PASS, 31
checks, frozen, the ECO goals and record among them), and ran the own
checks of both, all passing; `signoff run signoff/jse-eco1.toml --release`
then passed with nothing open. Release 1.0 is commit 41a3c42 (runs r07 and
r09), and its design files are unchanged since. The figures below are from
run r13 (commit ccdee3a); each equals the recorded figures of run r11 for
release 1.0 (commit 7bca5c4, the same as r07) and run r12 for release 1.1
(commit 6b4e8ee). runs/ holds their records.

| target (the specification's) | release 1.0 (r13, ccdee3a) | release 1.1 (r13, ccdee3a) | state |
|---|---|---|---|
| core clock 100 MHz at ss 1.60 V 100 C, 0.3 ns setup uncertainty, 5% OCV | setup slack +0.482 ns | +0.480 ns | met |
| hold at every corner, 50 ps uncertainty | hold slack +0.087 ns | +0.088 ns | met |
| receive clocks 74.25 MHz, asynchronous to the core and each other | met in both modes; crossings check passes | the same | met |
| port budgets: receive 4.7 ns, host 5.0 ns each way | sdc, constrained and clocks checks pass | the same | met |
| approved cell list at every checkpoint | no instance off the list at synthesis and every layout stage | the same on the patched synthesis and the ECO's DEF | met |
| L outline, notch about a quarter, under 7 mm2, fixed at RTL freeze | L 5.727 mm2 in the 2,790 x 2,672 um box (die area 7,454,880 um2), notch 23.2% of the box | unchanged (frozen check: outline, pins, pin order) | met |
| starting utilization 55% | 55.1% at placement with scan flops in | no released cell moved | met |
| receive pins on the notch's inner edges, host streams opposite the notch | as placed, with the receive chains' scan ports on the outer edges beside the notch | unchanged | met |
| signals on met1 to met4, supplies on met4 and met5 | routing check passes, no router DRC violation | the same | met |
| static IR drop at most 3% per rail, SRAMs at 8 mW | 0.89% VPWR, 0.76% VGND at 266.7 mW (148.2 mA a rail) | 0.89%, 0.76% at 266.8 mW | met, conservatively (see below) |
| segment transform and accumulate within 3,000 cycles | 1,621 cycles (bench workload) | 1,621 cycles | met |
| one receive beat per core cycle, no beat dropped | 1.000 beats a cycle, 0 dropped | the same | met |
| 16 scan chains, none crossing a domain, wide registers clock-gated | 16 chains shift through (499, 499, 14 x 1,419 or 1,420 flops) | chains 8 and 11 three flops longer (1,422 and 1,423) | met |
| cells at most 112,000 | 55,675 synthesized | 55,521 (the patched RTL's synthesis) | met |
| DRC, LVS, antennas, slew, load and fanout | all pass | all pass | met |
| bench, coverage, mutants, gate-level simulation, equivalence | all pass; mutants 29 of 30 and 18 of 20 | all pass on the patched RTL; mutants 29 of 30 and 18 of 20 | met |
| ECO (release 1.1's own goals) | - | 0 released cells moved; 468 cells added (at most 768); 1,245 nets rerouted (at most 1,472) | met |

Figures are estimates where they rest on the SRAMs' typical-only views.
Every path through an SRAM is timed with its typical view and a 10% derate.
Sign-off counts each SRAM at its own Liberty power (3.8 to 5.5 mW, nearly
all clock-pin energy) plus the specification's 8 mW, so 176.0 mW of the
266.7 mW is SRAM power. The IR drop is therefore measured at 148.2 mA a
rail, where 8 mW per SRAM would give 112.6 mA, and it overstates the drop
on the specification's basis. The integration notes, section "Power", give
the split for both releases.

| power in the workload (mW) | release 1.0 (r11, 7bca5c4) | release 1.1 (r10, 7bca5c4; r12 and r13 equal) |
|---|---|---|
| logic | 5.15 | 5.18 |
| clock network | 41.60 | 41.61 |
| registers | 43.99 | 44.02 |
| SRAMs, Liberty | 64.01 | 64.01 |
| SRAMs, 14 x 8 mW added by sign-off | 112.00 | 112.00 |
| total | 266.75 | 266.83 |

## State

Closed: every target above, in release 1.0 (runs r07, r09, r11, r13) and
in release 1.1 (runs r12 and r13). W1 of the design review is fixed by
release 1.1 and closed there. The
RTL of release 1.0 is frozen and unchanged; release 1.1's change stands as
patches in eco/, applied by make to a copy. The hand-off views of both
releases are built and checked by `make handoff` and `make eco1-handoff`.

Open, and listed in doc/design_review.rst and runs/:

- `CHANNELS` = 1 is simulated (`make bench-size1`: ABSENT on every
  channel-1 request, the status order, and a short channel-0 workload
  against the model) and built through placement and scan stitching (`make
  size1`, run r04), but not routed or signed off, in either release. The
  size-1 bench and its case are release 1.0's.
- W8: BAND's coefficient reaches the band filter a cycle before its band
  event, so a write that meets a decimated sample within two cycles filters
  that one sample with the new band. The interface states it; no test
  reaches it. Both releases.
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
  and one equivalent status decode (run r07's record names them).
- Sign-off's RTL-to-netlist check settles about 520 of its 63,000 compare
  points (halfband partial sums of channel 1) by 20,000 random cycles rather
  than by proof (514 in r11, 520 in r12). The project's own equivalence
  check proves each final netlist equal to its RTL.
- The SRAM timing and power are estimates (typical views only). Sign-off
  counts each SRAM at its Liberty power plus 8 mW, not at 8 mW.
- The PHY black box stands in for the PHY's abstract: no supply pins, a
  full obstruction. The abutment trial routes it against each release's
  views but runs no DRC or LVS on a merged GDS and no timing across the
  boundary.

## Release 1.1

Release 1.1 fixes W1: in release 1.0 the band filter loads its state from
v[0] after a channel restart, which is still the CIC and halfband start-up
transient, so the load is in effect a start from zero. Release 1.1 loads
from every sample up to v[6], the first formed from received beats alone,
and counts SETTLE from v[6] (specification, "Band filter and settling",
with the settling length a host may program, derived for bands 0 and 4).
The change reached the block as a late functional fix does after hand-off:

- eco/band_filter_load.patch is the RTL change: a three-bit start-up count
  in each band filter, and two conditions. make applies it, with the bench
  and unit testbench patches, to a copy in build/eco1/src; rtl/, the
  constraints and the flow scripts are release 1.0's and unchanged, so `make
  final` still builds release 1.0 first.
- `make eco1` synthesizes the patched RTL, copies the fan-in cones of the
  56 changed registers (250 cells) into release 1.0's final database by
  register name, sweeps the 201 cells that lost their loads, stitches the
  six new scan flops into their chains, places the new cells with every
  released cell locked, repairs only the new logic, reroutes the touched
  nets, checks antennas, fills, extracts and writes the GDS (run r10).
- signoff/jse-eco1.toml signs it off with the same locked limits, a
  [frozen] table against release 1.0's final DEF (ports, pins, pin order,
  outline, placement and clock tree kept, the swept cells and new flops
  listed with their reason) and the ECO's own goals.
- The release 1.1 bench adds the run `restart_settle`, which fails on the
  frozen RTL and passes on the patched one; the model takes the release
  (model/jse_model.py), and the release 1.1 cases are in
  tests/cases/release_1_1. Release 1.0's bench, model behaviour and cases are
  unchanged and still test release 1.0.
- A review of the change worked cases through it and found W2 to W8 (text
  and tests, no RTL fault), each settled in the specification or interface
  and covered by a test, except W8.
- The hand-off views of release 1.1 pass the same SDC and model checks as
  release 1.0's, and its abstract, pin order and PHY black box equal release
  1.0's line for line; the abutment trial passes on them.

Release 1.1 is commit ccdee3a. From a fresh clone of it (run r13), `make
signoff` signed off both releases and ran their own checks, the release
run of `signoff/jse-eco1.toml` passed with nothing open, `make handoff` and
`make eco1-handoff` built and checked both releases' views, `make
eco1-views-compare` found release 1.1's abstract, pin order and PHY black
box equal to release 1.0's, and the abutment trial passed on each. Later
commits add the records of that run and the test that shows the new bench
run failing on the frozen RTL (`make eco1-bench-first`).

## Release 1.0

Release 1.0 is commit 41a3c42. Its design files (RTL, constraints, flow
and sign-off configuration) are those of run r07, which signed the block
off. From a fresh clone of the release commit (run r09), `make signoff`
and `signoff run signoff/jse.toml --release` both ended in SIGNOFF PASS
with 30 checks passing and the own checks passing, every recorded figure
repeated run r07's exactly (the final DEF had the same checksum), and
`make handoff` and `make abutment-trial` built and checked every hand-off
view. The commit after it adds only the records of that run; release 1.1
then leaves release 1.0's design files as they are.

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

The test command is `make ci`, which CI runs through `.ci/run`. For release
1.0 it runs the model's self-checks, the function group of sign-off (bench,
coverage, mutants), the unit testbenches, the size-1 testbench, the layout
flow at full size through detailed routing, the flow's own ECO stage and
extraction, early sign-off on the placed database, sign-off's layout and
timing groups, and the project's own checks. For release 1.1 it then runs
the function group of `signoff/jse-eco1.toml` on the patched RTL, the new
bench run against the frozen RTL (`make eco1-bench-first`), the release 1.1
unit testbench, the ECO stage on CI's routed release 1.0, and the own
checks on the ECO's netlist and layout. It passed in 24 minutes from a fresh
clone of commit 616993f with an empty HOME. Sign-off's layout and timing
groups on the ECO (`make ci-eco1-layout`) and the failure tests of release
1.1's own checks (`make test-eco1-checks`) stay out of CI, because with
them CI took 34 minutes (commit 343cfac); `make signoff` runs the ECO's
whole sign-off, and run r13 ran the failure tests.

| command | what it does |
|---|---|
| `make place` | approved cell kit, synthesis, floorplan through detailed placement |
| `make final` | release 1.0: clock tree, routing, the flow's ECO stage, fill, extraction, GDS and picture |
| `make eco1` | release 1.1: patched sources, their synthesis, the cone edits and the ECO stage on release 1.0's final database, GDS and picture |
| `make views`, `make eco1-views` | hand-off views: LEF, Liberty per corner, netlist, SPEF, an SDC for each mode, pin order, PHY black box |
| `make own-checks`, `make eco1-own-checks` | cell list, floorplan and pin sides (release 1.0), scan shift, four-state reset, equivalence to the release's RTL, clock slew, and the [frozen] table (release 1.1) |
| `make test-eco1-checks` | release 1.1's own checks, each on a bad input where it must fail |
| `make unit-1-1` | release 1.1's receive-path unit testbench on the patched sources |
| `make bench-size1` | the testbench at `CHANNELS` = 1 |
| `make size1` | the size parameter at 1, through placement and the scan shift check |
| `make handoff`, `make eco1-handoff` | GDS, views, timing, IR and cell-list reports, the hand-off SDC and model checks |
| `make eco1-views-compare` | release 1.1's abstract, pin order and PHY black box against release 1.0's |
| `make abutment-trial`, `make eco1-abutment-trial` | the hand-off abstract and PHY black box routed in a small top |
| `make signoff` | release 1.0 to GDS and its whole sign-off, the ECO and release 1.1's whole sign-off, then the own checks of both |

Build results go to build/, which is not committed. A whole sign-off needs
about 30 GB of memory and 25 minutes, and `make signoff` runs two, one
after the other. `make handoff` and `make eco1-handoff` need the whole
sign-off run of the same layout in build/signoff/jse and
build/signoff/jse-eco1.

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
integration) and doc/design_review.rst. eco/ holds release 1.1's patches,
its design file and the ECO's scripts. runs/ holds the table of runs, a
record of each run that decided something, and the recorded sign-off
figures of both releases.
