Charmeuse-JSE specification
===========================

Charmeuse-JSE measures jitter on two SDI receive channels of a broadcast
waveform monitor.  Each channel takes the two phase-error samples of every
receive beat, tags the beat with its raster position, high-pass filters the
phase in one of five bands, accumulates it by raster position into a line array
and a frame array, and transforms decimated segments into a Welch-averaged
power spectrum.  A shared host unit takes configuration packets and returns
array and spectrum readout.  The block is closed flat in sky130hd at 100 MHz on
the approved cell list, with 14 SRAM macros in an L-shaped outline.  A
single-channel derivative, ``jse-single``, is the same design with channel 0
alone in a smaller L (see "Single-channel derivative").

The ports, packets, registers and the outcome of every request that can meet
another are in the Charmeuse-JSE interface document.  This document gives the
arithmetic, the structure, and the sizes and margins behind them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - registers
   * - ``clk``
     - 100 MHz (10 ns), 125 MHz (8 ns) in the speed grade
     - 25 MHz
     - core: front ends from the FIFO read side on, filters, averagers, spectrum engines, host unit
   * - ``rx0_clk``
     - 74.25 MHz (13.468 ns)
     - 25 MHz
     - channel 0 capture and FIFO write side
   * - ``rx1_clk``
     - 74.25 MHz
     - 25 MHz
     - channel 1 capture and FIFO write side

The three clocks are asynchronous to each other.  The modes are ``func`` and
``shift``; in ``shift`` both ``scan_mode`` and ``scan_en`` are 1.

``rst_n`` is asserted asynchronously and released through a two-stage reset
synchronizer (``jse_reset_sync``) in ``clk``, ``rx0_clk`` and ``rx1_clk``.
In the receive domains it holds the FIFO write side in reset, so no beat is
taken while the core is in reset.

``rxC_rst_n`` is asserted asynchronously and released through a reset
synchronizer in ``rxC_clk`` only.  In ``clk`` it is never used as an
asynchronous clear.  It passes through a two-stage synchronizer (``jse_sync``)
into ``clk``, and the synchronized level is a synchronous clear of the
channel's FIFO read side, front end, filter chain and ring fill count, held
for as long as it is 0.  The FIFO write side stays in reset until the core
side reports, through a second synchronizer back into ``rxC_clk``, that its
clear has been seen and released.  This avoids an asynchronous clear of core
registers that feed core registers which the receive reset does not clear.

Minimum reset lengths: the low level must span three edges of each clock,
since the first can be lost.  Four cycles of the slower clock (54 ns) leave at
least a cycle of margin on each.

Speed grade
~~~~~~~~~~~

Release 2.0 runs the same function with ``clk`` at 8 ns.  One layout serves
both grades: it is built with the core clock at 8 ns and signed off at 8 ns
as level ``jse-fast`` and at 10 ns as level ``jse``.  The receive clocks, the
port budgets in nanoseconds and the pins stay as they are, so the time left
inside the block shrinks by 2 ns on every core path.

.. list-table::
   :header-rows: 1

   * - path
     - budget at 8 ns, ss
     - how it is met
   * - register to register
     - 8.0 ns less 0.3 ns uncertainty and 5% derate on data and on the
       unshared clock paths
     - as at 10 ns, with a shallower clock tree (about 6.1 ns of insertion
       in place of 7.5)
   * - SRAM read
     - half a period from the falling edge, less the macro's delay with its
       10% derate
     - capture flops beside each macro, as at 10 ns
   * - host inputs and outputs
     - 5.0 ns outside each way leaves 2.7 ns inside, less about 10% of the
       insertion delay that the derates take from a port path
     - every host output comes from a flop; ``host_in_valid`` and
       ``host_out_ready`` only pick between next values that registers
       already hold, and the response stream ends in a register slice
   * - receive inputs
     - 4.7 ns of 13.468 ns
     - unchanged

The response slice holds one word in a skid register when the host stalls
in the cycle that the queue pops, so ``host_out_ready`` reaches only the
output registers.  A word pushed into an empty queue is still on the pins
two cycles later, and the stream still moves one word a cycle.

In run r19 the layout meets 8 ns with +0.141 ns of setup slack at ss and
10 ns with +1.359 ns, and no pipeline stage was added: the wander path and
the spectrum engine keep their latencies (see below).

Numerics
--------

Every value below is an integer.  ``>>>`` is an arithmetic (floor) right
shift, ``sat16`` clips to -32768 to 32767, and products are exact.  The Python
reference model in model/ computes exactly these steps, and the RTL matches it
bit for bit.

Beat index and pair sum
~~~~~~~~~~~~~~~~~~~~~~~

The beats of a channel are numbered k = 0, 1, 2, ... from the first beat
taken after the last channel restart (the release of ``rst_n`` or of the
channel's receive reset).  Beats discarded while ENABLE is 0 are not numbered.
For each beat, the pair sum is x[k] = phase0 + phase1 (13 bits, signed).

CIC decimator
~~~~~~~~~~~~~

Order 3, decimation 8, differential delay 1, all registers 22 bits wide and
wrapping, all zero at a channel restart.  For every beat:

::

    I1 = I1 + x[k];  I2 = I2 + I1;  I3 = I3 + I2        (new values, in this order)

When k mod 8 = 7, CIC sample m = (k - 7) / 8 is produced:

::

    C1 = I3 - I3_last;  C2 = C1 - C1_last;  C3 = C2 - C2_last
    c[m] = C3 (22 bits, signed)

The gain is 512, so c carries x with 9 fractional bits.

Halfband decimator
~~~~~~~~~~~~~~~~~~

Eleven taps, decimation 2.  The taps h[0..10] are 400, 0, -3200, 0, 19184,
32768, 19184, 0, -3200, 0, 400 (sum 65536).  When CIC sample m is odd,
decimated sample n = (m - 1) / 2 is produced, which is beat k = 16 n + 15:

::

    v[n] = ( sum over i = 0..10 of h[i] * c[m - i] ) >>> 16        (c[m - i] = 0 for m - i < 0)

v is held as 23 bits, signed.

Band filter and settling
~~~~~~~~~~~~~~~~~~~~~~~~

A first-order low-pass with state S (48 bits, signed, 24 fractional bits)
gives the wander w[n] = S >>> 24 after each update.  The coefficient K
(24 bits, unsigned) is ``round(2 pi f 2^24 / 4640625)`` for the band's corner f
at the 74.25 MHz beat rate:

.. list-table::
   :header-rows: 1

   * - band
     - corner
     - K
     - SETTLE reset value (ceil(11 * 2^24 / K))
   * - 0
     - 10 Hz
     - 227
     - 812,993
   * - 1
     - 100 Hz
     - 2,272
     - 81,228
   * - 2
     - 1 kHz
     - 22,716
     - 8,125
   * - 3
     - 10 kHz
     - 227,156
     - 813
   * - 4
     - 100 kHz
     - 2,271,555
     - 82

For every decimated sample:

::

    if sample n loads S:
        S = v[n] << 24;  e[n] = 0
    else:
        e[n] = v[n] - (S >>> 24)             (24 bits, signed)
        S = S + e[n] * K
    w[n] = S >>> 24

The band loop has 16 core cycles per decimated sample at one beat per cycle,
and its 24 by 24 multiply is sequenced over several of them by the RTL.  The
decimated jitter sample sent to the spectrum engine is j[n] = sat16(e[n] >>>
5), which keeps 4 fractional bits.  A sample that loads S therefore has
w[n] = v[n] and j[n] = 0.

A settle counter restarts at 0 at every channel restart and band event and
counts decimated samples from the last sample that loads S, that sample
included.  It runs on after SETTLED rises and saturates at 2^24 - 1.  The band
filter compares the count with SETTLE_b of the current band b in every cycle,
not only at a sample, and sets SETTLED in the cycle after it finds the count
at or above SETTLE_b.  Only a restart or a band event clears SETTLED.

SETTLED therefore rises two cycles after the sample that brings the count to
SETTLE_b.  A write of SETTLE_b takes effect at once.  A value at or below the
running count sets SETTLED without waiting for a sample, and a value above it
leaves SETTLED as it is, so a SETTLED of 1 stays 1 and a SETTLED of 0 rises
when the count reaches the new value.

After a band event, the first decimated sample loads S and is the first that
the counter counts.  All of this is the same in both releases.  They differ
only in what follows a channel restart.

Release 1.0
^^^^^^^^^^^

Release 1.0 treats a channel restart like a band event.  v[0] loads S, the
counter counts from v[0], and SETTLED is 1 at the earliest after sample
SETTLE_b - 1.

This was a fault of release 1.0.  After a channel restart, v[0] to v[5] are
the start-up transient of the CIC and halfband (for a constant input, v[0] is
about 0.5% of its final value), so the load of S from v[0] is in effect a
start from zero.  SETTLE covers this, so results stay correct, but in release
1.0 the load helps only after a band event, when the chain is already in
steady state.  Release 1.1 fixes it.

Release 1.1
^^^^^^^^^^^

The CIC and halfband registers are zero at a restart, so the first samples mix
received beats with zeros.  A CIC sample c[m] is a 22-beat FIR of x (order 3,
decimation 8 and differential delay 1 give 3 * 7 + 1 taps) that ends at beat
8 m + 7.  It uses beats 8 m - 14 to 8 m + 7 and is formed from received beats
alone from m = 2.  v[n] uses c[2 n - 9] to c[2 n + 1], so v[6], produced at
beat 111, is the first decimated sample formed from received beats alone.  For
a constant input it already equals the final value exactly.

After a channel restart, release 1.1 loads S from every sample v[0] to v[6],
each with e[n] = 0, so w[n] = v[n] and j[n] = 0 up to n = 6.  v[6] is the
last load.  The settle counter stays at 0 for v[0] to v[5] and counts v[6] as
its first sample, so SETTLED is 1 at the earliest after sample 5 + SETTLE_b.

Band events follow the rule above, with one exception.  A band event that
comes after a restart but before v[6] sets the count to 0, where it already
is, and cannot bring the load earlier, so S is still loaded from v[0] to v[6]
and the count starts at v[6].  A second restart before v[6] starts the wait
again from its own v[0].  ENABLE changes are band events, as in release 1.0.
Beats discarded while ENABLE is 0 are not numbered, so v[6] is the seventh
decimated sample after the restart however long ENABLE was 0.  ENABLE does
not clear the CIC and halfband, though, so if ENABLE was 0 between two of the
beats that v[6] is formed from (10 to 111), v[6] mixes beats from both sides
of the gap.

SETTLE_b keeps its range of 1 to 2^24 - 1.  The count stays at 0 until v[6],
so SETTLED cannot rise during the start-up transient whatever SETTLE_b is, and
a write of SETTLE_b before v[6] cannot set it.  With SETTLE_b = 1, for
example, SETTLED is 1 after v[6], where release 1.0 set it after v[0].  A
Welch average, which takes j straight from the band filter and begins at a
block boundary, then never takes a start-up sample.  A line or frame average
still can, because its beats come through the delay line.  When SETTLED rises
after v[n], the beats reaching the averager are paired with w[n - 4] and
w[n - 3] (see "Settling length").  With SETTLE_b = 1 the first beats of such
an average are paired with w[2] and w[3], two of the start-up loads, and only
with SETTLE_b of 5 or more are all its beats paired with w[6] or later.

Settling length
^^^^^^^^^^^^^^^

After the last load, we compare w with the wander that the filter would hold
had it run on the same input for ever.  The error between them shrinks by a
factor of (1 - K/2^24) each sample, which is at most e^(-K/2^24), so the time
constant is 2^24/K samples (73,908 at band 0 and 7.39 at band 4).  We count w
as settled once the error is below one LSB of h.  h keeps 4 fractional bits of
the phase and v keeps 9, so one LSB of h is 32 units of v.

Not every average sees w as the band filter has it when SETTLED rises.  The
spectrum engine takes j[n] as the band filter makes it, but a beat reaches the
averager through the delay line, 112 beats after it entered the filter chain
(see "Beat-rate high-pass and delay").  v[n] reaches the band filter 15 cycles
after beat 16 n + 15 has left the front end, and SETTLED rises 2 cycles after
that.  At one beat per core cycle the averager is then taking beat 16 n - 87
(beat 9 when n = 6).  If the beats stop after beat 16 n + 15, the next beat to
reach it is 16 n - 96.  Every beat rate falls between the two, and both lie in
b[n - 4] <= k < b[n - 3].  A line or frame average that begins as SETTLED
rises after v[n] therefore takes its first beats paired with w[n - 4] and
w[n - 3], four samples less settled than SETTLED shows.

A Welch average needs no such margin.  Its first block starts at a sample j[n]
taken with SETTLED after v[n].  j[n] is formed with w[n - 1], but the Hann
coefficient T[0] is 0, so the first sample that counts is j[n + 1], which is
formed with w[n].

The SETTLE reset values are eleven time constants, which is what a start from
zero against a full-scale input needs.  A full-scale pair sum (4,096) is 2^21
units of v, and eleven time constants take that down to 2^21 e^-11, about 35
units or 1.1 LSB of h (a full LSB would need ln(2^16) = 11.09 time constants).
Release 1.1 keeps these values, because a reset value must hold for any input
without knowledge of its jitter, and jitter of full scale still leaves an
error of full scale after the load.  An input that steps across the whole
range just at the restart can leave twice that in the slow bands (about 70
units of v after the reset count), and so can the load after a band event in
either release.

Counted to the w of the first averaged beat, four samples short of the band
filter's count, the reset values give 10.99 time constants in bands 0 to 2,
10.94 in band 3 and 10.43 in band 4 (77 of its 82 samples).  By the bound
above, an error of full scale is left there at 1.1 LSB of h in bands 0 to 2,
1.2 LSB in band 3 and 1.9 LSB (62 units of v) in band 4.  The exact factor
differs much from the bound only in band 4, where (1 - K/2^24)^77 gives 0.9
LSB.  For an error of full scale the reset values therefore fall short of the
rules below, at the band filter and at the averager.  This is a known limit of
the reset values in both releases, which are frozen in the RTL.  A host that
needs the rules to hold for any input programs SETTLE_b by them with A = 2^21.

A host that knows its input can program a shorter SETTLE_b.  After a band
event, and after a restart in release 1.1, the load takes a constant phase
offset whole.  The error left is the high-passed jitter in the load sample,
which for a sine jitter of peak A (in units of v, the pair sum's peak times
512) is at most A.  The load sample is the first counted, so w has settled
when SETTLED rises, which is all that a Welch average needs, if

::

    SETTLE_b >= 1 + ln(A / 32) * 2^24 / K

A line or frame average needs w settled four samples earlier:

::

    SETTLE_b >= 5 + ln(A / 32) * 2^24 / K

Both rules hold as well for a SETTLE_b that is written while the count runs.
SETTLED then rises between v[n] and v[n + 1], and the beats reaching the
averager are no older than when it rises just after v[n].

In release 1.0 the load after a restart was in effect a start from zero, so
the rules needed the offset plus the jitter peak in place of A.

ENABLE does not clear the CIC and halfband, and a decimated sample is formed
from 102 beats.  After ENABLE returns, in either release, the load sample and
the five or six samples after it therefore mix beats from before and after the
gap, and so can v[6] after a restart in release 1.1 (see "Release 1.1").  The
jitter on the two sides of the gap need not be in phase, so the rules then
need its peak-to-peak value 2A in place of A, and they hold only if the input
kept its offset while ENABLE was 0.  If the offset moved, its step (in units
of v) must be added to 2A.

As an example, take a pair sum with a constant offset of 1,000 (512,000 units
of v) and a sine jitter of peak 20 (A = 10,240), at 1 kHz in band 0 and at
200 kHz in band 4.  The rules give the following lengths, in decimated samples
and in time at 4,640,625 samples a second:

.. list-table::
   :header-rows: 1

   * - band
     - average
     - release 1.0, ln(522,240 / 32) = 9.70
     - release 1.1, ln(10,240 / 32) = 5.77
     - reset value
   * - 0
     - Welch
     - 716,924 (154.5 ms)
     - 426,329 (91.9 ms)
     - 812,993 (175.2 ms)
   * - 0
     - line, frame
     - 716,928 (154.5 ms)
     - 426,333 (91.9 ms)
     - 812,993 (175.2 ms)
   * - 4
     - Welch
     - 73 (15.7 us)
     - 44 (9.5 us)
     - 82 (17.7 us)
   * - 4
     - line, frame
     - 77 (16.6 us)
     - 48 (10.3 us)
     - 82 (17.7 us)

At band 0 the load saves the host about 60 ms after a restart.  At band 4 the
time is short either way.  After ENABLE returns with the offset kept, the
line and frame length at band 4 is 53 in either release (ln(20,480 / 32) =
6.46).

Beat-rate high-pass and delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The combined delay of CIC and halfband puts the centre of decimated sample n
at beat 16 n - 35.5.  Sample n's wander is assigned to beat b[n] = 16 n - 36.
Every beat k is paired with the wander linearly interpolated at its own
position: for b[n] <= k < b[n + 1],

::

    W(k) = w[n] + ( ((w[n + 1] - w[n]) * (k - b[n])) >>> 4 )
    h[k] = ( (x[k] << 9) - W(k) ) >>> 5               (20 bits, signed)

h keeps 4 fractional bits of the phase.  Beats 0 to 11 use w[2] and w[3]
(b[2] = -4), so every beat has an h.

Beat k can leave the delay line only once w[n + 1] exists, which needs beat
16 n + 31 and then the wander path's latency L.  The earliest such beat is
k = b[n] = 16 n - 36, so the delay line must hold D >= 67 + L beats.  The wander
path (halfband accumulate and band multiply) is allowed L <= 45 core cycles
from the cycle that takes beat 16 n + 15 to the cycle in which w[n] is
available, so D = 112.  The delay line advances once per beat, and a beat
never comes faster than one per core cycle, so L cycles are never more than L
beats.  An assertion in the RTL checks that w[n + 1] is available whenever a
beat leaves.

Release 1.1's RTL has L = 31 cycles for every n, at one beat per core cycle,
at a 10 ns and at an 8 ns core period alike (run r18, ``make
wander-latency``).  Release 2.0 adds no stage to the wander path, and L is
still 31 cycles at both periods (run r19).  The pair sum and CIC take 7 cycles of it, the halfband 8,
the band filter 15 and the write into the interpolator's buffer 1, so 14
cycles of the 45 are left.  A faster grade may add stages to the wander path
only within those 14.  In the same runs every beat left the delay line at
least 16 cycles after the w[n + 1] that it needs.

The delay line holds, for every beat, x, the tag valid bit, the line and frame
bins and the start-of-line and start-of-frame bits.  The tag leaves with its
own beat, so whatever the beat rate, every h carries the tag of its own beat.
At 3G one line bin is about 2.15 beats wide and at HD 4.3 beats; the tag is
exact, so alignment is within half a beat, the rounding of b[n].

Raster averager
~~~~~~~~~~~~~~~

Each h with a valid tag is added, while the average runs, into bin ``line bin``
of the line array and bin ``frame bin`` of the frame array, with saturation to
32-bit two's complement.  The frame array's bin bit 9 selects one of its two
512-word memories.

Spectrum
~~~~~~~~

The input ring holds the last 512 decimated samples, two per 32-bit word:
sample n is in word (n >> 1) mod 256, bits 15:0 for even n and 31:16 for odd
n.  A segment starting at sample s = 256 q covers s to s + 511.

Window.  The Hann table has 256 entries, T[i] = round(32767 * (0.5 - 0.5 cos(2
pi (i + 0.5) / 512))), and T[511 - i] = T[i] for the second half.  For segment
sample i (0 to 511), xw[i] = (j[s + i] * T[i]) >>> 15.

Packing.  z[m] = xw[2 m] + i xw[2 m + 1] for m = 0 to 255 (16-bit real and
imaginary parts).

Transform.  A 256-point radix-2 decimation-in-frequency FFT, in place,
natural order in and bit-reversed order out.  Stage t = 0 to 7 has span H =
128 >> t.  For every index a with bit (7 - t) clear, with b = a + H and
twiddle index u = (a mod H) << t:

::

    C = round(32767 cos(2 pi u / 256));  S = round(32767 sin(2 pi u / 256))
    dr = ar - br;  di = ai - bi                         (17 bits)
    a' = ( (ar + br) >>> 1, (ai + bi) >>> 1 )
    b' = ( sat16((dr C + di S) >>> 16), sat16((di C - dr S) >>> 16) )

After stage 7, Z[k] is at address bitrev8(k).

Split.  For bin k = 0 to 255, with A = Z[k] and B = conj(Z[(256 - k) mod
256]), and Cs = round(32767 cos(2 pi k / 512)), Ss = round(32767 sin(2 pi k /
512)):

::

    Er = Ar + Br;  Ei = Ai + Bi;  Or = Ar - Br;  Oi = Ai - Bi         (17 bits)
    Xr = ( Er + ((Cs Oi - Ss Or) >>> 15) ) >>> 1                      (18 bits)
    Xi = ( Ei + ((-Cs Or - Ss Oi) >>> 15) ) >>> 1
    P[k] = (Xr^2 + Xi^2) >> 4                                         (32 bits, unsigned)

Accumulate.  P[k] is added into accumulator bin k with saturation at 2^32 - 1.

A segment takes its samples from the ring only after all 512 are written.
The first segment after a channel restart, a band event or a Welch START
therefore needs 512 new samples, so no segment holds unwritten or stale ring
words.

Segment time
~~~~~~~~~~~~

The segment time is counted in ``clk`` cycles from the cycle in which the
segment's last sample is written to the ring to the cycle of its last
accumulator write.  It must be at most 3,000.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
   * - window and load, one ring word (two samples) a cycle
     - 256 and pipeline
   * - FFT, 8 stages of 128 butterflies, one butterfly a cycle, drain between stages
     - about 1,090
   * - split, power and accumulate
     - about 260
   * - control
     - about 50
   * - total
     - about 1,660

The bench's workload measures 1,621 cycles (``segment_cycles``) at 10 ns and
at 8 ns alike in release 2.0 (run r19), as in release 1.1: the speed grade
adds no stage to the spectrum engine, so its drains are unchanged.

A new segment arrives every 256 decimated samples, 4,096 beats: 5,517 core
cycles at 74.25 MHz and 4,096 at one beat per core cycle.  The engine keeps
up either way, and a segment that arrives while the previous one is still in
the engine would be a design fault (an assertion checks it).

Units
-----

Module and instance names are fixed, because the floorplan, the constraints
and the reports find objects by them.  Channel 1 stands in a generate block
(``g_channel1``) so that ``CHANNELS`` can remove it, and its flattened
instance path starts with ``g_channel1.u_channel1``; ``u_channelC`` below
means ``u_channel0`` or that path.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - contents
   * - ``u_channel0``, ``g_channel1.u_channel1``
     - ``jse_channel``
     - one receive channel
   * - ``u_channelC/u_capture``
     - ``jse_rx_capture``
     - pin registers and FIFO write side, in ``rxC_clk``
   * - ``u_channelC/u_fifo``
     - ``jse_async_fifo``
     - 8 entries of 66 bits, Gray pointers, drop counter
   * - ``u_channelC/u_frontend``
     - ``jse_frontend``
     - timing reference decoding, lock, positions and tags
   * - ``u_channelC/u_filter``
     - ``jse_filter_chain``
     - pair sum, ``jse_cic``, ``jse_halfband``, ``jse_band_filter``, ``jse_delay_line``, ``jse_interpolator``
   * - ``u_channelC/u_averager``
     - ``jse_averager``
     - line and frame arrays, read-add-write pipelines
   * - ``u_channelC/u_averager/u_line_ram``
     - ``jse_sram_512x32``
     - line array
   * - ``u_channelC/u_averager/u_frame_ram0``, ``u_frame_ram1``
     - ``jse_sram_512x32``
     - frame array bins 0 to 511 and 512 to 1,023
   * - ``u_channelC/u_spectrum``
     - ``jse_spectrum``
     - ring, window, FFT, split, power, accumulate
   * - ``u_channelC/u_spectrum/u_ring_ram``
     - ``jse_sram_256x32``
     - input ring
   * - ``u_channelC/u_spectrum/u_bank_a_ram``, ``u_bank_b_ram``
     - ``jse_sram_256x32``
     - transform banks, even and odd address parity
   * - ``u_channelC/u_spectrum/u_accum_ram``
     - ``jse_sram_256x32``
     - spectrum accumulator
   * - ``u_host``
     - ``jse_host``
     - packet parser, registers, readout

Inside every SRAM wrapper the macro instance is ``u_macro``.  Other wrappers:
``jse_clock_gate`` (sky130_fd_sc_hd__sdlclkp, test enable on ``scan_en``),
``jse_sync`` (two-stage synchronizer) and ``jse_reset_sync`` (two-stage reset
synchronizer, bypassed to the raw reset while ``scan_mode`` is 1).

SRAM wrappers
~~~~~~~~~~~~~

``jse_sram_512x32`` and ``jse_sram_256x32`` have the same behaviour.  Port 0
writes and port 1 reads.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``, ``scan_en``
     - in
     - clock; chip selects are held inactive while ``scan_en`` is 1
   * - ``write_en``, ``write_addr``, ``write_data``, ``write_mask[3:0]`` (256x32 only)
     - in
     - a write request, taken at the rising edge
   * - ``read_en``, ``read_addr``
     - in
     - a read request, taken at the rising edge
   * - ``read_data``
     - out
     - the word read

Requests are taken into launch registers beside the macro at rising edge E.
The macro samples them at edge E + 1, writes during that cycle, and returns read
data after its falling edge.  The data is captured into registers beside the
macro, with no logic in front of them, at edge E + 2, and ``read_data`` shows
it from then until the next capture.  When a read and a write are taken at the
same edge with the same address, ``read_data`` shows the write data (masked
bytes from the array's old word are not merged: a masked write and a read of
the same word in one cycle is a design fault in the ring, which never does it).

Each macro port is clocked only when it has work.  Port 1's clock passes
through a gate enabled by the launched read request, so the macro sees an
edge exactly at E + 1 of every read.  Port 0's gate is enabled by the
launched write request or by its copy a cycle later, so the macro sees E + 1
of every write and one more edge after the last write of every run of
writes.  At that edge the chip select is inactive, and the macro no longer
holds the last write's select and address: without it, a later read of that
word would be a read-write collision, whose data the macro does not define.
The launch registers of address, data and mask load only with a request,
and hold otherwise.  In shift both gates are open and both chip selects
inactive.

Averager pipeline
~~~~~~~~~~~~~~~~~

An update request for bin A at edge E reads A (taken at E), captures the old
sum at E + 2, adds h and registers the sum at E + 3 into the write launch
registers, and the macro writes it during cycle E + 4.  Address to write is
within the five cycles allowed.  Until then, an update to A takes its operand
from the newest in-flight sum of A, never from the memory.  A register holds
the last bin and its sum: an update to the same bin as the update before it
issues no memory read at all.  CLEAR invalidates the last-bin register and
every forwarding entry when its sweep starts, so no old sum can come back.

Unit interfaces
~~~~~~~~~~~~~~~

Inside a channel, every unit runs on ``clk`` and has ``clk`` and ``rst_n``
(the core reset after its synchronizer: asserted asynchronously, released on a
clock edge).  The channel also drives:

* ``restart``: a level, 1 while the channel's receive reset is seen in
  ``clk`` (after ``jse_sync``).  It is a synchronous clear of the FIFO read
  side, the front end, the filter chain, the ring fill, BEATS, SAMPLES and the
  sequence numbers, and it aborts every average.  Configuration, arrays,
  LINES_DONE, FRAMES_DONE, SEGMENTS_DONE, LINE_FIRST, FRAME_FIRST, WELCH_FIRST
  and SEGMENT_CYCLES stay.
* ``band_event``: a one-cycle pulse from the host unit when BAND is written or
  ENABLE changes.  It restarts the band filter's state and settle count and the
  ring fill, and aborts every average.

Front end to filter chain, at most one beat a cycle:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``beat_valid``
     - 1
     - a beat is present
   * - ``beat_phase0``, ``beat_phase1``
     - 12
     - the beat's phase samples
   * - ``beat_tagged``
     - 1
     - the channel was locked, the tag below is valid
   * - ``beat_line_bin``, ``beat_frame_bin``
     - 9, 10
     - raster tag
   * - ``beat_line_start``, ``beat_frame_start``
     - 1
     - start of line, start of frame

Filter chain to averager, one update per beat leaving the delay line:
``update_valid``, ``update_h`` (20 bits), ``update_tagged``,
``update_line_bin``, ``update_frame_bin``, ``update_line_start``,
``update_frame_start``.  Filter chain to spectrum engine: ``sample_valid``,
``sample`` (16 bits, j[n]), and to both: ``settled``.

Host unit to channel.  Configuration is held in the host unit and drives the
channel as levels, which the channel reads in every cycle: ``enable``,
``band``, ``line_count``, ``frame_count``, ``welch_count``, ``line_scale``,
``frame_scale`` and ``settle0`` to ``settle4``.  Commands are one-cycle
pulses, for each of the line, frame and Welch averages: ``*_start``,
``*_stop`` and ``*_clear``.  Each average reports ``*_armed``, ``*_running``,
``*_done``, ``*_aborted`` and ``*_clearing``, and its count and first index
(LINES_DONE and LINE_FIRST and so on).  The averager and the spectrum engine
each clear their arrays after ``rst_n`` and report ``init_done``.

Readout.  The host unit sends one read at a time: ``read_req`` (one cycle),
``read_target`` (1 line, 2 frame, 3 spectrum) and ``read_addr`` (10 bits).
The channel answers, some cycles later, with ``read_valid`` (one cycle) and
``read_data`` (32 bits).  Both directions are registered at the channel
boundary and again in the host unit.  Register reads never leave the host
unit: channel status arrives there as registered values.

Size
----

The requirements estimated about 88,000 instances.  The first synthesis of
the full-size RTL (``CHANNELS`` = 2, all 14 macros) gave 55,804 cells, of
which 20,867 are registers, and 0.689 mm2 of cell area; sign-off counts
55,697 synthesized cells.  The filter chain (10,456 cells a channel, 3,920
of its registers in the delay line) and the spectrum engine (10,050 a
channel) are most of it.  The planned size is therefore about 56,000 cells,
and the floorplan was derived from that figure.  Nothing was added to reach
the estimate, and no function was cut.

Power
-----

Power is judged on the locked bench's workload at each level's period, at
typical, by sign-off's power check.  Sign-off counts each SRAM at its
Liberty power plus the specification's 8 mW, so 112 mW of the two-channel
block's figure (56 mW of jse-single's) is that basis, whatever the design
does.  The rest is dynamic and falls with the clock rate.

The budget follows from the clock network.  An SRAM clock pin costs 13.81
pJ an edge on a 512x32 and 9.59 pJ on a 256x32, with its chip select active
or not, so each port is clocked only for its requests (see "SRAM
wrappers"): in the workload the ports see 0.6 to 5.7 edges a microsecond,
about 2 mW for the 28 pins at 8 ns, where clocking them in every cycle cost
80 mW.  A register costs about 5.8 uW at 8 ns when it is clocked in every
cycle and a fraction of that behind a gate that is mostly closed, so every
register group that holds its value in most cycles is gated (clocks and
resets, "Clock gating").  The tree's own power follows its buffer count
and the activity below its gates.

.. list-table:: Power by class in the workload (mW), run r22
   :header-rows: 1

   * - class
     - jse-fast, 8 ns
     - jse, 10 ns
     - jse-single, 10 ns
   * - SRAMs, sign-off's 8 mW each
     - 112.0
     - 112.0
     - 56.0
   * - SRAM clock pins and leakage, Liberty
     - 2.2
     - 1.9
     - 1.3
   * - clock tree and gates
     - 36.1
     - 30.0
     - 15.4
   * - registers, behind gates and free
     - 38.1
     - 32.4
     - 20.4
   * - logic
     - 4.7
     - 3.9
     - 2.2
   * - total
     - 193.1
     - 180.2
     - 95.2
   * - target
     - 240
     - 215
     - 112

Release 2.0 drew 292.2, 259.2 and 135.9 mW on the same workloads (run
r20); the Charmeuse-JSE releases document gives its split.  The IR drop is
computed at these figures, so it also counts the 8 mW basis.

RTL freeze
----------

The RTL is frozen at commit 4746cd8, with the outline that the floorplan
derives: a bounding box of 2,790 by 2,672 um (7.455 mm2) with a notch of
1,200 by 1,440 um at the lower left, an L of 5.727 mm2, and 55,697
synthesized cells.  The outline never grows after this.  A later RTL change
needs a reason from a report, a review or a failing test, given in its
commit and in runs/.  Release 1.1's band filter change (W1 of the design
review) is such a change, and main's RTL carries it from run r18 on, as the
base of release 2.0 (55,543 synthesized cells).

Single-channel derivative
-------------------------

``jse-single`` is a second product made from this block: the design at
``CHANNELS`` = 1, with release 1.1's function, hardened in its own smaller L
and signed off as a level of its own.  The clocks, numerics and units above
hold for it with channel 0 alone.

At ``CHANNELS`` = 1 the generate block ``g_channel1`` is empty, so channel 1
goes as a whole: its capture logic and receive FIFO, its front end, filter
chain, averager and spectrum engine, its seven SRAMs, its configuration and
status registers in the host unit, and its receive domain (``rx1_clk`` and
``rx1_rst_n``).  Channel 0 stays as it is, with its own seven SRAMs (three
512x32 and four 256x32).  The shared logic stays too: the host unit with its
parser and response path, the core reset with its synchronizers in ``clk`` and
``rx0_clk``, and the clock gates of every unit that remains.

Sign-off reads a top at its default parameters, and its bench may not
override them.  ``jse`` defaults to two channels, so the derivative has a top
of its own, ``jse_single``, which instantiates ``jse`` at ``CHANNELS`` = 1 as
``u_jse``.  Inside it, channel 1's receive inputs of ``jse`` are held
inactive, with ``rx1_rst_n`` asserted and ``rx1_clk`` and every data input at
0.  The top's ports are channel 0's receive ports, the host streams, ``clk``,
``rst_n`` and the scan ports, so the chip has no channel-1 pin to tie.
Clocks, modes and port names do not change, and the instances of "Units" sit
below ``u_jse`` (channel 0's FIFO is ``u_jse.u_channel0.u_fifo``).  The
Charmeuse-JSE interface document, section "Single-channel derivative", lists
the ports and what a host sees of the missing channel.

The derivative's sources are the block's RTL, which carries release 1.1's
function, and ``jse_single`` beside them.  After a channel restart its band
filter therefore loads S from v[0] to v[6] and counts SETTLE from v[6], as
"Release 1.1" gives it.

Synthesis at ``CHANNELS`` = 1 gave 28,446 cells and 10,681 registers with 7
macros (run r04, on release 1.0's RTL), and the derivative synthesizes to
28,425 cells and 10,684 registers (run r15).  Its sign-off limits take twice
the first estimate, 57,000 cells, as jse's limits take twice the full-size
estimate.  Every other limit is jse's: clocks, modes, port budgets,
IR drop, routing layers, SRAM power and throughput.

The outline keeps jse's rules.  It is an L whose notch is about a quarter of
the bounding box, with channel 0's receive pins on one inner edge of the
notch, the host streams on the edge opposite the notch, 55% starting
utilization and under 7 mm2.  jse's packing does not carry over.  With the
seven macros hung from the top edge in two rows, a 55% start leaves a notch
of about a third of the box, and a quarter notch leaves under 40%
utilization.  The derivative's packing is drawn and derived in the
Charmeuse-JSE floorplan document, and its outline joins the sign-off limits
once it is fixed.  The floorplan, pin and grid scripts take the size, and
release 1.0's final database must still rebuild with the same DEF checksum,
because release 1.1's ECO is applied to it.

With one receive domain, the derivative has its own constraints.  Chain 1
holds core registers at this size, so its scan ports are timed on ``clk``.
The Charmeuse-JSE clocks and resets document, section "Single-channel
derivative", gives the chains and the constraints.
