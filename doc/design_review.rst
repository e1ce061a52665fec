Charmeuse-JSE design review
===========================

The plan of Charmeuse-JSE was reviewed against the customer's requirements
before any design work began.  Each finding was worked through as a concrete
case, by reading and arithmetic, and the plan was then fixed.  R1 to R11 and
the clarification C1 came from that review.  R12 to R15 were found by a second
reading of the plan, after the specification had been written, and each is
settled there.

A finding is serious when the block would give wrong results in normal use or
fail in silicon without any test showing it, and moderate when the failure
needs a corner case or a test would miss it.  The column "covered by" names
the bench run of the testbench (its ``+test`` name) or the layout check that
covers the finding.  Sections are cited by short title from the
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
     - check-scan and the floorplan check at ``CHANNELS`` 2, and at 1 through
       ``make size1``
     - passes at both sizes: at size 1 (run r04) all 16 chains shift, chain 1
       holds 678 ``clk`` flops.  Routing and sign-off at size 1 not run.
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
     - No change yet.  SETTLE still covers the transient, so results stay
       right, and the load works as intended after a band event.  Loading at
       n = 6 after a restart would fix it (specification, "Band filter and
       settling").
     - model self-checks, ``bands``
     - open, listed

Later changes to the architecture are reviewed in the same way and added to
this table.
