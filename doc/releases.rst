Charmeuse-JSE releases
======================

Charmeuse-JSE has four releases, each signed off by the ``signoff``
command with the specification's locked limits compared.  Release 1.0 is the
two-channel block as it was first signed off.  Release 1.1 is release 1.0's
routed layout with one functional ECO in the band filter.  Release 1.2 is
the single-channel derivative ``jse-single``, which takes release 1.1's
function to one channel in its own outline.  These three are built from
commit 17477a9, release 1.2's release commit, and the files and make
targets that their sections name are that commit's.  Release 2.0 is the
125 MHz speed grade of the two-channel block with release 1.1's function,
signed off at 125 and 100 MHz on one layout, and jse-single on the same
RTL; it is built from main.  The last section lists what stays open, with
the reasons.

Release 1.0
-----------

Release 1.0 is commit 41a3c42.  Its design files (RTL, constraints, flow and
sign-off configuration) are those of run r07, which signed the block off.
From a fresh clone of the release commit (run r09), ``make signoff`` and
``signoff run signoff/jse.toml --release`` both ended in SIGNOFF PASS with 30
checks passing and the own checks passing.  Every recorded figure repeated
run r07's exactly, since the final DEF had the same checksum, and ``make
handoff`` and ``make abutment-trial`` built and checked every hand-off view.
The commit after it adds only the records of that run, and release 1.1 then
leaves release 1.0's design files as they are.  Run r11 (commit 7bca5c4,
release 1.0's design files) built release 1.0 again and recorded the same
figures.

Closed for the release:

* every target of the README's table, signed off (run r07) with the
  specification's locked limits compared;
* the receive chains' scan ports on outer edges beside the notch, held there
  by the floorplan check;
* the reference model with band events, ENABLE and lost beats, and the bench
  comparing against it, and the size-1 bench;
* the hand-off views (run r08), namely an SDC for each mode that loads on its
  own and times sign-off's worst slack within 5 ps at ss and ff, timing
  models within 10 ps of the block's port timing on the optimistic side at
  each corner, parasitics extracted as sign-off extracts them, an abstract
  with slots to the notch pins, and the PHY black box, routed together in
  the abutment trial with no router DRC violation and every pin joined;
* the Charmeuse-JSE integration notes, with everything the chip needs to
  place, clock, power, test and time the block.

The items of the section "Open items" below stayed open, with their reasons.
None of them is a sign-off item, and signoff/pending is empty.

Release 1.1
-----------

Release 1.1 fixes W1 of the design review.  In release 1.0 the band filter
loads its state from v[0] after a channel restart, which is still the CIC
and halfband start-up transient, so the load is in effect a start from zero.
Release 1.1 loads from every sample up to v[6], the first formed from
received beats alone, and counts SETTLE from v[6] (the Charmeuse-JSE
specification, section "Band filter and settling", which also derives the
settling length that a host may program for bands 0 and 4).  A host can
therefore program a short SETTLE.

The change reached the block as a late functional fix does after hand-off:

* eco/band_filter_load.patch is the RTL change, a three-bit start-up count
  in each band filter and two conditions.  make applies it, with the bench
  and unit testbench patches, to a copy in build/eco1/src.  rtl/, the
  constraints and the flow scripts are release 1.0's and unchanged, so
  ``make final`` still builds release 1.0 first.
* ``make eco1`` synthesizes the patched RTL, copies the fan-in cones of the
  56 changed registers (250 cells) into release 1.0's final database by
  register name, sweeps the 201 cells that lost their loads, stitches the six
  new scan flops into their chains, places the new cells with every released
  cell locked, repairs only the new logic, reroutes the touched nets, checks
  antennas, fills, extracts and writes the GDS (run r10).
* signoff/jse-eco1.toml signs it off with the same locked limits, a [frozen]
  table against release 1.0's final DEF (ports, pins, pin order, outline,
  placement and clock tree kept, the swept cells and new flops listed with
  their reason) and the ECO's own goals.
* The release 1.1 bench adds the run ``restart_settle``, which fails on the
  frozen RTL and passes on the patched one (``make eco1-bench-first``).  The
  model takes the release (model/jse_model.py), and the release 1.1 cases
  are in tests/cases/release_1_1.  Release 1.0's bench, model behaviour and
  cases are unchanged and still test release 1.0.
* A review of the change worked cases through it and found W2 to W8 (text
  and tests, no RTL fault), each settled in the specification or the
  interface and covered by a test, except W8.
* The hand-off views of release 1.1 pass the same SDC and model checks as
  release 1.0's, and its abstract, pin order and PHY black box equal release
  1.0's line for line.  The abutment trial passes on them.

Release 1.1 is commit ccdee3a.  From a fresh clone of it with the locked
limits beside it (run r13), ``make signoff`` built release 1.0 and signed it
off (SIGNOFF PASS, 30 checks), built release 1.1 by the ECO and signed it
off (SIGNOFF PASS, 31 checks, the frozen table, the ECO's goals and the
record among them), and ran the own checks of both, all passing.
``signoff run signoff/jse-eco1.toml --release`` then passed with nothing
open.  ``make handoff`` and ``make eco1-handoff`` built and checked both
releases' views, ``make eco1-views-compare`` found release 1.1's abstract,
pin order and PHY black box equal to release 1.0's, and the abutment trial
passed on each.  Later commits add the records of that run and the test that
shows the new bench run failing on the frozen RTL.

Run r13's figures for both releases each equal the recorded figures of run
r11 for release 1.0 and of run r12 (commit 6b4e8ee) for release 1.1, and
run r16 repeated them from a fresh clone.

Power of both releases
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - power in the workload (mW)
     - release 1.0 (r11, 7bca5c4)
     - release 1.1 (r10, 7bca5c4; r12 and r13 equal)
   * - logic
     - 5.15
     - 5.18
   * - clock network
     - 41.60
     - 41.61
   * - registers
     - 43.99
     - 44.02
   * - SRAMs, Liberty
     - 64.01
     - 64.01
   * - SRAMs, 14 x 8 mW added by sign-off
     - 112.00
     - 112.00
   * - total
     - 266.75
     - 266.83

Every path through an SRAM is timed with its typical view and a 10% derate,
so the timing and power figures that rest on the SRAMs are estimates.
Sign-off counts each SRAM at its own Liberty power (3.8 to 5.5 mW, nearly
all clock-pin energy) plus the specification's 8 mW, so 176.0 mW of release
1.0's 266.7 mW is SRAM power.  The IR drop is therefore measured at 148.2 mA
a rail, where 8 mW per SRAM would give 112.6 mA, and it overstates the drop
on the specification's basis.  The section "Power of both releases"
gives the split.  The integration notes in commit 17477a9 describe
releases 1.0 to 1.2; main's describe release 2.0.

Release 1.2: jse-single
-----------------------

``jse-single`` is derived from release 1.1 at ``CHANNELS`` = 1: the top
module ``jse_single`` instantiates the block with one channel, on the frozen
RTL with release 1.1's patches applied.  It is hardened in its own, smaller
L outline and signed off as a level of its own by signoff/jse-single.toml,
which includes the locked signoff/jse-single.limits.toml.  Those limits are
jse's with a cell figure of 57,000 and a goal ``die_area_um2`` of at most
3,822,000 um2, the derivative's outline.  The Charmeuse-JSE specification, section
"Single-channel derivative", describes it.

Before it, the size parameter at 1 was built on release 1.0's RTL in the
two-channel outline, through placement and scan stitching, and simulated by
a bench of ``jse`` at ``CHANNELS`` = 1 (run r04).  The derivative's own
layout and testbench replaced both.

Its outline is a box of 2,450 by 1,560 um (3.822 mm2, sign-off's
``die_area_um2``) less a 1,200 by 780 um notch, an L of 2.886 mm2, derived in
the Charmeuse-JSE floorplan, section "Single-channel derivative".  The
floorplan, macro, pin and grid scripts take the size, and release 1.0's
final DEF rebuilt with them to its released checksum (run r14).  Its first
layout met every limit (run r14), and its whole sign-off passed and was
recorded in run r15: setup +0.306 ns at ss, hold +0.121 ns at ff, IR drop
0.66% and 0.70% at 138.5 mW, 1,621 cycles a segment with no beat dropped,
28,425 synthesized cells, and mutants 29 of 30 and 17 of 20 with the
survivors named in the run's record.  Its own testbench (``make
bench-single``) replaces the size-1 bench of ``jse``.  The release
candidate, commit 698bc7a, passed ``make signoff`` for all three
configurations from a fresh clone (run r16), and its hand-off and abutment
trial were built there.

.. image:: layout_single.png
   :width: 400
   :alt: Routed layout of jse-single

jse-single as routed (the GDS of ``make single-final``), scaled to its box
of 2,450 by 1,560 um.

Once its floorplan was fixed, the outline joined the locked limits as the
goal ``die_area_um2`` at most 3,822,000 (commit 6f7082c); nothing else in
the limits changed, and no design file of any configuration changed with
it.

Release 1.2 is commit 17477a9.  From a fresh clone of it with the locked
limits beside it and an empty HOME (run r17), ``make signoff`` signed off
release 1.0 (SIGNOFF PASS, 30 checks), release 1.1 (31) and jse-single (30,
its goals check counting ``die_area_um2``), and the own checks of all three
passed.  ``signoff run signoff/jse-single.toml --release`` then ended in
SIGNOFF PASS with nothing open, and ``make CONFIG=single handoff
abutment-trial`` built and checked the hand-off.  Every figure and the
three final DEF checksums equal run r16's (fda14906..., 6234b9e2...,
da03612f...).  Later commits add the records of that run.

Closed for release 1.2:

* every target of the README's table in the jse-single column, signed off
  with the specification's locked limits compared, the outline among them
  (a box of 3,822,000 um2 around an L of 2.886 mm2, notch 24.5%);
* the derivative's testbench (``make bench-single``) against the reference
  model at size 1, with the workload and the tampered case;
* the own checks at size 1: cell list at synthesis and every layout stage,
  floorplan and pin sides, scan shift through 16 chains, four-state reset,
  equivalence of the final netlist to the size-1 RTL, clock slew at tt;
* S1 to S3 and D2 to D4 of the design review.

The hand-off (``make CONFIG=single handoff``, in build/single/handoff with a
SHA256SUMS file) holds the GDS and LEF abstract of the 2,450 by 1,560 um L,
Liberty timing models for ss, tt and ff (each written in a session with one
corner loaded), the final netlist, SPEF for each corner, an SDC for each
mode (func and shift), the pin order, the one-channel PHY black box
``jse_single_rx_phy`` (LEF and Verilog, 68 pins), the approved cell list,
and timing, IR, antenna, limit, Liberty and cell-list reports.  The hand-off
SDC check (4 of 4), the model check (3 of 3) and the abutment trial pass on
it.  The Charmeuse-JSE integration notes of commit 17477a9, section
"Single-channel derivative", give the outline, pins, power, clocks and
scan.

Open for release 1.2, with the reasons in the next section: D1; the clock
slew at ss that no limit covers (227.1 ps at an SRAM clock pin); 260 of
32,491 compare points of sign-off's RTL check settled by random simulation
(the own equivalence check proves the netlist); four mutants that no run can
see; W8 and the model and bench gaps; the SRAM estimates; the PHY black box
without supplies and the abutment trial without merged DRC, LVS or timing.

Building releases 1.0 to 1.2
----------------------------

Releases 1.0, 1.1 and 1.2 are built from commit 17477a9, the release of 1.2,
which still holds release 1.0's RTL, release 1.1's patches and ECO, and the
derivative.  Run r17 did the following from a fresh clone of it, with the
specification's locked limits beside the clone and an empty HOME::

    git checkout 17477a9
    make signoff                                    # all three, about 76 minutes
    signoff run signoff/jse-single.toml --release   # release 1.2
    make CONFIG=single handoff abutment-trial       # release 1.2's hand-off

``make signoff`` ended in SIGNOFF PASS for all three, and every figure and
final DEF checksum equalled run r16's.  Releases 1.0 and 1.1 are released
with ``signoff run signoff/jse.toml --release`` and ``signoff run
signoff/jse-eco1.toml --release`` (runs r09 and r13), and their hand-offs
are built by ``make handoff`` and ``make eco1-handoff`` (runs r13 and r16),
after ``make signoff`` in the same checkout.

Release 2.0
-----------

Release 2.0 closes the two-channel block at 125 MHz in the same outline,
with the same pins and abstract, and signs one final database off as level
``jse-fast`` (core clock at 8 ns) and as level ``jse`` (100 MHz).
jse-single is built from the same RTL with its own top and stays at
100 MHz.  It carries release 1.1's function.  Its first step, run r18,
folded release 1.1 into main, made the bench run at the period that it is
given and added level ``jse-fast``, and changed no timing and no function.
The speed work is run r19:

* The bench, its cases and the SRAM models were locked and did not change.
* jse is synthesized and laid out with the core clock at 8 ns.  Judged
  after the tree at ss, the layout missed only on the host ports, by the
  derate on a 7.8 ns tree; no pipeline stage was needed anywhere, so the
  wander path latency (31 cycles) and the segment time (1,621 cycles) stay.
* The host's response stream ends in a register slice, and
  ``host_in_valid`` and ``host_out_ready`` only choose between next values
  that registers hold (design review, G3).  The payload count and the
  response data registers were restructured for the same paths.  The host
  unit is proven equal to release 1.1's with the new response queue on both
  sides (``make check-host-equivalence``); the queue itself rests on its
  unit testbench and the locked bench.
* The clock tree is built to a 250 ps clock-path slew limit that the
  constraints set and the own check reads at every tree pin, corner and
  mode, which took the tree from 7.8 to about 6 ns; the 48 host capture
  registers are clocked a buffer late (G2; clocks and resets, "Budget at
  8 ns").
* Every scan input has a buffer beside its pin, and the chains keep each
  synchronizer's first stage ahead of its second (D1).
* The ECO stage puts up to 30 diodes on a pin a round and stops on an
  antenna fault left, and hold repair keeps to clkdlybuf4s50_1.
* The abstract is checked against release 1.1's (release 1.2's for
  jse-single).
* The hand-off holds a functional SDC for each grade, named with its period
  (``jse_func_8ns.sdc``, ``jse_func_10ns.sdc``, ``jse_single_func_10ns.sdc``),
  each checked against its level's sign-off run, and the IR reports of both
  grades.  The timing models time gate inputs that carry one signal one by
  one, as sign-off's timer does.

Release 2.0 is commit 1a02033.  A fresh clone of it with the locked
limits beside it and an empty HOME ran the release (run r20): ``make signoff`` rebuilt both layouts and signed off jse-fast,
jse and jse-single (SIGNOFF PASS, 30 checks each, the record among them)
with the own checks of both layouts passing, in 76 minutes; ``signoff run
--release`` then ended in SIGNOFF PASS with nothing open on each of the
three levels; and ``make handoff abutment-trial`` and ``make CONFIG=single
handoff abutment-trial`` built every hand-off view and passed their checks
and the abutment trials.  Every figure and both final DEF checksums equal
run r19's.  The figures, from run r20:

.. list-table::
   :header-rows: 1

   * - figure
     - jse-fast, 125 MHz
     - jse, 100 MHz
     - jse-single, 100 MHz
   * - setup slack at ss (ns)
     - +0.141 at 8 ns
     - +1.359 at 10 ns
     - +0.884 at 10 ns
   * - hold slack (ns)
     - +0.105
     - +0.105
     - +0.082
   * - power, IR drop ``VPWR`` / ``VGND``
     - 292.2 mW, 0.98% / 0.89%
     - 259.2 mW, 0.88% / 0.75%
     - 135.9 mW, 0.65% / 0.70%
   * - segment cycles, dropped beats
     - 1,621, 0
     - 1,621, 0
     - 1,621, 0
   * - synthesized cells
     - 59,833
     - 59,833
     - 28,444
   * - worst clock tree pin at ss (own check, limit 250 ps)
     - 249.8 ps
     - 249.8 ps
     - 240.2 ps
   * - final DEF, SHA-256
     - 16492899...
     - 16492899...
     - 7c8cf3e9...

Against release 1.1 (run r13) jse at 100 MHz has +0.879 ns more setup
slack and 7.6 mW less power (the shallower tree), the same hold slack
within 17 ps and the same IR drop within 0.01 points; jse-single against
release 1.2 has +0.578 ns more setup slack and 2.6 mW less power.  The
Charmeuse-JSE integration notes, section "Changes from releases 1.1 and
1.2", list what chip integration sees change.

Building release 2.0
~~~~~~~~~~~~~~~~~~~~

Run r20 did the following from a fresh clone of 1a02033, with the
specification's locked limits beside the clone and an empty HOME::

    git checkout 1a02033
    make signoff                                       # all three levels, 76 minutes
    signoff run signoff/jse-fast.toml --release --out build/signoff/release_jse-fast
    signoff run signoff/jse.toml --release --out build/signoff/release_jse
    signoff run signoff/jse-single.toml --release --out build/signoff/release_single
    make handoff abutment-trial                        # jse, both grades
    make CONFIG=single handoff abutment-trial          # jse-single

The hand-offs take the sign-off runs that ``make signoff`` leaves in
build/signoff/jse, build/signoff/jse-fast and build/signoff/single.  Main
has changed the RTL and the flow since, as the next section says, so
release 2.0 is built from 1a02033 itself.

Main after release 2.0
----------------------

Main holds release 2.1's power work, not yet released: clock gates on every
SRAM port and on most register groups that hold their value in most cycles,
and a clock trunk to taps in each region (design review, P1 and P2; runs
r21 to r23).  Its function is release 2.0's with three repairs at the host's
configuration and average commands (run r24):

* A write of LINE_SCALE applies from the next line.  Release 2.0 forms the
  line bin from a running sum of LINE_SCALE, so a write inside a line bins
  the rest of that line with neither value.
* A LINE_COUNT, FRAME_COUNT or WELCH_COUNT written at or below what its
  running average has done ends the average.  In release 2.0 such an average
  runs on, until its 16-bit count comes round again for a line or frame
  average, and without end for a Welch average.
* A Welch START while a receive reset is seen in ``clk`` is aborted at once,
  as a line or frame START is.  Release 2.0 drops it, so STATUS still shows
  the last average done.

The interface, sections "Raster lock and tags" and "Averages", gives the
behaviour.  The same three faults are in releases 1.0 to 2.0.

The layout of run r26 gives the lower arm a tap of its own, copies clock
gates whose registers lie in clusters apart, and puts each receive clock's
root buffer beside its pin (the Charmeuse-JSE clocks and resets, sections
"Clock gating" and "Distribution").

Open items
----------

No sign-off item is open: jse-fast, jse and jse-single pass their whole
sign-off and ``--release`` with no pending list (run r20), as releases 1.0
to 1.2 did.  Each item below stays open for the reason given, in the
configurations named ("all" means releases 1.0 to 2.0).  The
Charmeuse-JSE design review gives W8 and G1 to G4 in full, and the runs'
records give the figures.

* Main (release 2.1's power work and the three repairs, runs r24 to r27)
  is not released: ``--release``, the hand-off views and the abutment
  trials on its layouts are the next step.  Its target that is not met: the
  mean ``clk`` insertion is 5.04 ns at ss against the plan's 4.5 ns
  (registers sit 14 to 20 tree cells deep at about 0.37 ns a stage, and 4.5
  ns would take about two stages fewer; the Charmeuse-JSE clocks and
  resets, section "Budget at 8 ns").  Release 2.1's setup floor at 8 ns
  (+0.141 ns at ss, a goal of jse-fast's sign-off) and the tree's 240 ps at
  ss are met: +0.205 ns and 217.7 ps (jse-single 232.0 ps) in run r27.
* Margins of main's layout (run r26): jse-fast's setup floor is met by 64
  ps and jse-single's worst clock pin is 8 ps inside the 240 ps aim.  Over
  the four layouts of run r26 that repaired setup to 0.15 ns, the worst
  setup path at 8 ns moved between channel 1's spectrum datapath and the
  host ports, and its slack between +0.144 and +0.334 ns, so a change
  anywhere in the layout can take it under the floor; sign-off's goal then
  fails.  The tree's aim of 195 ps rests on the builder's estimate running
  up to 22% under the extracted slew on this layout's long nets.
* Free registers (main): the response queue's entries (about 1.9 mW at 8
  ns) stay free because gated, they left three gated clock signals unproven
  by ``make check-host-equivalence``; about 2,900 registers that load in
  every cycle (channel status and readout copies, the interpolator and
  bin-updater pipelines, the front end's FIFO word) stay free because a
  gate would change what they hold in idle cycles.
* The speed grade's margins (release 2.0): jse-fast passes with setup +0.141
  ns and hold +0.105 ns at 8 ns, and the worst clock tree pin at ss is 249.8
  ps against the 250 ps limit.  The core tree's depth, which sets what the
  port paths lose to the derates, moved between 5.2 and 6.4 ns between layouts
  of the same RTL, so a change anywhere in the layout can move the host port
  paths by about 0.1 ns (run r19).
* Gate inputs that switch together (release 2.0): sign-off's timer times the
  inputs of a gate that carry one signal one by one, and so do the hand-off's
  timing models.  The layout tool times them as switching together, which
  makes the o22ai on ``host_in_valid``'s path into ``host_in_ready`` 85 ps
  faster at ss.  Timed so by the layout tool on the hand-off parasitics at ff,
  that hold check keeps +0.079 ns (sign-off: +0.114 ns) and no other endpoint
  comes under +0.10 ns, so hold is met either way.  A chip timed with the
  switching-together adjustment sees the block's hold checks on
  ``host_in_valid`` up to 91 ps larger than the models give.
* The response queue's register slice (release 2.0) is not proven equal to
  release 1.1's queue: its registers differ (a skid register and a pop that no
  longer waits for ``host_out_ready``), so the induction over signals of the
  same name cannot pair them, and no port-level sequential proof was tried.
  Its unit testbench and the locked bench cover it.  The host unit around it
  is proven equal to release 1.1's, with the new queue on both sides (``make
  check-host-equivalence``).
* CI's time: ``.ci/run`` took 31 min 2 s alone from a fresh clone of
  release 2.0's line (run r20), a minute over the 30-minute aim.  On main
  (f647483) it took 42 min 23 s from a fresh clone beside the fresh clone's
  ``make signoff`` (run r23), with the unit equivalence proof (about 2.5
  min), the SRAM wrapper proofs and testbench added, 58 min 54 s so at
  0b21fa0 (run r25) and 50 min 14 s at de7a965 (run r27), and 49 min 41 s
  alone on the machine from a fresh clone of ad2261d.
  Its steps run one after another, jse's layout flow at full size to the
  final database among them; how the time splits between them was not
  measured.
* The full-rate streams that drift 2 ps a period against the core try the
  receive crossing at every phase, but no fault was found that they catch
  and a fixed phase misses: an RTL copy whose FIFO sees the read pointer
  four cycles late fails both alike (run r18).  Sign-off allows 12 bench
  runs, so the drift rides in ``fullrate`` and in the derivative's ``hd``.

* W8 (all): BAND's coefficient reaches the band filter a cycle before
  its band event, so a write that meets a decimated sample within two cycles
  filters that one sample with the new band.  The interface states it; no
  test reaches it.
* Model and bench gaps (all): the reference model takes band events,
  ENABLE and beats lost at the receive FIFO, and the bench runs
  ``band_change`` and ``overrun`` compare with it bin for bin, but each
  places its events at known beats.  A band event or ENABLE change while
  beats flow, which beats the FIFO drops after the first loss, and a timing
  reference code split by a loss are checked by property and count, or not
  at all.  No RTL run moves the input's offset while ENABLE is 0 (W6 is
  covered by the model's self-checks).  The bench checks no STATUS F or V
  bit (F is 0 in every case) and reaches no raster or accumulator saturation
  and no full response buffer.
* Surviving mutants (all): three in each two-channel release and in
  release 2.0's jse and jse-fast (runs r18 to r20), two lost resets on flops
  that the reset clears again within its first clock edge and one equivalent
  status decode (run r07's record).  Three in release 2.0's jse-single (runs
  r19 and r20; four in release 1.2, run r15's record): a lost reset of the
  same kind, the interpolator's gate enable without ``wander_valid`` (run
  r15's record), and mutant 98, ``host_in_ready``'s next value on a taken
  word chosen as if the payload came straight from decode.  The locked bench
  does not catch mutant 98; the host unit testbench does, and ``make
  test-unit`` runs it on a copy with that defect
  (tests/cases/host_ready_decode_inverted.patch).  On main (run r22) the
  SRAM wrapper's edited text moved one draw of jse and jse-fast to mutant
  18, bit 13 of the accumulator RAM wrapper's bypass data inverted, which
  the workload cannot see because that RAM is never read in the cycle in
  which the word is written; the SRAM wrapper unit testbench catches it,
  and ``make test-unit`` runs it (tests/cases/sram_bypass_bit_inverted.patch).
  main's jse-single keeps four (run r22): the interpolator buffer's gate
  enable, mutant 98's kind (now 96), a lost reset, and bank B's read request
  held on (release 1.2's mutant 108), which now also opens that port's clock
  gate and costs only power.  No unit testbench catches the two on gate
  enables.  The bench is locked, so all of them stay listed.
* Compare points settled by random simulation: sign-off's RTL-to-netlist
  check settles about 520 of its compare points in jse by 20,000 random
  cycles rather than by proof (517 of 63,463 in r18, 520 of 20,907
  registers in r19; 839 of 63,779 on main in r25, 521 in r27), and about
  260 in jse-single (258 of 32,700 in r25, 257 in r27).  The project's own
  equivalence check proves each final netlist equal to its RTL.
* SRAM estimates (all): the SRAMs have typical views only, so their
  timing and power are estimates, and sign-off counts each SRAM at its
  Liberty power plus 8 mW, not at 8 mW.  Their views characterize clock
  transitions only up to 40 ps, so their timing at any real clock slew is
  extrapolated.
* The PHY black box (all) stands in for the PHY's abstract: no supply
  pins, a full obstruction.  The abutment trial routes it against each
  configuration's views but runs no DRC or LVS on a merged GDS and no timing
  across the boundary.
* Clock slew at ss and D1 (releases 1.0 to 1.2): those releases keep their
  trees and chains, with no clock-path slew limit (232.7 ps at ss in
  releases 1.0 and 1.1, 227.1 ps in jse-single) and bus synchronizers'
  first stages out of order in the chains.  Main sets and checks the limit
  and stitches the chains afresh (run r19).
