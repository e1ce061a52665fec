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

Figures come from the whole sign-off run of commit a77153d (run r02 in
runs/), except where a row names another run.

| target (the specification's) | measured | state |
|---|---|---|
| core clock 100 MHz at ss 1.60 V 100 C, 0.3 ns setup uncertainty, 5% OCV | setup slack +0.382 ns, func and shift, extracted | met |
| hold at every corner, 50 ps uncertainty | hold slack +0.081 ns | met |
| receive clocks 74.25 MHz, asynchronous | met in both modes; crossings check passes | met |
| port budgets: receive 4.7 ns, host 5.0 ns each way | sdc and clocks checks pass | met |
| approved cell list at every checkpoint | no instance off the list (synthesis and every layout stage) | met |
| L outline, notch about a quarter, under 7 mm2 | L 5.727 mm2 in a 2,790 x 2,672 um box, notch 23.2% | met |
| starting utilization 55% | 55.2% at placement with scan flops in (r01b) | met |
| signals on met1 to met4, supplies on met4 and met5 | routing check passes | met |
| static IR drop at most 3% per rail, SRAMs at 8 mW | 0.89% VPWR, 0.77% VGND, 265 mW in all | met |
| segment transform and accumulate within 3,000 cycles | 1,621 cycles (bench workload) | met |
| one receive beat per core cycle, no beat dropped | 1.000 beats a cycle (fullrate), 0 dropped (workload) | met |
| 16 scan chains, none crossing a domain | 16 chains shift through (499, 499, 14 x 1,419 or 1,420 flops) | met |
| DRC and LVS | KLayout DRC clean, LVS clean | met |
| antenna rules | 12 nets over on met4 | open |
| slew, capacitance, fanout, port buffers | 13 pins over 1 ns at ss, two ports unbuffered (5 pins after r02's fixes) | open |
| mutants 85% and 70% | 25 of 30 in r02; 29 of 30 and 18 of 20 with the overrun run | met since |

## State

The design is not signed off. Its last whole sign-off run (r02) ended in
SIGNOFF FAIL with 26 checks passing; the open items are listed in
signoff/pending with their figures, and the records in runs/ say what was
done about each. RTL freeze is declared in the specification, section
"RTL freeze".

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
model's self-checks, the function group of sign-off (bench, coverage,
mutants), the unit testbenches, the layout flow at full size through
detailed routing and extraction, early sign-off on the placed database,
sign-off's layout and timing groups, and the project's own checks.

| command | what it does |
|---|---|
| `make place` | approved cell kit, synthesis, floorplan through detailed placement |
| `make final` | clock tree, routing, fill, extraction, GDS and picture |
| `make views` | hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make own-checks` | cell list, floorplan, scan shift, four-state reset, equivalence, clock slew |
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
doc/floorplan.rst, doc/clocking.rst and doc/design_review.rst.
