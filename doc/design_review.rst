Charmeuse-JSE design review
===========================

The plan of Charmeuse-JSE was reviewed against the customer's requirements
before any design work began.  Each finding was worked through as a concrete
case, by reading and arithmetic, and the plan was then fixed.  R1 to R11 and
the clarification C1 came from that review.  R12 to R15 were found by a second
reading of the plan, after the specification had been written, and each is
settled there.  W1 is the fault that release 1.1 fixes.  W2 to W7 were found
by working cases through that change, in the specification, the interface and
the patched band filter, cycle by cycle where the order of events matters.

A finding is serious when the block would give wrong results in normal use or
fail in silicon without any test showing it, and moderate when the failure
needs a corner case or a test would miss it.  A minor finding leaves the
results right, but a document or a test falls short.  The column "covered
by" names the bench run of the testbench (its ``+test`` name) or the layout
check that covers the finding.  Sections are cited by short title from the
Charmeuse-JSE specification, the Charmeuse-JSE interface, and the project's
floorplan and clocks and resets documents.  Every bench run named is written.
Results are recorded in runs/ and are not claimed here.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 14 14

   * - id
     - severity
     - failing case
     - fix, and where it is settled
     - covered by
     - status
   * - R1
     - serious
     - BAND is changed from 10 Hz to 100 kHz and a Welch START follows at
       once.  The first segment takes half of its samples from before the
       change, with a step at the Hann peak.  The reverse change leaves the
       10 Hz low-pass settling for about 175 ms, a decaying offset across a
       frame average.
     - A band event restarts the band filter and its settle counter.  SETTLED
       rises after SETTLE_b decimated samples, and an armed average begins
       only once SETTLED is 1 (specification, "Band filter and settling",
       and interface, "Averages").
     - ``band_change``: the reference model takes band events and ENABLE,
       and the run stops both streams for every host write, so each event
       falls between known beats.  The line and Welch averages started at
       once after a change from band 4 to 0 and from 0 to 4 are compared bin
       by bin with the model, with their first line and block against its
       settle point.  The model's self-checks hold its band events to the
       specification's rules and fail on samples that ignore them
     - passes (bench in sign-off run r07)
   * - R2
     - moderate
     - The first Welch segment after ``rst_n`` holds ring words never written
       since power-up (unknown in four-state simulation, noise in silicon).
       After a receive reset a segment straddles the gap.
     - A segment is taken only once all 512 of its samples have been written
       since the last channel restart, band event or START (specification,
       "Spectrum").
     - ``resets``, and the gate-level runs of sign-off from random and all-ones
       start states
     - passes (bench in sign-off run r02)
   * - R3
     - moderate
     - The delay line was sized for the filter delay alone (114.5 beats).  The
       wander path needs about 27 more cycles to compute w, so at one beat
       per core cycle a beat leaves before its w exists, and a tag recomputed
       as position minus the delay lands 12.6 line bins off at 3G.
     - The delay is D = 112 beats, from D >= 67 + L with the wander latency L
       at most 45 cycles.  The tag travels with its own beat, w[n] carries its
       index n, and an assertion checks that w[n + 1] exists whenever a beat
       leaves (specification, "Beat-rate high-pass and delay").
     - ``bands``, ``hd``, ``fullrate``
     - passes (bench in sign-off run r02)
   * - R4
     - moderate
     - Only ``workload`` measured throughput, and it loads a front end to 0.74
       beats a cycle.  A front end that takes three beats in four cycles
       would pass it while failing one beat per core cycle.
     - A second throughput run drives both receive clocks at the core period
       with offset phases, checks for zero drops and completed host reads,
       and prints the beats accepted per cycle.
     - ``fullrate``
     - passes (bench in sign-off run r02)
   * - R5
     - serious
     - The host reads frame bin k in a free cycle t while the update issued at
       t - 3 writes k on port 0 in the same cycle.  The macro returns an
       undefined word, so almost every live frame readout has one bad word
       and no outcome can be specified.
     - The SRAM wrapper returns the write data when a read and a write of the
       same address are taken at the same edge.  Which partial sum a read
       returns is stated (specification, "SRAM wrappers", and interface, "Reads
       that meet updates").
     - ``live_reads``
     - passes (bench in sign-off run r02)
   * - R6
     - moderate
     - READ of the line array, then CLEAR and START, with ``host_out_ready``
       held low.  The clear walks the array while the read's fetches are
       stalled, and the read returns zeros.
     - Commands execute one at a time.  A READ has finished only when every
       word is in the response buffer, so a later CLEAR, START or WRITE cannot
       change it (interface, "Execution and ordering").
     - ``read_clear_start``
     - passes (bench in sign-off run r02)
   * - R7
     - moderate
     - At one beat per core cycle every update reads port 1, so a host read
       of the line array never gets a cycle and, with responses in order,
       the host stream stalls for the whole average.
     - A last-bin register holds the previous bin and its sum, and an update
       to the same bin issues no read.  At 3G a line is 1,100 beats and
       crosses 512 line bins, which leaves 588 free read cycles a line
       (specification, "Averager pipeline").
     - ``fullrate``, ``live_reads``
     - passes (bench in sign-off run r02)
   * - R8
     - moderate
     - With ``CHANNELS`` at 1 the ``rx1_clk`` chain is empty, so only 15 of
       the 16 scan chains carry flops.
     - At ``CHANNELS`` 1, chain 1 takes a share of the core flops (clocks
       and resets, "Scan").
     - check-scan and the floorplan check at ``CHANNELS`` 2, and at 1 on
       the single-channel derivative (``make CONFIG=single check-scan
       check-floorplan``)
     - passes at both sizes: at size 1 all 16 chains shift on the
       derivative's final layout, chain 1 holding 680 ``clk`` flops (run
       r14; first seen in the two-channel outline in run r04).
   * - R9
     - serious
     - At a bounding box side S of 2.8 mm the 14 macros with their channels
       block at least 4.1 mm2 of a 5.9 mm2 L.  Utilization is then at least
       66%, and the 1.4 mm lower arm holds only two of its channel's three
       512x32s.
     - S is derived from a drawn packing and the first synthesis, and set at
       the first floorplan.  With the logic smaller than planned, a
       non-square L of 2,790 by 2,672 um with a 1,200 by 1,440 um notch holds
       all 14 macros, three 512x32s to an arm, in 5.727 mm2 (floorplan,
       "Outline" and "Packing").
     - first placement and the utilization script
     - met: 55.2% at placement, macros legal (runs r01b and r02)
   * - R10
     - moderate
     - The area budget left out the swap to scan flops after the floorplan
       (about 12,600 flops, 0.08 mm2), so a correct 55% start becomes 58.7%.
     - S is derived with the scan flops' area in, and 7 to 10 points of later
       growth for taps, repair and the clock tree are kept in hand
       (floorplan, "Area budget").
     - first placement with scan flops, and the utilization script
     - met: the utilization check counts scan flops, 55.2% (run r01b)
   * - R11
     - moderate
     - The host clears the line array while beats flow.  The clear needs port
       0, which every update also uses, and an update read before a bin is
       cleared is written after it, putting the old sum back.
     - The averager stops at the end of every programmed average.  CLEAR
       first stops the average, waits for the pipeline to drain and only then
       sweeps the array (interface, "Averages").  The band filter state is
       loaded from the first decimated sample, not zero (specification, "Band
       filter and settling").
     - ``clear_restart``
     - passes (bench in sign-off run r02)
   * - C1
     - clarification
     - The transform banks were split by address bit 0.  In the transform of
       the specification, b = a + H with H even in stages 0 to 6, so both
       operands of a butterfly fall in the same bank there.
     - The banks are split by the XOR of all eight address bits.  b differs
       from a in exactly one bit, so the two operands are always in
       different banks and one butterfly is done each cycle (specification,
       "Units").
     - ``workload`` (spectra against the reference model)
     - passes (bench in sign-off run r02)
   * - R12
     - serious
     - A frame average runs and the last-bin register holds bin 0 with sum
       40,000.  CLEAR sweeps every bin to zero but nothing invalidates the
       register.  A new average whose first update is bin 0 matches the held
       bin and takes 40,000 as its operand.
     - CLEAR invalidates the last-bin register and every forwarding entry when
       its sweep starts (specification, "Averager pipeline").
     - ``clear_restart``
     - passes (bench in sign-off run r02)
   * - R13
     - serious
     - A receive reset clears ``clk`` registers asynchronously (FIFO read
       pointer, raster lock) whose outputs feed ``clk`` registers that it
       does not clear (decimation phase, delay-line gate).  The clear can land
       inside their setup window, so indices take wrong values and a gate
       latch can go metastable.  Static timing does not follow a clear pin to
       the next register, so no report shows it.
     - The receive reset reaches ``clk`` only through a synchronizer and acts
       there as a synchronous clear of the whole channel restart set.  The
       FIFO write side stays in reset until the core side has cleared and
       released (specification, "Clocks and resets").
     - ``resets``, and the crossings check of sign-off
     - passes (bench in sign-off run r02)
   * - R14
     - moderate
     - A START or READ that follows a CLEAR is not ordered against the sweep.
       The READ returns old sums, and the START competes with the sweep for
       port 0.
     - Commands execute one at a time, and a CLEAR has finished only when
       every bin has been written with zero (interface, "Execution and
       ordering" and "Averages").
     - ``read_clear_start``
     - passes (bench in sign-off run r02)
   * - R15
     - moderate
     - Band 0 (10 Hz), with w loaded at the peak of a 100 kHz tone, and a
       Welch average of 16 segments started at once.  The 4,352 decimated
       samples take 0.94 ms, w is still near 190 at the end, and the spectrum
       shows a false DC line.
     - A Welch average also waits for SETTLED, then for a block boundary (n a
       multiple of 256), then for 512 new samples.  A band event aborts every
       average of the channel (interface, "Averages").
     - ``band_change``: the band event lands 26 samples before the block
       boundary at sample 256 and SETTLED comes after it, so the first Welch
       block must be 2, not 1.  Its 256 bins after the change to band 0, and
       those of the average started when ENABLE returns, are compared with
       the model
     - passes (bench in sign-off run r07)
   * - W1
     - minor
     - After a channel restart the first decimated samples are the CIC and
       halfband start-up transient (for a constant input v[0] is 2,783
       against a steady 512,000, and v settles only from n = 6).  Loading the
       band filter's state from v[0] is then in effect a start from zero, so
       a 10 Hz band gains nothing from the load after a restart.
     - Release 1.0: no change, since SETTLE still covers the transient, so
       results stay right, and the load works as intended after a band
       event.  Release 1.1 loads S from every sample up to v[6] after a
       restart and starts the settle count there (specification, "Band
       filter and settling").
     - model self-checks, ``bands``; from release 1.1, ``restart_settle``
       (it failed on release 1.0's RTL, run r12), the model self-checks and
       the receive-path unit testbench (``make unit``)
     - fixed in release 1.1 (at its release, a patch on release 1.0's RTL),
       signed off in run r12 and in the release run r13 from a fresh clone;
       release 1.0 keeps it.  Main's RTL carries the fix from run r18
   * - W2
     - moderate
     - Release 1.1, band 4, SETTLE_4 = 1 and a constant pair sum of 1,000.
       SETTLED rises after v[6], and a line average begins at the next start
       of line.  The beat then leaving the delay line is about 100 beats
       older than beat 111 (beat 9 at one beat per core cycle, in simulation
       of the patched filter chain), so it is paired with w[2] and w[3].
       Beats up to 59 use w[2] to w[5], the start-up loads, and the reference
       model gives them h of 1,855 at beat 9, -172 at beat 12 and 10 to 12
       from beat 28 to 45, where the settled value is 0.  The text says that
       a small SETTLE_b can no longer let SETTLED rise during the start-up
       transient, and its rule for a shorter SETTLE_b judges w at the band
       filter.  A line or frame average that begins as SETTLED rises after
       v[n] takes its first beats paired with w[n - 4] and w[n - 3], so the
       rule is four samples short for these averages.  The example's 44 at
       band 4 then leaves 1.6 LSB of h, and the reset value 82 leaves 1.9 LSB
       after a full-scale start.
     - Text only.  For line and frame averages the rule becomes
       ``SETTLE_b >= 5 + ln(A / 32) * 2^24 / K`` (48 in the band 4 example,
       77 for release 1.0), and the claim about small values is kept for
       SETTLED and the Welch average.  After a restart a SETTLE_b below 5
       still lets a line or frame average take beats paired with start-up w.
       The reset values keep eleven time constants at the band filter, which
       is about 10.4 at the first averaged beat in band 4 (specification,
       "Settling length").
     - ``restart_settle`` (its pass on case ``restart_early_line``: SETTLE_4
       = 1 and a line average from beat 26, compared bin by bin with the
       model), and the model self-check
       ``test_release_1_1_line_averages_need_settle_of_5``
     - fixed in the text
   * - W3
     - minor
     - After a restart with SETTLE_b = 1, the general rule (the counter counts
       from the sample that loads S, that sample included) sets SETTLED after
       v[0], which also loads S in release 1.1.  The release 1.1 text and the
       patched RTL set it after v[6].
     - The general rule counts from the last sample that loads S
       (specification, "Band filter and settling").
     - model self-checks (SETTLED after sample 5 + SETTLE_b), ``restart_settle``
     - fixed in the text
   * - W4
     - minor
     - Band 4 after a restart, SETTLE_4 = 10, and SETTLE_4 written to 2 after
       v[8], when the count is 3.  The RTL compares the count with SETTLE_b in
       every cycle, so SETTLED rises in the cycle after the new value reaches
       the band filter, without a new sample, and an armed average can begin
       at once.  The specification sets SETTLED after the sample that brings
       the count to SETTLE_b, and that sample never comes.  Writing 10 back
       after SETTLED leaves it at 1.  The model and the bench change SETTLE_b
       only together with a band write.  This holds in both releases.
     - Text in both documents.  SETTLED is set in the cycle after the count is
       found at or above SETTLE_b of the current band, a write of SETTLE_b
       takes effect at once, and only a restart or a band event clears
       SETTLED.  In release 1.1 a write before v[6] finds the count at 0
       (specification, "Band filter and settling", and interface,
       "Registers").
     - ``restart_settle`` (its pass on case ``short``: SETTLE_4 written
       below and above the running count, STATUS read after each write, and
       a line average armed across the write)
     - fixed in the text
   * - W5
     - minor
     - After a restart, BAND is written while beats flow, so that the band
       event reaches the band filter after beat 111 has left the front end
       but before v[6] arrives there, about 17 core cycles later at one beat
       per core cycle.  The RTL takes the write as before v[6] (S loaded up
       to v[6], counted from v[6]).  The model places a write by the beats
       already passed on and takes it as after v[6] (S loaded again at v[7],
       counted from v[7]).  A write that reaches the band filter in the same
       cycle as v[6] acts as one after v[6].  The interface gives neither
       outcome, nor says that the order is free.  The same window lies
       before every decimated sample, in both releases.
     - Text.  A WRITE taken on ``host_in`` in cycle t reaches the band filter
       at t + 3.  If beat 16 n + 15 leaves the front end in cycle c, the event
       falls before v[n] for t <= c + 11 and after it for t >= c + 12.  While
       beats flow the host cannot know c, so the order is free, and a known
       order needs the stream held still (interface, "Registers").
     - the receive-path unit testbench of release 1.1 (``make unit``), which
       sweeps the band write across v[6] and holds each outcome to the
       model's write before v[6] or before v[7]
     - fixed in the text
   * - W6
     - minor
     - Release 1.1, band 4, SETTLE_4 = 1.  The pair sum is 1,000 on beats 0 to
       65, ENABLE goes to 0 at beat 66, the input moves to -700, and ENABLE
       returns to 1 at beat 700.  ENABLE does not clear the CIC and halfband,
       so v[6] mixes beats from both sides of the gap, S is loaded with
       306,515 against a new steady value of -358,400, and SETTLED rises with
       w about 20,800 LSB of h away (reference model).  The text says that the
       load takes a constant phase offset whole, which holds only if the
       input did not change while ENABLE was 0.  The same mix follows every
       return of ENABLE, in either release.
     - Text.  About six decimated samples after ENABLE returns mix beats
       from before and after the gap, so a SETTLE_b from the rule holds only
       for an input that kept its offset while ENABLE was 0.  Otherwise the
       reset values, which cover a step across the full range, apply
       (specification, "Band filter and settling" and "Settling length").
     - model self-checks ``test_enable_gap_mixes_the_input_in_both_releases``
       and ``test_enable_gap_after_a_restart``, and ``band_change`` for ENABLE
       events in the RTL.  No RTL run moves the offset while ENABLE is 0.
     - fixed in the text
   * - W7
     - minor
     - An RTL that took a band write between v[5] and v[6] as one after v[6]
       (loading v[6] and v[7] and counting from v[7]) would pass the release
       1.1 bench runs as written.  No run writes BAND between v[5] and v[6]
       after a restart (the case writes fall before v[2] and before v[5]),
       and only the model self-checks place events at v[6] and v[7].
       The receive-path unit testbench, which can pull a receive reset at any
       beat and so give a second restart before v[6], runs only the frozen
       RTL with the release 1.0 cases.
     - Tests.  A release 1.1 case with band writes at beat 112 (before v[6])
       and beat 113 (after it), and the unit testbench run on the patched
       sources with the release 1.1 cases and receive resets at beats 50 and
       111.
     - ``restart_settle`` (its pass on case ``restart_write_112``: channel 0
       writes at beat 112, channel 1 at 113), and ``make unit`` with
       receive resets at beats 50 and 111
     - fixed
   * - W8
     - minor
     - Found while the text for W5 was written.  A WRITE to BAND changes the
       band filter's coefficient one cycle before its band event reaches the
       filter.  With t = c + 12 or c + 13 (W5's terms), v[n] is filtered with
       the new band's K although the event falls after v[n], which matches
       neither outcome that the model gives.  Only w[n] differs, and S is
       loaded again at v[n + 1], so only a line or frame average begun with
       SETTLE_b below 5 can take a beat paired with that w[n].  Both
       releases.
     - Text (interface, "Registers").  The RTL is frozen and the window is
       inside the span in which the order is already free.
     - none.  The bench holds the stream still before every write, and the
       unit testbench's sweep around v[6] cannot show it because v[6] loads S
     - open, listed

Later changes to the architecture are reviewed in the same way and added
below.

Single-channel derivative
-------------------------

The derivative ``jse_single`` is the block at ``CHANNELS`` = 1, hardened in
an L of its own: a box of 2,450 by 1,560 um less a 1,200 by 780 um notch,
with the seven macros of channel 0.  Its plan was reviewed against the
requirements before the work started, and S1 to S4 came from that review.
S1 to S3 are fixed in the plan, and S4 is left as the plan states it.  The
change that carries out the plan was then read in the same way, together
with its first layout: the new top, its constraints and sign-off
configuration, the derivative's sections of the specification, interface,
clocks and resets and floorplan documents, and the layout scripts.  The
final layout's reports were read, and its databases were measured with the
timer and small scripts.  D1 to D4 came from that reading.  None of them
changes the function, the timing or the outline.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 14 14

   * - id
     - severity
     - failing case
     - fix, and where it is settled
     - covered by
     - status
   * - S1
     - serious
     - Sign-off reads a top at its default parameters, and its bench may not
       override one.  ``jse`` defaults to two channels, so the bench,
       coverage and mutants would run on the two-channel RTL while the
       layout holds the netlist at size 1, and the RTL check would fail on
       every channel-1 register.
     - A top of its own, ``jse_single``, instantiates ``jse`` at
       ``CHANNELS`` = 1 as ``u_jse`` and holds channel 1's receive inputs
       inactive (``rx1_rst_n`` asserted, clock and data at 0).  The bench
       instantiates it without overrides (specification and interface,
       "Single-channel derivative").
     - sign-off run of the derivative's configuration: bench, coverage,
       mutants, rtl and equivalence on ``jse_single``
     - bench, coverage and mutants pass on ``jse_single`` (1,621 cycles a
       segment, no beat dropped, 1.0 beats a cycle in ``fullrate``, 99.6% of
       lines and 99.1% of branches).  The rtl and equivalence checks pass
       on the first layout's netlists.
   * - S2
     - serious
     - The two-channel packing (two macro rows hung from the top edge, the
       ``rx1`` pins centred on the notch's right edge) with seven macros and
       0.434 mm2 of cells gives a box of at least 2,449 by 1,750 um.  A 55%
       start then leaves a notch of 33%, and a quarter notch leaves 38%
       utilization.
     - A packing of its own.  The three 512x32s hang from the top edge in
       one row, and the four 256x32s stand on the bottom edge of the lower
       arm in two columns with a logic band between them (floorplan,
       "Single-channel derivative").  The floorplan, pin and grid scripts
       take the size, and release 1.0's final DEF must rebuild with the same
       checksum.
     - placement and routing of the derivative, the floorplan check (55%,
       notch near a quarter), and a rebuild of release 1.0
     - met on the first layout: the floorplan check passes at 54.9% with a
       notch of 24.5%, and routing leaves no DRC violation.  Release 1.0,
       rebuilt with the changed scripts, gives the same final DEF checksum
       as run r11.
   * - S3
     - minor
     - The two-channel constraints time ``scan_in[1]`` and ``scan_out[1]`` on
       ``rx1_clk``.  At size 1 chain 1 holds about 678 ``clk`` flops, so
       those ports would fall under the crossing exceptions and lose their
       shift budget and hold check without a message.
     - Constraints of their own, with one receive domain and chain 1's ports
       on ``clk`` in both modes (clocks and resets, "Single-channel
       derivative").
     - sign-off's sdc, constrained and exceptions checks in ``func`` and
       ``shift``
     - fixed.  On the final layout at ss the timer puts both ports on
       ``clk`` (in ``shift`` setup slack 17.2 and 18.1 ns, hold 0.77 and
       1.33 ns).  Sign-off's sdc, constrained, exceptions and slack checks
       pass in both modes.
   * - S4
     - serious (as reported)
     - ``cells`` is the sign-off command's planned size, and synthesis may
       reach 1.5 times it, so 57,000 admits 85,500 cells against an
       estimate of 28,400.
     - None.  The figure follows the two-channel limits, which also take
       twice the estimate.  The derivative's size is held by the RTL and
       equivalence checks, the seven macros and the floorplan's
       utilization.
     - sign-off's rtl, equivalence and macro checks of the derivative
     - open, left as the plan states.  The three checks pass, and sign-off
       counts 28,425 synthesized cells.
   * - D1
     - minor
     - A bus bit's flop is named with escaped brackets
       (``u_write_gray_sync/stage1_q\[3\]``).  The change taught the
       chain-end rule to read such names, but the step that places each
       synchronizer's first stage just before its second stage, and the cut
       between core chains, still match only plain names.  On the final
       layout 32 of the 40 bus-bit first stages (``u_read_gray_sync``,
       ``u_write_gray_sync``, ``u_drop_sync``) are followed by some other
       flop, and ``u_write_gray_sync/stage1_q[3]`` is in another chain than
       its second stage.  No chain ends on a first stage, so the rule of
       clocks and resets, "Scan", holds.  The stitch script's own stated
       rule fails without a message, and release 1.0's chains show the same
       (77 of 80 bus-bit first stages).
     - flow/stitch.tcl.  Either its comment states the rule that it
       applies (chain ends only), or both places match escaped names under
       a setting that only the derivative's settings file sets.  Release
       1.0's chains, and so its DEF checksum, must not move.
     - a check of the derivative's chain report that every first stage is
       followed by its own second stage, and the release 1.0 rebuild
       checksum
     - fixed in release 2.0, whose chains are stitched afresh.  The
       stitcher reads escaped names in both places, and the scan check
       fails on a first stage not followed by its own second stage (``make
       test-scan-chains``).  On release 2.0's layouts 0 of 80 bus-bit first
       stages in jse and 0 of 40 in jse-single are out of order (run r19).
       Releases 1.0 to 1.2, built from 17477a9, keep their chains.
   * - D2
     - minor
     - The floorplan document puts the front end and FIFO in the strip
       above the notch corner (x about 1,000 to 1,400), and says that the
       lower arm's columns reach 197 um below the top row's channel.  On the
       final layout the capture registers, the FIFO entries and the front
       end's input stages lie at x 600 to 1,200, beside the pins.  But
       13,000 um2 of the front end's 23,200 um2 (its raster position
       arithmetic) and the FIFO's drop counter with its synchronizer (6,800
       um2, ``rx0_clk`` registers among them) were placed at x 1,800 to
       2,450, beside the host pins.  Above the corner, x 1,240 to 1,720 is
       the ring macro up to y = 904.7.  The columns end 137.6 um below the
       top row's channel (197.6 um below the row itself).
     - Text (floorplan, "Single-channel derivative"), giving where these
       groups were placed.  Timing closes with the split (+0.23 ns worst
       setup slack at ss in the final report), so no fence is proposed.
     - the placed groups, measured by instance path, in the run record of
       the first layout
     - fixed in the text (floorplan, "Single-channel derivative",
       "Packing")
   * - D3
     - minor
     - The derivative's documents lag its first layout.  The clocks and
       resets document gives the chain lengths as not yet measured and says
       that no clock tree was built.  The layout has chains of 499 flops on
       ``rx0_clk`` and 677 to 680 on ``clk``, and clock trees with latencies
       at ss of 5.32 to 6.36 ns on ``clk`` (the latest at an SRAM clock pin)
       and 3.53 to 3.99 ns on ``rx0_clk``.  The floorplan document cites a
       run r14 for the 54.9%, which runs/ does not record.  Its "Power grid"
       gives no drop for the lower arm's straps, which are fed from the
       right edge alone over 1.24 mm, although the two-channel section
       derives one.
     - Text (clocks and resets, and floorplan, "Single-channel
       derivative") with the measured figures and the lower arm's estimate
       below, and a run record of the first layout.
     - the run record of the first layout, and sign-off's ir check
     - fixed in the text: measured chain lengths and tree latencies (clocks
       and resets), run r14's record, and the lower arm's estimate
       (floorplan, "Power grid"); sign-off's ir check gives the measured
       drop
   * - D4
     - minor
     - The floorplan document's table of figures labels the L area as
       ``die_area_um2`` (2,886,000 for the derivative, 5,727,000 for the
       two-channel block).  Sign-off's ``die_area_um2`` is the bounding box.
       It reads 3,822,000 on the derivative's layout, and the two-channel
       limits hold it at 7,454,880.  If the outline joins the derivative's
       limits from that table, the goal is 2,886,000 and the layout fails it
       by 32%.
     - Text (floorplan, "Single-channel derivative", "Outline").  The row
       gives the L area alone, and the bounding box row is named as the
       figure that the limits hold (3,822,000 um2).
     - sign-off's goals check, once the outline joins the limits
     - fixed in the text: the table gives the L area and, as
       ``die_area_um2``, the bounding box of 3,822,000 um2

The other cases hold on the final layout.  Every macro keeps its channels
(40 um or more at the die edges, 59.8 um in the top row, 64.8 um between
stacked macros), rows stand in front of every face, and met5 straps of both
nets drop onto both met4 sides of every macro's ring (8 to 10 vias a
macro).  The 25 supply pins are straps' ends, both ends in the upper part and
the right edge alone for the nine lower-arm straps, which stop at x = 1,209.6
or 1,216.2 um.  The 68 ``rx0_*`` pins run from x = 541.6 to 1,158.0, and the
front end, FIFO, capture and receive reset (42,805 um2) need 45% of what the
658 by 262 um strip above them holds at 55%.  The worst SRAM read at ss,
frame bank 0 into its capture flop, has +2.76 ns of slack.  Its data arrives
1.62 ns after the falling edge at that flop, against a budget of 3.4 ns
(0.83 ns of macro clock lateness, 0.44 ns of derated macro, 0.35 ns of
buffer and wire).  For IR drop the seven SRAMs count 88.0 mW (3 x 13.54 + 4
x 11.85), and the logic is about 46 mW when the two-channel block's is
scaled by register count.  The ``VPWR`` strap at y = 587.7 um carries 6.6
mA for the ring and accumulator macros and about 0.8 mA of logic over 1.24
mm of 10 um met5, which gives about 14 mV (0.8%) against 54 mV (3%).  The 16
chains hold all 10,684 registers, each chain one clock's, ending on a flop
with an asynchronous reset and never on a first stage.  The top's 20 ports
(172 bits) are as planned, channel 1's inputs are tied inactive, the five
``ABSENT`` examples agree with the header layout and with the host unit's
order of faults, and the crossings are the two-channel block's for channel
0.  The outline has a notch of 24.5%, the ``rx0_*`` pins on the notch's top
edge, the host streams on the right edge and 2.886 mm2 of area.

Release 2.0: the 125 MHz speed grade
------------------------------------

Release 2.0 closes the two-channel block at 8 ns in the same outline, with
the same pins and abstract, and signs one final database off at 125 MHz
(level ``jse-fast``) and at 100 MHz (level ``jse``).  Its plan was reviewed
before the work started, and G1 to G4 came from that review.  The first
step, which folds release 1.1 into main, makes the bench run at the period
that it is given and adds level ``jse-fast``, changes no timing and no
function, and the covering runs named below are that step's (run r18).
The speed work that followed is run r19.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 14 14

   * - id
     - severity
     - failing case
     - fix, and where it is settled
     - covered by
     - status
   * - G1
     - serious
     - The speed grade's budget kept D = 112 with a wander path latency L of
       up to 45 cycles, while an earlier figure of the plan gave D of about
       145 and L of about 30.  Read with those figures, a beat at one beat
       per core cycle leaves the delay line before its w exists once the
       halfband product gains a stage, h is wrong in the 100 kHz band, and
       the per-band runs fail.
     - The specification's derivation governs (D >= 67 + L, D = 112, L at
       most 45, an RTL assertion at every beat).  Release 1.1's L is
       measured at one beat per core cycle, and every added stage of the
       wander path counts against the remainder (specification, "Beat-rate
       high-pass and delay").
     - ``make wander-latency``: L = 31 cycles at 10 and 8 ns, 14 left,
       headroom of 16 cycles in the delay line (runs r18 and r19; release
       2.0 adds no wander-path stage).  ``bands``, ``restart_settle`` and
       ``fullrate`` at one beat per core cycle with the assertion compiled
       in, at 8 ns in jse-fast's function group (run r19)
     - fixed; L stays 31
   * - G2
     - moderate
     - A trial that ends at placed slack within 5% of the period, with
       ideal clocks, leaves out the 5% derate on the unshared clock paths.
       With a 7.5 ns tree a path from the host corner into channel 1 loses
       about 0.7 ns more at sign-off, so -0.4 ns placed becomes about
       -1.1 ns after the tree.
     - The trial is judged after the clock tree, with propagated clocks and
       the derate in, and the register budget subtracts the clock derate.
     - the trial of run r19: setup at ss after the tree, by class of
       start and end unit, with propagated clocks and the derates in.
       Release 1.1's layout judged so at 8 ns missed by 1.919 ns; laid out
       at 8 ns only the host ports missed, by the derate on a 7.8 ns tree,
       which the clock tree budget (clocks and resets, "Budget at 8 ns")
       then brought down
     - fixed; jse-fast's sign-off gives setup +0.141 ns at ss (run r19)
   * - G3
     - minor
     - Registering ``host_out_ready`` alone loses a word when ready falls and
       repeats one when it rises, because the block learns of a transfer a
       cycle late.
     - The response stream ends in a register slice beside the pins, whose
       enables and skid select alone take ``host_out_ready``.
     - the response unit testbench (200,000 words under random stalls,
       ready falling and rising in transfer cycles), which fails on a slice
       without its skid register; the bench runs under ``host_out``
       back-pressure at 8 and 10 ns; the port budget in sign-off (run r19)
     - fixed
   * - G4
     - serious
     - Several bench runs set the receive clocks to a fixed 10 ns where they
       mean the core period.  At an 8 ns core ``fullrate`` drives 0.8 beats a
       cycle and fails its 0.99 check, and ``bands``, ``restart_settle`` and
       ``overrun`` would test the wander path at 0.8 beats a cycle.  Once the
       bench is frozen it could not be mended.
     - Every such run takes the core period from ``+period_ns``, runs that
       mean the PHY keep 13.468 ns, and the overrun burst runs at a tenth of
       the core period.  At 10 ns the runs' figures stay as they were.
       One full-rate stream in each bench runs 2 ps a period slower than the
       core, so that its crossing is tried at every phase.
     - ``signoff run signoff/jse-fast.toml --only
       lock,design,bench,coverage,mutants`` on release 1.1's RTL passes; at
       10 ns jse's and jse-single's figures equal run r17's (run r18)
     - fixed

Release 2.1: power recovery
---------------------------

Release 2.1 recovers clock and SRAM power in release 2.0's outline, with its
pins, abstract, function and grades.  Its plan was reviewed before the work
started, and P1 and P2 came from that review.  The baseline is run r21 and
the power work run r22.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 14 14

   * - id
     - severity
     - failing case
     - fix, and where it is settled
     - covered by
     - status
   * - P1
     - serious
     - A port 0 gate that opens only for writes leaves the macro holding the
       last write's chip select and address, since nothing clocks in an
       inactive one.  The SRAM model then treats every later read of that
       word as a read-write collision and returns X: bank A's word 0x7F,
       written by the last butterfly of stage 7, is read by the split as
       bin 255, and the last word of a CLEAR FRAME sweep is read back in the
       ``host_errors`` run.
     - Port 0's gate is enabled by ``write_en_q`` or its copy a cycle later,
       so the macro takes one more edge, with an inactive chip select, after
       every run of writes (specification, "SRAM wrappers").
     - the SRAM wrapper unit testbench (``make unit``), which fails on a
       port 0 gate without its extra edge with 196 and 217 reads of unknown
       bits (``make test-unit``); ``make check-sram-wrappers``, which fails
       on the same defect; the locked bench's ``workload``, ``host_errors``
       and ``live_reads`` at 8 ns (jse-fast) and 10 ns (jse) in run r22
     - fixed
   * - P2
     - moderate
     - Taps balanced with each other, each with a local tree built on its
       own, leave the regions' mean arrivals apart: two separately built
       trees over similar strips already differ by 0.52 ns at ss, and the
       host corner's small tree would put the host port registers more than
       0.5 ns before a mean set by the arms.
     - The local trees are built first, and the trunk sets each tap's delay
       with delay buffers until every tap's mean register arrival is within
       0.04 to 0.11 ns of the latest tap's (clocks and resets, "Clock
       tree").
     - ``make clock-tree`` on the final layout of run r26: every region
       within 97 ps of the clock's mean at ss (the lower arm +97 ps, with a
       tap of its own) and within 38 ps at tt and ff; sign-off's port skew
     - fixed
