Echo emulator design plan
=========================

The echo emulator takes the transmit-monitor samples of a TDM-MIMO radar, delays them by each target's range,
rotates them by each target's Doppler phase and virtual-array phase, and sums the targets into four receive
channels for the playback converter. Four instances sit on one tester ASIC, each serving 4 of the 16 receive
channels. The block is one flat level, ``echo_emulator``, in ASAP7 at 1.125 GHz (888.9 ps) at SS, 0.63 V, 100 C.
The number of targets is the parameter ``TARGETS`` (3 to 5); this build uses 4.

The ports, word formats, host packets and registers are in the interface description. This page describes what
the block does with them, how it is built, and how its sizes and margins follow.

Data flow
---------

One capture beat carries two consecutive samples of the four monitor channels. The core handles one beat in a
beat slot of four core cycles, which sustains one sample per channel per two core cycles (562.5 MSa/s against the
500 MSa/s delivered, 12.5% headroom). The core starts a beat slot only when the capture FIFO holds a beat, and
never waits for the playback side. Beat slots and capture restarts start at least four core cycles apart.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Unit
     - Module
     - Work per beat slot
   * - Capture port
     - ``cap_port``
     - Registers ``cap_data`` on ``clk_cap`` and writes one beat into the capture FIFO
   * - Monitor front end
     - ``monitor_front``
     - Reads the capture FIFO, unpacks 2 samples x 4 channels, forms the monitor sum, removes the slot's code and
       attaches the slot tag
   * - Slot detector
     - ``slot_detector``
     - Finds chirp starts by power, names the transmitter and its phase code
   * - Slot tracker
     - ``slot_tracker``
     - Records one word per chirp in the history (two 256x32), finds the schedule period and predicts each chirp's
       slot
   * - Target table
     - ``target_table`` (x ``TARGETS``)
     - Holds 64 frames of parameters in one 64x256 and fetches the next frame's row
   * - Delay line
     - ``delay_line`` (x ``TARGETS``)
     - Scales the monitor sum by the amplitude, writes 2 tagged samples as one 64-bit word, reads each sample at
       the programmed delay from the two 256x64 banks
   * - Echo synthesis
     - ``echo_synth`` (x ``TARGETS``)
     - 32-bit Doppler phase accumulator, phase sums, sin/cos table, two complex rotators
   * - Channel sum
     - ``channel_sum``
     - Sums every target's products per channel and sample, rounds and saturates to 10-bit I/Q
   * - Playback port
     - ``play_port``
     - Writes one 160-bit beat and its first-beat flag into the playback FIFO on ``clk_core``, reads it on
       ``clk_play``, registers ``play_data``
   * - Host interface
     - ``host_if``
     - Parses host packets, writes rows and registers, returns read data and status

Function
--------

Everything below is defined on sample indices, not on cycles, so the reference model computes the same outputs as
the block whatever the clock phases. All arithmetic is two's complement. ``x >>> k`` is an arithmetic shift right
(rounding toward minus infinity) and ``sat_N(x)`` clamps ``x`` to the range of an N-bit signed number.

Stream and sample index
~~~~~~~~~~~~~~~~~~~~~~~

A stream starts when the capture FIFO leaves reset: its first beat is the ``cap_sync`` beat (interface, *Capture
port*). Sample *n* of the stream is sample ``n mod 2`` of the ``floor(n/2)``-th beat that the core reads. A stream
start (a *capture restart*) clears the stream state: the sample index, every delay line's fill, the Doppler
accumulators, the detector's gap count, references and codes, and the tracker's records, counters and lock. A
read-side frame switch that is still outstanding completes at once. The status registers that describe the stream
(``CHIRPS``, ``LAST_RECORD``, ``CODES``, ``RECORDS`` and the lock fields of ``STATUS``) read zero again. Registers,
table rows, the current frame, the frame chirp count and a pending frame request are kept. The beats still in the
core pipeline when the core sees the capture FIFO stop are refused by the playback FIFO (section *Playback start*).
A marked beat does not restart the stream.

Monitor sum
~~~~~~~~~~~

For each sample the monitor sum is ``M = sum over c of (I_c, Q_c)``, 10-bit signed I and Q (-512 to 508).

Chirp start
~~~~~~~~~~~

The detector's activity measure is ``a(n) = |M_I(n)| + |M_Q(n)|``; a sample is active when ``a(n) >=
DET_THRESHOLD``. The detector keeps a gap count *g*, the number of consecutive inactive samples (saturating at
255), which starts at 0 with the stream. Sample *n* is a chirp start *W* when the detector is idle, sample *n* is
active and ``g >= DET_GAP``. The detector then collects the 32 samples ``W`` to ``W+31`` (its window), and is
idle again from sample ``W+32`` with ``g = 0``. Samples inside the window do not change *g*. ``CHIRPS`` counts chirp
starts. One comparison with ``DET_GAP`` decides each sample for the front end and the detector alike, so a write
of ``DET_GAP`` that meets a sample gives it the old value's outcome or the new one's in every unit.

Slot decision
~~~~~~~~~~~~~

Over the window, the detector sums each channel's power ``P_c = sum (I_c^2 + Q_c^2)`` of the raw 8-bit samples.
Let ``P_max`` be the largest and ``P_2`` the largest of the other three. The chirp is *decided* when ``P_max > 4 *
P_2`` (strictly more than 6 dB clear), and its transmitter is the channel ``t`` of ``P_max``. A tie at exactly 6 dB
is undecided.

For the code, each sample is reduced to 4 bits, ``q(x) = x >>> 4``. The detector keeps the reduced window of every
channel of the current chirp, and a reference for each transmitter: the reduced window of that transmitter's
channel in its last decided chirp, with a valid bit. For a decided chirp with a valid reference it forms
``C = sum over k of cur_t(k) * conj(ref_t(k))`` (``Re = sum(ci*ri + cq*rq)``, ``Im = sum(cq*ri - ci*rq)``) and
the code difference:

.. list-table::
   :header-rows: 1

   * - Condition
     - Difference
   * - ``|Re| >= |Im|`` and ``Re >= 0``
     - 0
   * - ``|Re| < |Im|`` and ``Im >= 0``
     - 1 (90 degrees)
   * - ``|Re| >= |Im|`` and ``Re < 0``
     - 2
   * - ``|Re| < |Im|`` and ``Im < 0``
     - 3

The absolute code of transmitter *t* becomes ``(code_t + difference) mod 4``. Without a valid reference it becomes
0. In both cases the current window of channel *t* becomes the reference of *t*. An undecided chirp changes no
reference and no code. The 4-bit precision gives a phase error per sample of at most about 10 degrees on a
full-scale tone, and the 32-sample sum keeps the decision error far inside the 45-degree margin of the code
decision; this is what sets the size of the reference and current registers (2 x 4 x 32 x 8 bits).

The result is *available* from sample ``D = 2 * (floor((W+31)/2) + 2)``, the first sample of the second beat after
the beat that holds ``W+31``. This gives the detector one whole beat slot to finish.

Slot tracker
~~~~~~~~~~~~

At each decision, after sample ``W+31`` and by sample *D*, the tracker appends record *k* (format in the interface
description). Two records *match* when both are decided and name the same transmitter. For each period ``P`` from 1 to
16 the tracker keeps a count: when record *k* is appended, ``cnt_P`` becomes ``min(cnt_P + 1, 511)`` if ``k >= P`` and
record ``k-P`` matches record *k*, else 0. It reads the history for this search, one record per cycle.

- When locked with period *P*, the prediction for chirp *k* was record ``k-P``. If record *k* does not match it,
  lock is dropped, and this record cannot lock again.
- When not locked after that, the tracker locks to the smallest *P* with ``cnt_P >= LOCK_COUNT``, if any.
- When locked, the prediction for chirp ``k+1`` is the transmitter and code of record ``k+1-P``. If that record is
  undecided, the chirp counts as predicted but gets no tag from *W*.

The search and prediction end well within ``DET_GAP`` samples of the window's end, which is why ``DET_GAP`` is at
least 16.

Slot tags and code
~~~~~~~~~~~~~~~~~~

Each sample written into the delay lines carries a tag, the transmitter and absolute code of its chirp, or no tag.
Samples before the stream's first chirp start have no tag.

- At a chirp start *W*, a locked tracker's prediction becomes the tag from sample *W*. An unlocked tracker gives no
  tag from *W*.
- At *D*, if the chirp was not predicted, a decided chirp gets its transmitter and code as the tag from *D*; an
  undecided one keeps no tag.
- At *D*, if the chirp was predicted and the decision does not match the prediction (undecided, or another
  transmitter), lock is dropped. A decided chirp gets the detected transmitter and code from *D*; an undecided one
  keeps the predicted tag. A match leaves the tag as predicted.
- A tag holds until the next chirp start.

A sample with no tag is written as zero. A tagged sample is written with the code removed: the monitor sum is
multiplied by ``(-j)^code``, that is ``(I, Q)``, ``(Q, -I)``, ``(-I, -Q)``, ``(-Q, I)`` for codes 0 to 3, giving
11-bit signed values. The rotator adds the code back, so each echo carries its chirp's code exactly once, as the
monitor signal did, and an echo that a real target returns would.

Frames
~~~~~~

A frame change takes effect at a chirp start *W* and is *armed* when a frame is requested, its row has been fetched
from every target table, and no read-side switch is outstanding. A request comes from a ``FRAME_NEXT`` write or from
the automatic advance. With ``FRAME_CHIRPS = N`` not zero, a frame active and no request pending, the automatic
request is made once ``N - 1`` chirp starts have followed the one at which the current frame took effect (at the
change itself when ``N`` is 1), so that the next frame can take effect at the ``N``-th one. The next frame is 0 after
``FRAME_LAST`` and the current one plus one after any other frame, 63 wrapping to 0. An armed change takes effect at
the first chirp start at which it is armed. Until the first change, no frame is active and every parameter is zero. A
core reset leaves no frame requested and no row fetched, so only a fetch that follows a request can arm a change.

- The amplitude changes with sample *W*, the chirp's first written sample.
- The delay, Doppler step and virtual-array phases change with the chirp's first echoed sample. The read side keeps
  the latched *W* and switches at the first output sample *n* with ``n >= W + d_new``. Until then it uses the old
  row, but returns zero for any sample whose source index ``n - d_old`` is at or past *W*. So a longer delay leaves
  a gap, a shorter delay cuts off the old chirp's tail, and the new chirp is echoed once, at its new delay.

A frame change therefore needs the previous one to have switched, at most 1,023 samples after its chirp start;
the shortest interval between frame changes is the longer of one chirp and ``d_new + 1`` samples.

Delay line
~~~~~~~~~~

Each target scales the code-free monitor sum ``u`` by its amplitude ``A``: ``v = sat_14((u * A) >>> 8)``. It writes
the two samples of a beat, each ``{I[13:0], Q[13:0], code[1:0], tx[1:0]}`` (sample 0 in bits ``[31:0]``), as word
``w = beat mod 512`` at address ``w[8:1]`` of bank ``w[0]``. Output sample *n* at delay *d* is the written sample
``n - d``, or zero while ``n < d``. Each sample is read on its own: sample 0 in the first cycle of the beat slot and
sample 1 in the second, each from the bank that holds it, before the slot's write in a later cycle. So a read never
meets the write, delay 1,023 reads its word before it is overwritten, and each sample of a beat can use another row
when a frame switch falls between them. Delays 0 and 1 take the sample from the word being written, with the
latency of a bank read. No other bank access takes place: a bank that holds neither sample of the beat is not read,
so each bank sees at most two reads and one write in a beat slot.

Echo synthesis
~~~~~~~~~~~~~~

Each target keeps a Doppler phase ``phi(n)``, 32 bits, with ``phi(0) = 0`` and ``phi(n+1) = phi(n) + step(n)`` mod
2\ :sup:`32`, where ``step(n)`` is the Doppler step of the row in use for output sample *n*. For output sample *n*,
receive channel *c* and the sample's tag ``(t, code)``:

- angle ``a = (phi(n)[31:20] + va(t, c)) mod 4096``, with quadrant ``a[11:10]`` and table index ``k = a[9:2]``;
- table ``C(k) = floor(2047 * cos(2 pi k / 1024) + 0.5)`` and ``S(k) = floor(2047 * sin(2 pi k / 1024) + 0.5)``,
  for ``k`` from 0 to 255;
- ``re = (x * C - y * S) >>> 11`` and ``im = (x * S + y * C) >>> 11``, with ``(x, y)`` the sample's 14-bit I and Q;
- with ``r = (a[11:10] + code) mod 4``, the product is ``(re, im)``, ``(-im, re)``, ``(-re, -im)`` or ``(im, -re)``
  for ``r`` from 0 to 3.

Products are 15-bit signed. A zero sample gives a zero product.

Channel sum
~~~~~~~~~~~

For each output sample and channel, ``out = sat_10((sum over targets of the product + 8) >>> 4)``, separately for
I and Q. A 14-bit full-scale echo at gain 1 reaches the full 10-bit output.

Playback start
~~~~~~~~~~~~~~

Instances are aligned by a beat that every instance flags and a ``play_sync`` edge that every instance samples.
The first beat of each stream and every marked beat (a ``cap_sync`` beat in a running stream, interface *Capture
port*) carry a first-beat flag into the playback FIFO, in a spare bit of its third regfile. The reader reads its
head beat ahead into the FIFO's output register, so that it sees the flag before it plays the beat. The register
must hold its word while the read enable is low, for as long as the reader waits, which the macro's model does and
the kit's abstract views cannot show. While idle with ``play_sync`` low it drops unflagged beats, and once it has
dropped a beat it starts only at a flagged one. So whatever each instance held before, the next ``play_sync``
starts every instance at the same flagged beat.

``T_start`` for ``play_sync`` is the time from the ``cap_sync`` beat at the capture pins to the playback FIFO
holding ``PLAY_START_FILL`` beats in every instance: the capture synchronizer (up to 3 core cycles), the core
latency (``LATENCY`` register), ``PLAY_START_FILL`` beats at 4.0 ns and the playback synchronizer (up to 3
``clk_play`` cycles). With the reset values this is under 60 ns; pulse ``play_sync`` 100 ns after ``cap_sync``.
A waiting reader holds 65 beats (64 in the FIFO and its head) before beats are dropped. The first beat is written
at least 17.3 ns after the ``cap_sync`` beat, so the 66th is written no earlier than about 277 ns after it. A
``play_sync`` at the latest point, 256 ns after the ``cap_sync`` beat, frees the first place about 11.6 ns later
(the ``play_sync`` register, the reader's start, its first read and the read pointer's synchronizer), which leaves
about 2 beats of margin. The latest point is later than ``T_start`` for start fills up to 57.

A reader that has dropped a beat since it last started is *hunting* for a flagged beat. It can drop only one beat
per ``clk_play`` cycle, because its Gray-coded read pointer moves one step per cycle, while the core writes one beat
per beat slot. Beats gained while it waits (after a playback reset or a slip, with ``clk_play`` slower) would
otherwise stay queued ahead of the marked beat and delay its start past ``play_sync``, so the core keeps unflagged
beats out of the playback FIFO while the reader hunts. The reader's ``hunting`` register crosses into ``clk_core``
through a two-flop synchronizer. The write side holds the FIFO address of the last flagged beat that it wrote, and
it drops an unflagged beat, counted neither as a write nor as a drop, while the synchronized level is high and that
flagged beat does not lie between the window base and the write pointer. The base is the synchronized read
pointer minus one, held in a register one core cycle after the synchronizer, so that the Gray decode ends at a
register and the comparison takes its two differences from registers. The extra place covers the head beat in the
FIFO's output register. A hunting reader thus holds only the few beats written before
its level arrived, and it reaches the next marked beat as it would a stream's first beat.

Every beat kept out is one that the reader would have dropped. The level and the read pointer cross through equal
synchronizers, each with a path of up to one core period and a metastable first stage, so the write side sees them
at most two core cycles apart. The level falls at the edge at which the reader starts at a flagged head beat, and
the read pointer moves past that beat one ``clk_play`` cycle (4.5 core cycles) later. While the write side can still
see the level high, it therefore also sees the flagged beat in its window and keeps nothing out. The base register
makes the pointer that the window uses one core cycle older still, which can only widen the window. A reset of the read
side clears the level at the edge that stops that side, and a reset of the write side (a core reset or the flush)
stops the write side at once. Both pointers are then cleared before anything written in between is read. Under
``INTERNAL_CHECKS`` the RTL checks, at every beat kept out, that the reader hunts, is idle and holds no flagged beat
from its head beat up to the write pointer, or that its side of the FIFO is stopped. Simulation has no path delays
and no metastable stages, so the check covers the window and the resets, and the synchronizer skew rests on the
argument above.

With ``play_sync`` held high, an idle reader starts as soon as its level reaches the start fill, but it sees the
write pointer through the synchronizer, so ``PLAY_START_FILL`` stores at most 58. The core can write one beat per
beat slot (3.56 ns) after a capture backlog. The write that brings the level to the start fill *F* reaches the
reader after a path of up to 0.89 ns and up to three ``clk_play`` edges (two stages and a metastable first one). The
reader starts at the next edge and reads its second beat at the one after, at most 0.89 + 5 x 4.0 = 20.9 ns after
the write, and the freed place reaches the write side up to 4.4 ns later (a path of 0.89 ns and four core edges).
The 65 places of an idle reader take beats 0 to 64 of the stream, counted from its head beat, so beat 65 must not
come before that: (66 - *F*) x 3.56 ns >= 25.3 ns, which holds for *F* up to 58 with 3.1 ns to spare and with
``clk_play`` periods up to 4.62 ns.

The start fill reaches ``clk_play`` as one value. The core holds it in a transfer register and flips a request,
which crosses through a two-flop synchronizer. ``clk_play`` loads its copy in the cycle after the synchronized
request differs from its acknowledge, which then follows the request back to ``clk_core``. The transfer register
changes only when the acknowledge has returned, so it has been stable for at least two ``clk_play`` edges at every
load. The transfer repeats as soon as it is acknowledged. A round takes at most 21.3 ns, 16.9 ns of it on the way to
the copy, so a new value is in use at most 21.3 + 16.9 + 4.0 = 42.2 ns after the register is written. Nothing on the
``clk_play`` side is reset, so ``rst_play_n`` alone leaves the copy at the register's value, and a core reset only
holds the request low until it ends.

The flagged beat is common to every instance in each of these cases:

- A capture restart (``rst_cap_n`` or ``rst_core_n``) empties the playback FIFO. When the core sees the capture
  FIFO's read side stop, it holds the playback FIFO's write side in reset for 24 core cycles, the minimum core
  reset, so that an acknowledge left over from an earlier handshake cannot end the flush early. While the flush
  runs, the front end sees the capture FIFO as empty, so no beat of the new stream enters the core pipeline before
  the flush ends, however early the capture port armed. Every reader goes idle, and the first beat of the new stream
  is the first beat in every FIFO.
- A playback reset alone empties only the playback FIFO, and the core's writes resume at beats up to two apart in
  different instances. The marked beat sent after it is the common restart point. It must reach the FIFO after the
  write side has resumed, at most 21.3 ns after ``rst_play_n`` rises, and its write comes at least 17.3 ns after
  the ``clk_cap`` edge that takes it at the pins. The interface asks for 4 ``clk_play`` cycles between the two, which
  leaves 12.0 ns of margin.
- A playback reset held with a capture reset leaves the playback FIFO's write side stopped until 21.3 ns after
  ``rst_play_n`` rises, and the stream's first beat must arrive after that. The interface therefore counts the 8
  ``clk_cap`` cycles before the ``cap_sync`` beat from the last of the resets, ``rst_play_n`` included, which leaves
  32 + 17.3 - 21.3 = 28.0 ns of margin. An earlier ``cap_sync`` beat can be refused in some instances and kept in
  others, and a reader that holds it waits at it, so only a playback reset in every instance and a marked beat
  realign them. The core could instead hold the first beat until the playback FIFO accepts writes, but ``play_sync``
  would then have to wait for the later of the two events, which is the same rule in another place, so the block
  keeps the rule and adds no logic.
- A slip leaves some readers running while others are idle at different beats. A playback reset in every instance
  stops them all, and the playback reset case follows. A running reader is not stopped by a flagged beat, because it
  reaches the beat only after the beats queued ahead of it, so every later ``play_sync`` would have to come later
  than the one before.

The figures above add up the path of at most one core period into each synchronizer (the ``set_max_delay`` of every
crossing and reset input) and a metastable first stage in each. The flush starts at most 21.3 ns after ``rst_cap_n``
falls: the capture reset synchronizer and the handshake request take up to 16.9 ns, the request synchronizer in
``clk_core`` up to 3.6 ns, and loading the flush count one core cycle. After ``rst_play_n`` rises, the playback
FIFO's write side resumes at most 21.3 ns later in the same way: 16.9 ns until the ``clk_play`` side drops its
request, 3.6 ns through the synchronizer and one core cycle for the acknowledge register. Old beats in the core
pipeline were read in the cycle before the flush starts at the latest, so they reach the playback FIFO within its
first 13 cycles and are refused. The first beat of the new stream is read in the cycle after the flush at the
earliest and written 14 cycles later. By then the write side has resumed, because its request rose one cycle into
the flush and the acknowledge returns within 20.4 ns (23 core cycles), so the request falls in the first cycle after
the flush. Holding the reads changes nothing else. Beat slots and restarts still start at least four cycles apart,
marked beats are counted in read order, and the capture FIFO keeps the at most six beats that arrive in 24 core
cycles. A ``cap_sync`` beat sent as the interface asks is read no earlier than 49.8 ns after ``rst_cap_n`` falls (3
cycles of reset, 8 of arming, one into the FIFO and its synchronizer), while the flush has ended by 42.7 ns, so only
a beat taken before the 8-cycle point waits for the flush.

A running reader plays on until the flush reaches ``clk_play``. The write side raises its handshake request one cycle
after the flush starts, 10.7 to 23.1 ns after ``rst_cap_n`` falls with the path into the ``clk_play`` synchronizer.
The reader sees it at the second or third ``clk_play`` edge after it arrives and presents its last beat at the edge
after that. This gives 5 to 10 ``clk_play`` edges after the fall at which ``play_valid`` can still be high with an
old beat, fewer if the FIFO runs dry. After ``rst_core_n`` the core reset raises the request itself, 1.8 to 5.3 ns
after the fall, which gives 3 to 6 edges. Each instance counts its own edges, so the number differs between them.

A marked beat is found by its capture FIFO address. The capture port holds the address of a marked beat and flips a
toggle at the ``clk_cap`` edge that writes the beat, and the toggle reaches ``clk_core`` through a two-flop
synchronizer. The front end takes the address into a register in the cycle after the toggle arrives, counts beats
from the stream start, which gives each beat's capture FIFO address modulo 128, and flags the beat whose count equals
the address while the toggle differs from the one it last matched. The write pointer and the toggle leave ``clk_cap``
at the same edge, and the timing in ``clk_core`` edges is as follows:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Marked beat, earliest
     - Mark toggle, latest
   * - C0
     - write pointer caught by the first synchronizer stage
     - just missed, with a path delay of up to one core period
   * - C1
     - pointer at the synchronizer output, read enabled
     - first stage metastable, resolves to the old value
   * - C2
     - beat read
     - caught by the first stage
   * - C3
     - monitor sum
     - at the synchronizer output
   * - C4
     - beat broadcast to the target columns
     - address register loaded
   * - C6
     - count compared with the address
     -

The address is therefore ready two cycles before the compare. The flag then waits 4 cycles for the beat's first
product and is kept through the channel sum, which gives it the beat's latency. In simulation, where neither delay
occurs, the four-instance bench still passes with four extra cycles on the toggle and fails with five.

A second marked beat must not change the address or the toggle before the first one is compared. A beat can wait
in the capture FIFO behind up to 63 others, but the beat 64 places after it can only be written once the read
pointer past it has reached ``clk_cap``, at least two ``clk_cap`` cycles (8 ns, 9 core cycles) after the read. Its
toggle needs two more core cycles, while the first beat is compared four cycles after its read, so marked beats 64
apart are both found. Nearer ones can meet in the toggle. Two changes of the toggle before the first beat is
compared restore its value, and neither beat is flagged, which is why the interface asks for 64 beats between them.

Latency
-------

The requirement is at most 16 core cycles from the capture FIFO read to the playback FIFO write at zero delay.
``LATENCY`` reports the measured figure, and the testbench prints it as ``FIGURE latency_cycles``.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Capture FIFO read (macro access, data registered)
     - 1
   * - Unpack, monitor sum, code removal and tag
     - 1
   * - Broadcast to the target columns
     - 1
   * - Amplitude scale
     - 2
   * - Delay-line read of sample 1 (data registered), or the bypass at the same latency
     - 2
   * - Tag select of the precomputed phase, quadrant fold, sin/cos table
     - 1
   * - Complex rotation and code swap
     - 2
   * - Remaining three channels of the beat
     - 3
   * - Gather hop to the channel sum
     - 1
   * - Channel sum, round and saturate
     - 1
   * - Playback FIFO write
     - 1

The table allows 16 cycles. The delay-line read takes two cycles because each sample has its own bank read. The RTL
measures 14 cycles (``LATENCY``, bench run bench-1): the front end takes 3 cycles from the capture FIFO read to
the broadcast, and the target column 11 from the broadcast to the beat's playback FIFO write.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Sinks
   * - ``clk_core``
     - chip PLL, south pin
     - 888.9 ps
     - 27 / 8 ps
     - everything but the converter ports
   * - ``clk_cap``
     - forwarded with capture data, west pin
     - 4.0 ns
     - 120 / 8 ps
     - capture registers, capture FIFO write side
   * - ``clk_play``
     - playback converter PLL, east pin
     - 4.0 ns
     - 120 / 8 ps
     - playback FIFO read side, output registers
   * - ``scan_clk``
     - tester, on all three clock pins
     - 10.0 ns
     - 120 / 8 ps
     - every scan flop, shift only

The three functional clocks are asynchronous to each other. Each domain has its own active-low reset. Each reset
is taken into its domain by a reset synchronizer that both asserts and releases on the clock, because the logic
behind it has synchronous resets (ASAP7 has no scan flop with an asynchronous reset) and because an asynchronous
assertion would reach those flops and the live host handshake at an arbitrary point in the cycle. The clocks must
run while a reset is held.

- ``host_in_ready`` falls at the edge before the internal core reset takes effect and stays low until the core is
  out of reset. A word taken at that edge is taken by live logic and then lost to the reset.
- Each two-clock FIFO is reset as a whole when either of its domains is reset. The side whose domain is reset
  raises a request to the other side through a synchronizer and holds it through the reset. The other side stops,
  clears its pointers and acknowledges while it sees the request. The requesting side clears its own pointers at
  the first acknowledge after its reset ends and then drops the request, and the other side resumes one cycle
  after it sees the request fall. Neither side resumes while the other is in reset. The FIFO reports empty to its
  reader and refuses writes throughout.
- No port accepts a transfer while the logic behind it is in reset: ``host_in_ready`` is low, capture beats are
  ignored, and ``play_valid`` is low.

A reset of one domain alone does this:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Clears the core: registers, status, frame state, detector, tracker, delay-line fill, pipeline. Both FIFOs
       are reset through their handshakes, so the capture port is disarmed and the playback reader goes idle.
       Table rows keep their contents
   * - ``rst_cap_n``
     - Resets the capture port and the capture FIFO. The core empties the playback FIFO when the capture FIFO's
       reset begins, so every playback reader goes idle, and sees a capture restart when the FIFO leaves reset
   * - ``rst_play_n``
     - Resets the playback reader and the playback FIFO. Beats that the core completes meanwhile are dropped
       without being counted. Unless ``play_sync`` is held high, the reader then waits for a marked beat

Each reset must be long enough for its synchronizer to see it at one edge for certain, and for the FIFO
handshakes. A handshake sets its request at every edge at which it sees its reset, so the request is known after
the reset whatever came before, even from an unknown start. The handshake completes at the first acknowledge after
the reset ends, and that acknowledge can be left over from an earlier handshake. The reset must therefore last
until the other side has certainly seen the request, stopped and cleared its pointers, and until the cleared
pointers have reached this side's synchronizer. The handshake sees the reset from the fourth edge after the reset
input falls (the third unless the first synchronizer stage goes metastable) until the second edge after it rises,
so a reset held low for N edges gives it N - 1 cycles.

The other side needs four of its cycles: two synchronizer stages, one more when the first stage goes metastable,
and the cycle that clears its pointers. The cleared pointer then needs three cycles of this side, because its first
stage can also go metastable.

.. list-table::
   :header-rows: 1

   * - Reset
     - Other side stops and clears
     - Back to this side
     - Minimum length
   * - ``rst_core_n``
     - 4 x 4.0 ns = 16.0 ns
     - 3 x 0.889 ns = 2.7 ns
     - 18.7 ns is 21 ``clk_core`` cycles, so N is at least 22. Hold ``rst_core_n`` low for at least 24 ``clk_core``
       cycles (21.3 ns), which leaves two cycles of margin for the converter clock tolerance
   * - ``rst_cap_n``, ``rst_play_n``
     - 4 x 0.889 ns = 3.6 ns, at least 0.4 ns before the next converter edge, which therefore samples the cleared
       pointer cleanly
     - 2 converter cycles
     - N is at least 3. Hold ``rst_cap_n`` and ``rst_play_n`` low for at least 3 cycles of their own clocks

These figures assume the 4.0 ns converter clocks. A converter clock faster than 4 ``clk_core`` cycles (3.6 ns)
needs a fourth cycle of its own reset, and a slower one a longer ``rst_core_n``.

The modes are ``func`` and ``scan_shift``. In ``scan_shift``, ``scan_en`` is 1, every clock gate is open through
its test-enable pin, and the tester drives a 100 MHz shift clock onto ``clk_core``, ``clk_cap`` and ``clk_play``.
There are 16 scan chains: chain 0 on ``clk_cap``, chain 1 on ``clk_play``, chains 2 to 15 on ``clk_core``. No
chain mixes clocks, none ends on a synchronizer's first stage, and the reset synchronizers are not scanned.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Word
   * - Capture FIFO
     - ``fakeregfile_64x64``
     - 2, one logical FIFO
     - channels 0 and 1, or 2 and 3, of both samples
   * - Playback FIFO
     - ``fakeregfile_64x64``
     - 3, one logical FIFO
     - 160-bit beat and its first-beat flag over 64 + 64 + 33 bits
   * - Slot tracker history
     - ``fakeram7_256x32``
     - 2
     - one record, banked by record address bit 0
   * - Delay-line bank
     - ``fakeram_256x64``
     - 2 per target
     - two tagged samples, banked by word address bit 0
   * - Target table
     - ``fakeram7_64x256``
     - 1 per target
     - one frame row

Each macro is instantiated through a wrapper, and the project has its own behavioural model of each, with the pins
of its LEF. Each two-clock FIFO has one pointer pair, one set of Gray-code synchronizers and one reset handshake,
so a beat is never split across its regfiles. Each side holds its pointer twice, in binary for the regfile address
and the counts and in Gray code for the synchronizer. The top bits of the two are equal, so both registers carry
the keep attribute, which stops synthesis from merging them. Every synchronizer is then fed from a register named
after the Gray pointer (``write_gray_reg[0]`` to ``write_gray_reg[6]``, ``read_gray_reg[0]`` to
``read_gray_reg[6]``), at a cost of four flops (design review DR-27).

Size
----

The block was planned at about 50,000 cells. Synthesis at ``TARGETS = 4``, the only setting that gives the 19
macros, maps it to about 85,700 cells for 11,510 um2, macros excluded. The count per unit comes from the
synthesis report of the release run:

.. list-table:: Cells by unit after synthesis (run release-1.0)
   :header-rows: 1

   * - Unit
     - Instances
     - Cells each
     - Flops each
     - Cells in all
     - Planned
   * - Echo synthesis (rotators, sine and cosine tables, phase and Doppler)
     - 4
     - 9,480 to 9,670
     - 1,057
     - 38,285
     - 29,000 with the scalers
   * - Delay line (control, interpolation and amplitude scalers)
     - 4
     - 6,080 to 6,150
     - 620
     - 24,410
     - in the 7,000 above
   * - Slot detector and tracker
     - 1 each
     - 8,296 and 1,284
     - 2,730 and 301
     - 9,580
     - 8,000
   * - Host interface and staging register
     - 1
     - 3,332
     - 549
     - 3,332
     - 3,000
   * - Target tables (parameter registers)
     - 4
     - 677
     - 272
     - 2,708
     - 2,000 with frame sequencing
   * - Monitor front end, channel sum, ports, FIFOs, frames, resets, top level
     - 
     - 
     - 
     - 7,418
     - 3,000

The echo synthesis and the delay lines take most of the difference. Synthesis maps for delay at 888.9 ps, with
Booth multipliers, Kogge-Stone carry chains and no full-adder cells, so the multipliers and adders of the rotators
and scalers come out larger than the plan's per-multiplier figure, and each target holds about 1,950 flops (echo synthesis, delay
line and table). At 3 targets the count would still be about 68,000, with 16 macros. No
function was cut and nothing was added to reach a size, and the ceiling of 100,000 stands.

Floorplan
---------

The core is a 1.6:1 rectangle sized from the synthesized standard-cell area and the macro area for 52% starting
utilization. At the RTL of this plan that is 12,371 um2 of cells (after scan insertion) and 13,715 um2 of
macros, which gives a core of 283.2 x 177.1 um inside a 2.16 um margin.

The data flows west to east. The capture pins, capture FIFOs, monitor front end, slot detector and slot tracker
with its two history RAMs sit in the west zone. Each target has a column with its two delay-line banks at the
north edge, pins facing each other across the channel that holds the address and bypass logic, and its table at
the south edge with its pins facing the parameter registers. The channel sum and the packer sit east of the
columns, and the three playback FIFOs stand on the east edge below the keep-out, pins facing west. Every macro is
in R0 or MY, flush with the core edge or with a channel of at least 10 um, because the fakeram pins are all on one
edge on M4 and the hold buffers of those pins need room.

The northeast corner holds the keep-out for the playback PLL: a square of 35.6 um (a fifth of the core height,
rounded up to whole rows) with a placement blockage and routing blockages on M1 to M4. The rows stop at its edge,
so no cell, tap or rail lands there. The pins are placed by interface side: capture and ``clk_cap`` west,
playback and ``clk_play`` east below the keep-out, host, ``clk_core`` and the core reset in the middle of the
south edge, and the scan ports beside them.

The power grid has M1 and M2 rails under every row, M5 straps of 0.12 um and M6 straps of 0.288 um, each at a
5.4 um pitch, and M4 to M5 vias over each macro's supply pins. The block's supply pins are the M6 straps.

Clock trees
-----------

Each clock has its own tree, built from its pin with LVT buffers and estimated on M5, whose resistance is a third
of the lower layers'. The trees route on M5 and M6. Before the trees are built, every macro clock pin is taken off
its clock net, because the tree builder would otherwise put the macros on a tree of their own, balanced apart
from the registers. The registers and the clock gates are then balanced as one tree per clock.

Afterwards each macro clock pin hangs from the register tree by a chain of buffers, one at most every 50 um, that
starts on the tree net whose arrival gives the pin its scheduled time. The schedule is
``flow/clock_schedule.tsv``: a macro's scheduled time is the schedule reference arrival of its clock (section
*Clock arrival references*) plus its offset.

.. list-table:: Scheduled offsets of ``clk_core``
   :header-rows: 1

   * - Sinks
     - Offset
     - Reason
   * - Slot tracker history RAMs
     - -80 ps
     - the history read feeds the slot compare and the next address in one cycle
   * - Delay-line banks
     - -80 ps
     - the read word feeds tag select, quadrant fold and the sin/cos table
   * - Target table RAMs
     - -80 ps
     - the 256-bit row spreads over the column's parameter registers
   * - Capture FIFO read clocks
     - -60 ps
     - macro access plus unpack and monitor sum

Every offset is early, so none adds to the insertion delay. Placed timing with ideal clocks leaves 180 to 280 ps
of setup on the read paths of these macros, so the offsets are not needed for setup at this RTL. They are kept
because an early macro clock gives the macro's address and data inputs hold margin at FF, where every fakeram
input otherwise needs about 50 ps of hold buffering, while the read paths keep more than 180 ps of hold margin.
The playback FIFO write clocks have no offset.

The playback outputs must hold 208 ps after the ``clk_play`` pin edge at FF, and a register and an output buffer
give about 60 ps. The ``clk_play`` tree therefore starts with a chain of delay cells, added one at a time until the
mean early arrival of its registers at FF reaches 175 ps. The ``clk_cap`` tree has no such chain, so its insertion
stays small for the 0.4 ns input minimum.

After the trees are built, the SDC is read again with the trees in place, so that the host port budgets count
from the register nearest the ``clk_core`` mean arrival. Setup and hold are then repaired at both corners.

Clock arrival references
~~~~~~~~~~~~~~~~~~~~~~~~

Two averages of the ``clk_core`` arrival are used, and they are not the same quantity. Both are taken at one
corner, with propagated clocks, extracted wires and the derates of the functional constraints, on the rising
edge at the clock pin of each register. Macros and clock gates are not counted.

.. list-table::
   :header-rows: 1

   * - Name
     - Sinks averaged
     - Arrival taken
     - Used for
   * - ``clk_core`` mean arrival
     - every ``clk_core`` register
     - midway between early and late
     - the host port budgets and the host-side neighbours
   * - schedule reference arrival
     - the ``clk_core`` registers without a scheduled offset
     - late
     - the zero of the clock schedule

The ``clk_core`` mean arrival is the mean arrival of the clock as the sign-off computes it in the constraints
(``mean_clock_arrival`` and ``at_mean_arrival``). The host port budgets count from the register nearest it, at
that register's late arrival for setup and its early arrival for hold, and the sign-off holds every register on a
port path within 5% of the period (44.4 ps) of it. The host-side neighbours on the chip must be balanced to the
``clk_core`` mean arrival at each corner, because the integrator's constraints give the host budgets from it. The
mean arrival of ``clk_cap`` and ``clk_play`` is defined the same way over their own registers. No other quantity
is called the ``clk_core`` mean arrival.

The schedule reference arrival is the zero of every offset in ``flow/clock_schedule.tsv``. The clock tree script
builds each macro chain to it, taken at SS with estimated wires before the macros are hung on the tree, and the
own clock checks hold each ``clk_core`` sink within 80 ps of it plus the sink's offset. No register has an offset
in this schedule, so both quantities average the same registers (12,075 in run release-1.1), but the schedule
reference arrival takes the late arrival alone and lies about half the early-to-late spread later: 256 ps against
237.8 ps at SS in run release-1.1. It is kept as the schedule's zero, because moving the zero to the mean arrival
would move every macro clock by that difference and so change the layout, while the host ports never see the
macro clocks. ``checks/clock_figures.py`` prints both at SS and FF.
