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

The block is signed off: the whole sign-off run r03 of commit 7936514 ended
in SIGNOFF PASS (29 checks passing; frozen, rebuilt, levels, faults and
record not applicable), and the project's own checks pass on the same
layout. `make signoff` from a fresh clone of commit 412c719 (run r05) gave
SIGNOFF PASS again, with every recorded figure within 2% of run r03's.
Figures come from run r03 unless a row names another.

| target (the specification's) | measured | state |
|---|---|---|
| core clock 100 MHz at ss 1.60 V 100 C, 0.3 ns setup uncertainty, 5% OCV | setup slack +0.475 ns over func and shift, extracted | met |
| hold at every corner, 50 ps uncertainty | hold slack +0.087 ns | met |
| receive clocks 74.25 MHz, asynchronous to the core and each other | met in both modes; crossings check passes | met |
| port budgets: receive 4.7 ns, host 5.0 ns each way | sdc, constrained and clocks checks pass | met |
| approved cell list at every checkpoint | no instance off the list at synthesis and every layout stage to the final DEF | met |
| L outline, notch about a quarter, under 7 mm2 | L 5.727 mm2 in a 2,790 x 2,672 um box, notch 23.2% of the box | met |
| starting utilization 55% | 55.2% at placement with scan flops in (r01b); 55.0% on this layout | met |
| signals on met1 to met4, supplies on met4 and met5 | routing check passes, no router DRC violation | met |
| static IR drop at most 3% per rail, SRAMs at 8 mW | 0.88% VPWR, 0.76% VGND at 265 mW, fed only at the met5 strap ends | met |
| segment transform and accumulate within 3,000 cycles | 1,621 cycles (bench workload) | met |
| one receive beat per core cycle, no beat dropped | 1.000 beats a cycle (fullrate), 0 dropped (workload) | met |
| 16 scan chains, none crossing a domain, wide registers clock-gated | 16 chains shift through (499, 499, 14 x 1,419 or 1,420 flops) | met |
| DRC, LVS, antennas, slew, load and fanout | all pass | met |
| bench, coverage, mutants, gate-level simulation, equivalence | all pass; mutants 29 of 30 and 18 of 20 | met |

Figures are estimates where they rest on the SRAMs' typical-only views: every
path through an SRAM is timed with its typical view and a 10% derate, and
the SRAMs' power is the 8 mW that the specification assigns.

## State

Closed: the specification's targets above, at commit 7936514 (run r03).
RTL freeze is declared in the specification, section "RTL freeze".

Open, and listed in doc/design_review.rst and runs/: the size parameter at
``CHANNELS`` = 1 is built through placement and scan stitching (`make
size1`, run r04, all 16 chains shift) but not routed or signed off; the
band filter's load from the first decimated sample after a restart is in
effect a zero start (W1); the model has no band events, dropped beats or
ENABLE, so those paths are checked by property and exact counts in the
bench; three mutants survive that no test at the pins can see (two lost
resets on flops that the reset clears again, one equivalent status
decode).

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
model's self-checks, the function group of sign-off (bench, coverage,
mutants), the unit testbenches, the layout flow at full size through
detailed routing, the ECO stage and extraction, early sign-off on the placed
database, sign-off's layout and timing groups, and the project's own checks.
It took 22 minutes on this machine.

| command | what it does |
|---|---|
| `make place` | approved cell kit, synthesis, floorplan through detailed placement |
| `make final` | clock tree, routing, fill, extraction, GDS and picture |
| `make views` | hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make own-checks` | cell list, floorplan, scan shift, four-state reset, equivalence, clock slew |
| `make size1` | the size parameter at 1, through placement and the scan shift check |
| `make handoff` | GDS, views, pin order, PHY black box, timing, IR and cell-list reports |
| `make signoff` | everything to GDS, then the whole sign-off and the own checks |

Build results go to build/, which is not committed. A whole sign-off needs
about 30 GB of memory and 35 minutes.

## Tools

The project needs the `signoff` command (its sign-off), the synthesis,
layout, simulation and equivalence tools named in tools/README.rst,
Verilator, OpenROAD, KLayout, Python 3 and the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros. tools/ holds everything that names
those four tools.

## Documents

doc/specification.rst (the plan: numerics, units, clocking and freeze),
doc/interface.rst (ports, packets, registers and ordering),
doc/floorplan.rst, doc/clocking.rst, doc/integration.rst and
doc/design_review.rst. runs/ holds the table of runs, a record of each run
that decided something, and the recorded sign-off figures.
