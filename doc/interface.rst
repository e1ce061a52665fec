Charmeuse-JSE interface
=======================

Charmeuse-JSE takes two SDI receive streams and one host command stream, and
returns raster averages and Welch power spectra on a host response stream.
This document gives everything that is seen at the ports and in the host
registers, fully enough to write a testbench from.  The numerics behind the
values (filters, bins, transform) are in the Charmeuse-JSE specification,
section "Numerics".

Ports
-----

Every port is a plain CMOS pin.  Inputs are sampled, and outputs change, on the
rising edge of the clock named in the table.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 100 MHz, or 125 MHz in the speed grade
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rxC_clk``
     - in
     - 1
     -
     - receive clock of channel C (C = 0, 1), 74.25 MHz
   * - ``rxC_rst_n``
     - in
     - 1
     - async
     - receive reset of channel C, active low
   * - ``rxC_valid``
     - in
     - 1
     - ``rxC_clk``
     - a beat is present
   * - ``rxC_hd``
     - in
     - 1
     - ``rxC_clk``
     - 1: HD beat, only ``rxC_video0`` carries a word; 0: 3G beat, two words
   * - ``rxC_video0``, ``rxC_video1``
     - in
     - 20
     - ``rxC_clk``
     - video words, luma in bits 19:10, chroma in bits 9:0; ``video0`` is the earlier word
   * - ``rxC_phase0``, ``rxC_phase1``
     - in
     - 12
     - ``rxC_clk``
     - phase-error samples, two's complement, both valid in every beat
   * - ``host_in_valid``, ``host_in_ready``
     - in, out
     - 1
     - ``clk``
     - command stream handshake
   * - ``host_in_data``
     - in
     - 32
     - ``clk``
     - command words
   * - ``host_out_valid``, ``host_out_ready``
     - out, in
     - 1
     - ``clk``
     - response stream handshake
   * - ``host_out_data``
     - out
     - 32
     - ``clk``
     - response words
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable; 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     - static
     - scan test mode; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - per chain
     - scan chain ends; chain 0 on ``rx0_clk``, chain 1 on ``rx1_clk``, chains 2 to 15 on ``clk``

A beat is transferred on every ``rxC_clk`` edge where ``rxC_valid`` is 1.  The
receive side cannot be stalled.  A host word is transferred on every ``clk``
edge where valid and ready are both 1.  ``host_out_valid`` and
``host_out_data`` hold their values until the word is taken.
``host_out_data`` has no meaning while ``host_out_valid`` is 0.  It is not
reset, so it is unknown after ``rst_n`` until the first response word, where
release 1.1 drove 0.

The parameter ``CHANNELS`` (1 or 2, default 2) removes channel 1.  Its ports
then stay and are not read, and commands to channel 1 are answered with status
``ABSENT``.  The single-channel product ``jse_single`` has no channel-1 port
at all (see "Single-channel derivative").

Receive stream
--------------

Each 20-bit video word carries a 10-bit luma word in bits 19:10.  The block
reads only the luma word, and only to find timing reference codes.  A timing
reference code is the luma sequence ``3FF``, ``000``, ``000``, ``XYZ``.  In an
``XYZ`` word bit 9 is 1, bit 8 is F, bit 7 is V and bit 6 is H (1 for EAV, 0
for SAV).  Protection bits 5:2 are not checked.  The two words after an EAV's
``XYZ`` are the line number words LN0 and LN1, which give the 11-bit line
number L: LN0 bits 8:2 are L[6:0] and LN1 bits 5:2 are L[10:7].

A 3G beat carries two words, ``video0`` first.  Timing reference codes are
aligned to beats, so a 3G EAV fills two beats (``3FF`` ``000``, then ``000``
``XYZ``) and LN0 and LN1 arrive together in the next beat.  An HD beat carries
one word, so an EAV takes four beats and LN0 and LN1 the next two.

The sample position of a word is the number of words received since the EAV's
``XYZ`` word, less one, so the first word after ``XYZ`` (LN0) is at position 0.
A beat's position is that of its first word.  Positions count to 4095 and then
hold.

Raster lock and tags
~~~~~~~~~~~~~~~~~~~~

A channel is locked from the first beat after an EAV whose line number is in
1 to 2047.  It loses lock on an EAV with line number 0, on a dropped beat
(receive FIFO overflow) and on either reset.  Every beat received while locked
carries a raster tag:

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - line bin
     - ``min(511, (position * LINE_SCALE) >> 16)``
   * - frame bin
     - ``min(1023, ((L - 1) * FRAME_SCALE) >> 16)``, L being the line number of the current line
   * - start of line
     - 1 on the beat at position 0
   * - start of frame
     - 1 on the beat at position 0 of a line with L = 1

The line number of the current line comes from the LN words that follow its
own EAV.  The tag of the beat at position 0 already uses the new line number.
In HD, LN1 arrives one beat after that beat, so the front end holds every beat,
in HD and in 3G alike, for one beat before tagging it; the last beat of a
stream therefore leaves the front end only when the next beat arrives.
STATUS LOCKED changes as a beat leaves the front end, so the lock that a held
beat gains or loses shows when the next beat arrives.  Beats received while not locked
have no tag and are never accumulated.  An EAV with line number 0 drops lock,
so the beat at position 0 after it is untagged and counts as neither a start
of line nor a start of frame.

The front end takes LINE_SCALE at each EAV, so a write of LINE_SCALE applies
from the next line and every beat of a line is binned with one scale.  A write
of FRAME_SCALE applies from the next beat taken from the receive FIFO, and the
beats already in the front end may be tagged with either value.

While ENABLE is 0, received beats are still decoded, so lock and position stay
right, but they are neither numbered nor passed on.  ENABLE is judged when
the front end takes a beat from the receive FIFO, so beats that wait in the
FIFO when ENABLE changes follow the new value.

When the receive FIFO drops beats, the first beat taken after the loss is
the first untagged one, and lock returns after the next EAV with a line
number in 1 to 2047.  The decoder keeps its last three luma words across a
loss, so a timing reference code whose words straddle the loss is still
decoded.

Host command stream
-------------------

The host sends packets on ``host_in``.  A packet is a header word followed by
its payload.  The block answers every packet with one response on
``host_out``: a header word followed by its data words.  Packets are executed
one at a time, in arrival order, and responses leave in the same order.

Request header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - opcode
   * - 27
     - channel
   * - 26:24
     - target
   * - 23:12
     - address
   * - 11:0
     - count

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - targets
     - count
     - payload
   * - 1
     - WRITE
     - 0 (registers)
     - words that follow, 1 to 32
     - count register values, written to address, address + 1, ...
   * - 2
     - READ
     - 0 to 3
     - words to read, 1 to the target's size
     - none
   * - 3
     - CLEAR
     - 1 to 3
     - 0
     - none
   * - 4
     - START
     - 1 to 3
     - 0
     - none
   * - 5
     - STOP
     - 1 to 3
     - 0
     - none

Targets: 0 is the channel's register file (32 words), 1 its line array (512
bins), 2 its frame array (1,024 bins) and 3 its spectrum accumulator (256
bins).  A read of an array returns the bins from address to address + count -
1, one word each.

Response header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - opcode of the request
   * - 27
     - channel of the request
   * - 26:24
     - target of the request
   * - 23:20
     - status
   * - 19:12
     - 0
   * - 11:0
     - number of data words that follow

.. list-table::
   :header-rows: 1

   * - status
     - name
     - cause
     - what happens
   * - 0
     - OK
     -
     - the command is executed
   * - 1
     - OPCODE
     - opcode 0 or 6 to 15
     - nothing; count payload words are consumed
   * - 2
     - TARGET
     - a target that the opcode does not take
     - nothing; for WRITE, CLEAR, START and STOP, count payload words are consumed
   * - 3
     - RANGE
     - for WRITE and READ, count 0 or address + count beyond the target's size; for CLEAR, START and STOP, a count that is not 0 (their address is ignored)
     - nothing; for WRITE and for CLEAR, START and STOP, count payload words are consumed
   * - 4
     - VALUE
     - a WRITE word to a read-only or unused address, or out of its range (any bit set above the register's field is out of range)
     - that word is discarded, the other words are written
   * - 5
     - ABSENT
     - channel 1 when ``CHANNELS`` is 1
     - nothing; count payload words are consumed for WRITE, CLEAR, START and STOP

When a header has more than one fault, the status is the first that applies
in the order OPCODE, ABSENT, TARGET, RANGE.  For example, a CLEAR of target 0
on channel 1 at ``CHANNELS`` 1 answers ABSENT, and the same header with
opcode 6 answers OPCODE.  VALUE is judged word by word, and only for a WRITE that
passed the other four.

A response that is not OK carries no data words.  A WRITE whose words are all
valid answers OK; otherwise it answers VALUE after all its words are consumed.
A malformed packet is therefore always consumed to its stated length, and the
next word is taken as a header.

Execution and ordering
~~~~~~~~~~~~~~~~~~~~~~

``host_in_ready`` is 0 while ``rst_n`` is low and while the arrays are cleared
after reset (see "Reset").  After that the block takes a header whenever no
earlier command is still executing, and takes payload words as they come.  A
command has finished executing when:

* WRITE: its last payload word is written;
* READ: every requested word has been fetched from the array or register into
  the response buffer (not necessarily sent);
* CLEAR: the array has been stopped, its update pipeline has drained and every
  bin has been written with zero;
* START, STOP: the average's state has changed.

The next header is not taken before that.  A command therefore always sees the
complete effect of every earlier command, in particular:

* a READ issued after a CLEAR returns zeros for every bin, unless an average
  started after the CLEAR has since updated it;
* a CLEAR, START or configuration WRITE issued after a READ never changes the
  data that the READ returns, however long ``host_out_ready`` stays low;
* a START issued after a CLEAR starts on a fully cleared array;
* responses of both channels leave in the order of the requests.

Reads that meet updates
~~~~~~~~~~~~~~~~~~~~~~~

A READ of an array while an average runs takes the array's read port only in
cycles where the update pipeline issues no read, and never stalls the
pipeline.  Each word returns the bin's sum including every update written to
the array up to and including the cycle in which that word's read is issued to
the memory.  When an update writes the bin being read in that same cycle, the
read returns the newly written sum.  Successive words of one READ are issued
in address order, so for any one bin the value read is one of the bin's
partial sums, and a later READ never returns an earlier partial sum than an
earlier READ did.  Which partial sum is returned depends on the cycle and is
not otherwise specified.

The same holds for READs of the spectrum accumulator while a Welch average
runs.  Register reads return the value in the cycle of the read.

Registers
---------

Each channel has 32 register addresses (target 0).  Unlisted addresses read 0
and are read-only.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits and meaning
   * - 0x00
     - CONTROL
     - rw
     - 1
     - bit 0 ENABLE: 0 discards received beats at the front end (not counted as dropped)
   * - 0x01
     - BAND
     - rw
     - 4
     - 2:0 high-pass band: 0 = 10 Hz, 1 = 100 Hz, 2 = 1 kHz, 3 = 10 kHz, 4 = 100 kHz; 5 to 7 are VALUE errors
   * - 0x02
     - LINE_COUNT
     - rw
     - 1
     - 15:0 lines in a line average, 1 to 65535 (0 is a VALUE error)
   * - 0x03
     - FRAME_COUNT
     - rw
     - 1
     - 15:0 frames in a frame average, 1 to 65535
   * - 0x04
     - WELCH_COUNT
     - rw
     - 1
     - 15:0 segments in a Welch average, 1 to 65535
   * - 0x05
     - LINE_SCALE
     - rw
     - 15251
     - 23:0 position to line bin scale, 0 to 2^24 - 1, about 2^16 * 512 / samples per line; the reset value puts position 2,199 of a 2,200-sample line in bin 511
   * - 0x06
     - FRAME_SCALE
     - rw
     - 59652
     - 23:0 line to frame bin scale, 0 to 2^24 - 1, 2^16 * 1024 / lines per frame
   * - 0x08 to 0x0C
     - SETTLE_0 to SETTLE_4
     - rw
     - see the specification, "Band filter and settling"
     - 23:0 settling length of band 0 to 4, in decimated samples, 1 to 2^24 - 1, counted from the band filter's last load (after a channel restart from decimated sample 6, in release 1.0 from sample 0)
   * - 0x10
     - STATUS
     - ro
     - 0
     - see below
   * - 0x11
     - LINES_DONE
     - ro
     - 0
     - 15:0 lines completed in the current or last line average, counted at each start-of-line beat after the first
   * - 0x12
     - FRAMES_DONE
     - ro
     - 0
     - 15:0 frames completed in the current or last frame average, counted at each start-of-frame beat after the first
   * - 0x13
     - SEGMENTS_DONE
     - ro
     - 0
     - 15:0 segments accumulated in the current or last Welch average
   * - 0x14
     - LINE_FIRST
     - ro
     - 0
     - 31:0 line sequence number of the first line of the current or last line average; START leaves it, and it is loaded when the average begins
   * - 0x15
     - FRAME_FIRST
     - ro
     - 0
     - 31:0 frame sequence number of the first frame of the current or last frame average; START leaves it, and it is loaded when the average begins
   * - 0x16
     - WELCH_FIRST
     - ro
     - 0
     - 31:0 block number q of the first segment of the current or last Welch average; START leaves it, and it is loaded when the average begins
   * - 0x17
     - SEGMENT_CYCLES
     - ro
     - 0
     - 15:0 longest segment time since ``rst_n``, in ``clk`` cycles, 0 until a Welch average has transformed a segment
   * - 0x18
     - RX_DROPPED
     - ro
     - 0
     - 31:0 beats dropped at the receive FIFO since the last ``rst_n`` or receive reset
   * - 0x19
     - BEATS
     - ro
     - 0
     - 31:0 beats passed on by the front end since the last channel restart (a beat held for the HD line number is counted when it leaves)
   * - 0x1A
     - SAMPLES
     - ro
     - 0
     - 31:0 decimated samples since the last channel restart

STATUS bits: 0 LOCKED, 1 SETTLED, 2 LINE_RUN, 3 LINE_DONE, 4 FRAME_RUN, 5
FRAME_DONE, 6 WELCH_RUN, 7 WELCH_DONE, 8 LINE_ARMED, 9 FRAME_ARMED, 10
WELCH_ARMED, 11 HD (the last beat's ``rxC_hd``), 12 F and 13 V (of the last
timing reference code), 14 ABORTED (the OR of one flag for each average, set
when that average is stopped by a band event, a receive reset or STOP, and
cleared by its own START), 16 CLEARING.

A WRITE to BAND, even of the value it holds, or to CONTROL that changes
ENABLE, is a band event.  SETTLED is 0 from a channel restart or band event
until the count of decimated samples reaches SETTLE_b of the current band b.
After a band event the count starts at the first decimated sample after the
event.  After a channel restart it starts at decimated sample 6, the first
that the filter chain forms from received beats alone, so SETTLED rises at the
earliest after sample 5 + SETTLE_b, and a band event before sample 6 does not
move that start.  In release 1.0 the count after a restart started at sample
0, so with the same SETTLE_b its SETTLED rose six samples (96 beats) earlier,
while the band filter was still in its start-up transient.  The
specification, section "Band filter and settling", gives the rule and the
shortest SETTLE_b that a host can program for a known input.

The count runs on after SETTLED rises, and SETTLED is set whenever the count
is at or above SETTLE_b, not only at a sample.  A WRITE of SETTLE_b therefore
takes effect at once, in both releases.  A value at or below the count sets
SETTLED three cycles after its payload word is taken, without waiting for a
sample, and STATUS shows it one cycle later.  An armed average can begin from
then on.  A value above the count leaves SETTLED as it is, so a SETTLED of 1
stays 1 and a SETTLED of 0 rises when the count reaches the new value.  Only a
channel restart or a band event clears SETTLED.  For example, with band 4
after a restart and SETTLE_4 = 10, a write of 2 after sample 8 (count 3) sets
SETTLED at once.  In release 1.1 the count stays 0 until sample 6 after a
restart, so no write sets SETTLED before then.  The SETTLE of another band has
no effect until that band is selected, which is itself a band event.

A band event is ordered against the decimated samples at the band filter,
where it meets them, and not against the beats at the pins.  When the WRITE
word for BAND or CONTROL is taken on ``host_in`` in cycle t, the band event
arrives there in cycle t + 3.  Decimated sample n (v[n] in the specification)
arrives 15 cycles after beat 16 n + 15 (the beat that brings BEATS to
16 n + 16) leaves the front end, so if that beat leaves in cycle c, the event
falls before v[n] when t <= c + 11 and after v[n] when t >= c + 12.  This
holds in both releases, for writes of BAND and of ENABLE.  While beats flow
the host cannot know c, because the receive clock is asynchronous to ``clk``
and beats wait in the receive FIFO.  A write can then fall on either side of a
sample, and the order is free.  In release 1.1 this decides, for a write near
v[6] after a restart, whether S is loaded up to v[6] and counted from v[6] or
loaded again at v[7] and counted from v[7].  A known order needs the receive
stream held still.  Once SAMPLES equals BEATS / 16 (rounded down), every
sample formed from the beats passed on has left the band filter, and a write
falls after all of them.

A WRITE to BAND changes the band filter's coefficient one cycle before its band
event arrives there.  When t is c + 12 or c + 13, v[n] is therefore filtered
with the new band's coefficient although the event falls after it.  Only w[n]
differs from the order above, and S is loaded again at v[n + 1], so only a line
or frame average begun with SETTLE_b below 5 can take a beat paired with w[n].

Averages
--------

Each channel has three averages: line (target 1), frame (target 2) and Welch
(target 3).  Each is idle, armed, running or done.

* START arms an idle, done or stopped average, clearing its count (LINES_DONE,
  FRAMES_DONE or SEGMENTS_DONE), its DONE bit and its ABORTED flag.  It does
  not clear the array.  START of an armed or running average answers OK and
  changes nothing.
* An armed line average begins at the first start-of-line beat that reaches
  the averager while SETTLED is 1.  It then adds every tagged beat into the
  line array until LINE_COUNT more start-of-line beats have arrived; the beat
  carrying the last of these is not added.  It then sets LINE_DONE.
* A frame average is the same with start-of-frame beats and FRAME_COUNT.
* An armed Welch average begins at the first decimated sample whose index n is
  a multiple of 256 and that finds SETTLED 1 or itself brings the settle count
  to SETTLE_b, taking q = n / 256 as its first block.  Its first segment holds
  samples 256 q to 256 q + 511, and each further segment starts 256 samples
  after the one before.  After WELCH_COUNT segments it sets WELCH_DONE.
* LINE_COUNT, FRAME_COUNT and WELCH_COUNT are read while the average runs, so
  a raised count extends it.  A line or frame count written at or below the
  count done ends the average at the next start-of-line or start-of-frame
  beat, which is counted and not added.  A WELCH_COUNT written at or below the
  segments already issued ends the average once the segment in the engine, if
  any, is written and counted.
* STOP returns an armed or running average to idle and sets its ABORTED
  flag.  A band event and a receive reset do the same to every armed and
  running average of the channel.
* CLEAR first does what STOP does, then waits for the pipeline to drain and
  writes zero to every bin of the array.  It does not touch the counts.

Commands and the datapath meet as follows.  A beat that reaches the averager
in the same cycle as STOP, CLEAR, a band event or a restart is not added.  A
START taken on ``host_in`` while ``rxC_rst_n`` is low is aborted at once, and
one taken after its rise arms normally.  One taken at either of the last two
``clk`` edges before the rise arms as well, and for one taken at the third
edge before it the outcome is free.  A Welch segment that is already in the
engine when its average is stopped is written to the accumulator but not
counted in SEGMENTS_DONE.

SETTLED judges w at the band filter, but a beat reaches the averager about 112
beats after it entered the filter chain.  A line or frame average that begins
as SETTLED rises after sample n therefore takes its first beats paired with
w[n - 4] and w[n - 3].  A Welch average takes j straight from the band filter
and has no such lag.  The specification, section "Settling length", gives the
SETTLE_b that each average needs.

The line sequence number counts start-of-line beats that reach the averager,
from 0 at the first after the last channel restart.  The frame sequence number
does the same with start-of-frame beats.  The decimated sample index n counts
from 0 at the first decimated sample after the last channel restart.

Bins are sums, not means: the host divides by the count.  Line and frame bins
are 32-bit two's complement and saturate at -2^31 and 2^31 - 1.  Spectrum bins
are 32-bit unsigned and saturate at 2^32 - 1.

Reset
-----

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - keeps
   * - ``rst_n``
     - 4 cycles of the slowest running clock, 54 ns at 74.25 MHz
     - everything: both channels, configuration, host unit, and then every array bin (by hardware, 1,024 cycles)
     -
   * - ``rxC_rst_n``
     - 4 cycles of the slower of ``rxC_clk`` and ``clk``, 54 ns
     - channel C's capture logic, its FIFO on both sides, its raster lock, its filter chain and ring fill, BEATS, SAMPLES, RX_DROPPED and the sequence numbers; stops its averages (ABORTED)
     - configuration, arrays, LINES_DONE, FRAMES_DONE, SEGMENTS_DONE, LINE_FIRST, FRAME_FIRST, WELCH_FIRST, SEGMENT_CYCLES, the other channel

The receive clock of a channel must run while its reset is low, and for 8
cycles after it rises.  A channel restart is the release of either reset.

After ``rst_n`` rises, ``host_in_ready`` stays 0 until every array bin has
been written with zero, at most 1,100 ``clk`` cycles.  The first header after
that is taken in the cycle ``host_in_ready`` rises.  Reads then return zero.

After ``rxC_rst_n`` rises, channel C takes no beat until its FIFO write side
has left reset, at most 8 ``rxC_clk`` cycles plus 6 ``clk`` cycles later.
The first beat after that is taken normally, and the channel locks at the
first EAV.  The host interface is not affected by a receive reset, and a
command in the first cycle after it ends is executed normally.

Single-channel derivative
-------------------------

``jse_single`` (sign-off level ``jse-single``) is Charmeuse-JSE with channel
1 removed.  For channel 0 and the host it behaves at its ports as release 1.1
of the two-channel block does, and every section above holds for it with
C = 0.  Where a section tells the two releases apart, release 1.1 applies.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rx0_clk``
     - in
     - 1
     -
     - receive clock, 74.25 MHz
   * - ``rx0_rst_n``
     - in
     - 1
     - async
     - receive reset, active low
   * - ``rx0_valid``, ``rx0_hd``
     - in
     - 1
     - ``rx0_clk``
     - a beat is present, HD beat
   * - ``rx0_video0``, ``rx0_video1``
     - in
     - 20
     - ``rx0_clk``
     - video words
   * - ``rx0_phase0``, ``rx0_phase1``
     - in
     - 12
     - ``rx0_clk``
     - phase-error samples
   * - ``host_in_valid``, ``host_in_ready``
     - in, out
     - 1
     - ``clk``
     - command stream handshake
   * - ``host_in_data``
     - in
     - 32
     - ``clk``
     - command words
   * - ``host_out_valid``, ``host_out_ready``
     - out, in
     - 1
     - ``clk``
     - response stream handshake
   * - ``host_out_data``
     - out
     - 32
     - ``clk``
     - response words
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable; 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     - static
     - scan test mode; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - per chain
     - scan chain ends; chain 0 on ``rx0_clk``, chains 1 to 15 on ``clk``

Each port means what the same port of the two-channel block means.  Inside
``jse_single``, channel 1's receive inputs of the block are held inactive
(``rx1_rst_n`` at 0, ``rx1_clk``, ``rx1_valid`` and every data bit at 0), and
at this size nothing reads them.  The chip therefore has no channel-1 pin to
tie, and no receive reset or clock of channel 1 to sequence.

The host sees channel 1 as absent.  A header with the channel bit (27) set is
answered ``ABSENT`` unless its opcode is invalid, because the status is the
first fault in the order OPCODE, ABSENT, TARGET, RANGE.  A target or range
fault on channel 1 is therefore reported as ``ABSENT`` too.  Nothing is
executed, the response carries no data words, and the payload of a WRITE,
CLEAR, START or STOP is consumed to its stated count (a READ has none), so
the next word is taken as a header.  Channel 0 is not affected, and responses keep the order
of the requests.

.. list-table::
   :header-rows: 1

   * - request
     - words sent
     - response
   * - READ of channel 1's line array, address 0, count 16
     - ``0x29000010``
     - ``0x29500000``
   * - WRITE of channel 1's BAND and LINE_COUNT, count 2
     - ``0x18001002`` and two payload words
     - ``0x18500000`` after both payload words
   * - CLEAR of channel 1, target 0 (also a TARGET fault)
     - ``0x38000000``
     - ``0x38500000``
   * - START of channel 1's line average, count 3 (also a RANGE fault)
     - ``0x49000003`` and three payload words
     - ``0x49500000`` after the three payload words
   * - opcode 6 on channel 1, target 1, count 0
     - ``0x69000000``
     - ``0x69100000`` (OPCODE)

The registers are channel 0's, as in "Registers".  The resets are ``rst_n``
and ``rx0_rst_n``, with the minimum lengths, effects and recovery times of
"Reset".  After ``rst_n``, ``host_in_ready`` rises once channel 0's arrays
have been cleared.

Chain 1 holds core registers at this size and is shifted by ``clk``, like
chains 2 to 15.  The Charmeuse-JSE clocks and resets document, section
"Single-channel derivative", gives the chains and their timing.  The pin
places follow the derivative's own outline, in the Charmeuse-JSE floorplan
document.
