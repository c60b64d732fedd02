Echo emulator interface
=======================

The echo emulator has three functional clock domains and one scan mode. This page gives every port, the word
formats at the converter ports, the host packet protocol and the register map. The behaviour behind them is in
the design plan (sections *Function* and *Clocks, resets and modes*).

Ports
-----

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loads 4 fF. All ports are active high except the
resets.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 888.9 ps, from the chip PLL
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``host_in_valid``
     - in
     - 1
     - ``clk_core``
     - Host word to the block is valid
   * - ``host_in_ready``
     - out
     - 1
     - ``clk_core``
     - The block accepts ``host_in_data`` at this edge
   * - ``host_in_data``
     - in
     - 32
     - ``clk_core``
     - Host packet word
   * - ``host_out_valid``
     - out
     - 1
     - ``clk_core``
     - Response word is valid
   * - ``host_out_ready``
     - in
     - 1
     - ``clk_core``
     - The host accepts ``host_out_data`` at this edge
   * - ``host_out_data``
     - out
     - 32
     - ``clk_core``
     - Response word
   * - ``clk_cap``
     - in
     - 1
     -
     - Capture clock, 4.0 ns, forwarded with the capture data
   * - ``rst_cap_n``
     - in
     - 1
     - async
     - Capture reset, active low
   * - ``cap_valid``
     - in
     - 1
     - ``clk_cap``
     - ``cap_data`` holds a beat
   * - ``cap_sync``
     - in
     - 1
     - ``clk_cap``
     - Stream start strobe, common to every instance on the chip
   * - ``cap_data``
     - in
     - 128
     - ``clk_cap``
     - Capture beat: two samples of the four monitor channels
   * - ``clk_play``
     - in
     - 1
     -
     - Playback clock, 4.0 ns, from the playback converter PLL
   * - ``rst_play_n``
     - in
     - 1
     - async
     - Playback reset, active low
   * - ``play_sync``
     - in
     - 1
     - ``clk_play``
     - Playback start strobe, common to every instance on the chip
   * - ``play_valid``
     - out
     - 1
     - ``clk_play``
     - ``play_data`` holds a beat
   * - ``play_data``
     - out
     - 160
     - ``clk_play``
     - Playback beat: two samples of the four receive channels
   * - ``scan_en``
     - in
     - 1
     - scan
     - Scan shift enable; opens every clock gate
   * - ``scan_in``
     - in
     - 16
     - scan
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan
     - Scan chain outputs (driven low until the chains are stitched)

Timing at the ports is given in the design plan, section *Port timing*.

Converter beats
---------------

A capture beat holds two consecutive samples (sample 0 first in time) of the four transmit-monitor channels. Each
channel sample is 8-bit signed I and 8-bit signed Q.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of ``cap_data``
   * - I of sample *s*, channel *c*
     - ``[64*s + 16*c + 15 : 64*s + 16*c + 8]``
   * - Q of sample *s*, channel *c*
     - ``[64*s + 16*c + 7 : 64*s + 16*c]``

A playback beat holds two consecutive samples of the four receive channels, each 10-bit signed I and Q.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of ``play_data``
   * - I of sample *s*, channel *c*
     - ``[80*s + 20*c + 19 : 80*s + 20*c + 10]``
   * - Q of sample *s*, channel *c*
     - ``[80*s + 20*c + 9 : 80*s + 20*c]``

``play_data`` is zero in every cycle in which ``play_valid`` is low.

Capture port
~~~~~~~~~~~~

A beat is taken at a rising edge of ``clk_cap`` with ``cap_valid`` high. After each reset of the capture FIFO
(either ``rst_cap_n`` or ``rst_core_n``) the capture port is disarmed: it ignores beats until the first beat with
both ``cap_valid`` and ``cap_sync`` high, which becomes sample pair 0 of the new stream. The capture FIFO's reset
handshake crosses the two clocks several times, so the port arms up to 8 ``clk_cap`` cycles after the last of the
two resets ends. Send the ``cap_sync`` beat at least 8 ``clk_cap`` cycles (32 ns) after the last of the resets ends,
``rst_play_n`` included, because the stream's first beat must also find the playback FIFO out of reset. A
``cap_sync`` beat sent earlier than 8 cycles after the capture resets may be ignored, and the stream then starts at
the next ``cap_sync`` beat. A beat that arrives while the capture FIFO is full is dropped, sets the sticky bit
``CAP_OVERFLOW`` and increments ``CAP_DROPS``. Beats are ignored, and not counted, while the capture side is in reset
or disarmed. Beats taken at the first two ``clk_cap`` edges after ``rst_cap_n`` falls can still enter the capture
FIFO, because the reset passes a synchronizer first, and can then be read as the old stream's last beats.

In a running stream, a beat with ``cap_sync`` high that follows a beat with ``cap_sync`` low is a *marked beat*.
The stream goes on through it, with no change to the sample index or the stream state, and the playback reader uses
it as a restart point (see *Playback port*). A ``cap_sync`` held high therefore marks nothing after the stream's
first beat. A marked beat that is dropped at a full capture FIFO marks nothing. Leave at least 64 beats between
two marked beats. Two marked beats that are nearer can cancel each other, so that neither is flagged.

Drive ``cap_sync`` from one source for all instances on the chip, so that every instance starts its stream, and
marks a beat, on the same beat.

Playback port
~~~~~~~~~~~~~

The first beat of each stream and every marked beat carry a first-beat flag through the playback FIFO. The
playback reader starts idle, with ``play_valid`` low, and holds the oldest beat of the FIFO as its head beat.
The block registers ``play_sync``, so the reader acts at each ``clk_play`` edge on the value taken at the edge
before. While that value is low, an idle reader drops every head beat that has no flag, so it waits at the next
flagged beat with the later beats queued behind it. It starts at the edge after one at which ``play_sync`` is high,
if it then holds at least ``PLAY_START_FILL`` beats, the head beat included. A reader that has dropped a beat since
it last started starts only at a flagged head beat. While it waits for one, the core keeps the beats without a flag
out of its FIFO until a flagged beat has entered it, so no backlog builds up ahead of the next marked beat however
long the reader waits. These beats count neither in ``PLAY_DROPS`` nor in ``BEATS``. Once started, the reader
reads one beat every ``clk_play`` cycle and presents it on ``play_data`` with ``play_valid`` high from the next
edge, and a flagged beat does not stop it. The
first beat therefore has ``play_valid`` high from the second edge after the edge that takes ``play_sync`` high. If it
finds the FIFO empty, it drives ``play_valid`` low for that cycle, sets ``PLAY_UNDERRUN``, increments
``PLAY_UNDERRUNS`` and goes idle. A beat that the core completes while the playback FIFO is full is dropped, sets
``PLAY_OVERFLOW`` and increments ``PLAY_DROPS``. An idle reader holds at most 65 beats, 64 in the FIFO and its
head beat.

When a reset of the capture FIFO begins (``rst_cap_n`` or ``rst_core_n``), the core empties the playback FIFO and
every reader goes idle. A running reader can still present beats of the old stream for up to 10 ``clk_play`` cycles
after ``rst_cap_n`` falls, or up to 6 after ``rst_core_n`` falls, and the number can differ between instances.
After that ``play_valid`` stays low until the reader starts at the new stream's first beat, so no later beat of the
old stream reaches ``play_data``. The beats emptied from the FIFO or refused on their way to it are not counted as
drops. An underrun in those last cycles can go uncounted, because the core ignores underrun events while it
empties the FIFO, so ``PLAY_UNDERRUNS`` can differ between instances after a capture reset.

Drive ``play_sync`` from one source for all instances. Every instance then starts on the same edge at the same
flagged beat and presents the same sample index on the same cycle. Pulse ``play_sync`` high for one ``clk_play``
cycle after each stream start or marked beat, at least ``T_start`` and at most 256 ns (64 beats) after the
``cap_sync`` beat. ``T_start`` covers the capture FIFO, the core latency and the start fill, and the design plan
gives its value in section *Playback start*. The upper limit keeps a waiting reader's FIFO from filling, because the
beats dropped at a full FIFO differ between instances, and it leaves room for a start fill of up to 57 beats. The
start needs a flagged beat in these cases:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Before the next ``play_sync``
   * - Start after any reset of the capture FIFO (``rst_core_n`` or ``rst_cap_n``, with or without ``rst_play_n``)
       in every instance
     - The ``cap_sync`` beat that starts the new stream, sent as *Capture port* asks
   * - A ``cap_sync`` beat sent less than 8 ``clk_cap`` cycles after ``rst_play_n`` ended, which some instances can
       refuse while others wait at it
     - ``rst_play_n`` in every instance, then a marked beat as after ``rst_play_n`` alone
   * - ``rst_play_n`` alone, in every instance
     - A marked beat at least 4 ``clk_play`` cycles after ``rst_play_n`` has ended in every instance
   * - A capture pause after which every reader has run dry
     - A marked beat: ``cap_sync`` high on the first beat after the pause. The pause sets ``PLAY_UNDERRUN`` in
       every instance, as a slip does, so if you cannot tell the two apart, recover as after a slip
   * - A slip in any instance: ``PLAY_UNDERRUN`` or ``PLAY_OVERFLOW`` set, or ``play_valid`` low while another
       instance plays
     - ``rst_play_n`` in every instance, then a marked beat as after ``rst_play_n`` alone

A reset of one instance alone leaves the others running, so it needs the recovery of a slip.

If you tie ``play_sync`` high, each instance starts on its own as soon as its start fill is reached and never drops
a beat while idle. After an underrun or a playback reset it goes on with its next beat at the start fill, so the
instances are not aligned.

Host packets
------------

The host streams carry packets of 32-bit words with valid/ready handshakes: a word moves at a rising edge of
``clk_core`` at which both valid and ready are high. Once ``host_in_valid`` is high, hold it and ``host_in_data``
until the word moves or a core reset begins. The first word of a packet is its header; the opcode sets how many data
words follow. The block handles one packet at a time: after the last word of a packet, ``host_in_ready`` stays low
until the packet's whole response has been accepted by the host.

.. list-table:: Header word (request and response)
   :header-rows: 1

   * - Bits
     - Request
     - Response
   * - ``[31:24]``
     - opcode
     - opcode of the request
   * - ``[23:16]``
     - target (row opcodes), else ignored
     - status
   * - ``[15:0]``
     - address
     - address of the request

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Name
     - Data words in
     - Response when the status is OK
   * - ``0x01``
     - ``REG_WRITE``
     - 1
     - header
   * - ``0x02``
     - ``REG_READ``
     - 0
     - header, register value
   * - ``0x03``
     - ``ROW_WRITE``
     - 8, bits ``[31:0]`` of the row first
     - header
   * - ``0x04``
     - ``ROW_READ``
     - 0
     - header, 8 words, bits ``[31:0]`` first
   * - ``0x05``
     - ``HISTORY_READ``
     - 0
     - header, the history record at that address

.. list-table:: Response status
   :header-rows: 1

   * - Status
     - Meaning
   * - ``0x00``
     - OK
   * - ``0x01``
     - unknown opcode; the header is taken as a packet of one word
   * - ``0x02``
     - target not below ``TARGETS`` (row opcodes), also when the row is 64 or above
   * - ``0x03``
     - address out of range: unknown register, row 64 or above, history address 512 or above
   * - ``0x04``
     - write to a read-only register

A response with a status other than OK is the header alone, and the request has no effect. The data words that
the opcode calls for are still consumed, so the next word is always taken as a header. For row opcodes the target
field selects the target table; for the other opcodes it is ignored.

Registers
---------

Unused bits read as zero. Writes to unused bits are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 18 6 10 58

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - ``ID``
     - RO
     - ``0xEC01_0400``
     - ``[31:16]`` 0xEC01, ``[15:8]`` ``TARGETS``
   * - ``0x01``
     - ``DET_THRESHOLD``
     - RW
     - 64
     - ``[10:0]`` chirp power threshold on ``|I|+|Q|`` of the monitor sum
   * - ``0x02``
     - ``DET_GAP``
     - RW
     - 16
     - ``[7:0]`` quiet samples needed before a chirp start; a write below 16 stores 16
   * - ``0x03``
     - ``LOCK_COUNT``
     - RW
     - 32
     - ``[8:0]`` consecutive matching chirps needed to lock; a write of 0 stores 1
   * - ``0x04``
     - ``FRAME_CHIRPS``
     - RW
     - 0
     - ``[15:0]`` chirps per frame *N*; 0 stops the automatic frame advance. A write, 0 included, does not withdraw
       a request already made. If the running frame has had *N* chirp starts or more, counting the one at which it
       took effect, a write of a nonzero *N* requests the next frame at once, unless a request is pending
   * - ``0x05``
     - ``FRAME_LAST``
     - RW
     - 63
     - ``[5:0]`` last frame of the scenario. The advance goes from this frame to frame 0 and from any other frame
       to the next one, 63 to 0
   * - ``0x06``
     - ``FRAME_NEXT``
     - RW
     - 0
     - ``[5:0]`` a write requests that frame at the next chirp boundary; reads give the last written frame and
       ``[8]`` request pending. An automatic request sets ``[8]`` and leaves ``[5:0]`` unchanged
   * - ``0x07``
     - ``PLAY_START_FILL``
     - RW
     - 8
     - ``[5:0]`` playback start fill in beats; a write of 0 stores 1, and a write above 58 stores 58, the largest
       fill at which a reader with ``play_sync`` held high starts before its FIFO fills (design plan, *Playback
       start*). Change it only while playback is idle. The reader compares its level with the old value or the
       new one, never a mixture, and uses the new one from at most 45 ns after the write's response
   * - ``0x10``
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` locked, ``[4:1]`` period minus one when locked and 0 otherwise, ``[5]`` frame active, ``[11:6]``
       current frame, ``[12]`` frame change pending, ``[16]`` ``CAP_OVERFLOW``, ``[17]`` ``PLAY_OVERFLOW``, ``[18]``
       ``PLAY_UNDERRUN``
   * - ``0x11``
     - ``CAP_DROPS``
     - RO
     - 0
     - ``[15:0]`` beats dropped at a full capture FIFO, saturating
   * - ``0x12``
     - ``PLAY_DROPS``
     - RO
     - 0
     - ``[15:0]`` beats dropped at a full playback FIFO, saturating
   * - ``0x13``
     - ``PLAY_UNDERRUNS``
     - RO
     - 0
     - ``[15:0]`` underruns of the running playback reader, saturating
   * - ``0x14``
     - ``CHIRPS``
     - RO
     - 0
     - ``[15:0]`` chirp starts since the stream started, wrapping
   * - ``0x15``
     - ``LAST_RECORD``
     - RO
     - 0
     - the last history record written (format below)
   * - ``0x16``
     - ``CODES``
     - RO
     - 0
     - ``[2*t+1:2*t]`` absolute code of transmitter *t*, ``[8+t]`` transmitter *t* has a reference chirp
   * - ``0x17``
     - ``RECORDS``
     - RO
     - 0
     - ``[9:0]`` records written since the stream started, saturating at 512; ``[24:16]`` address of the next
       record
   * - ``0x18``
     - ``LATENCY``
     - RO
     - 0
     - ``[7:0]`` core cycles from the capture FIFO read of the stream's first beat to the first playback FIFO write
       that is accepted after it. It reads 0 after a core reset until the first measurement, and a capture restart
       keeps the previous figure until the new stream's is measured. If no write is accepted within 255 cycles
       (``rst_play_n`` holding the playback FIFO in reset), the count stops at 255 and the register reads 255 once a
       write is accepted
   * - ``0x19``
     - ``BEATS``
     - RO
     - 0
     - ``[31:0]`` beats written into the playback FIFO since the core reset, wrapping
   * - ``0x1F``
     - ``STATUS_CLEAR``
     - WO
     - 0
     - writing 1 to ``[0]`` clears the three sticky bits and the three slip counters; reads give 0

The sticky bits and counters whose events happen in ``clk_cap`` or ``clk_play`` are kept in ``clk_core``: each
event crosses as a toggle through a synchronizer, and events come at most once per converter cycle, so none is
lost. The exception is an underrun in the few ``clk_play`` cycles before a capture reset empties the playback FIFO
(see *Playback port*). A core reset clears every register. A reset of ``clk_play`` alone clears no register. A reset
of ``clk_cap`` alone restarts the stream, so ``CHIRPS``, ``LAST_RECORD``, ``CODES``, ``RECORDS`` and the lock fields
of ``STATUS`` (``[4:0]``) read zero again, and it clears no other register.

History record
~~~~~~~~~~~~~~

The slot tracker writes one 32-bit record per chirp, at address *k* mod 512 for the *k*-th chirp of the stream (bank
``k[0]``, word ``k[8:1]``). ``HISTORY_READ`` returns the stored word at an address, written or not. A chirp's record,
``LAST_RECORD``, ``RECORDS`` and ``CODES`` change at the chirp's decision, after sample *W* + 31 and by sample *D*
(design plan, *Slot decision*). The lock fields of ``STATUS`` are updated later, when the tracker's search for that
record ends, which is before the next chirp start.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[1:0]``
     - transmitter (0 when undecided)
   * - ``[3:2]``
     - absolute code (0 when undecided)
   * - ``[4]``
     - decided
   * - ``[15:5]``
     - zero
   * - ``[31:16]``
     - samples from the previous chirp start, saturating at 65535; 0 for the first chirp of the stream

Target table row
~~~~~~~~~~~~~~~~

Each target has 64 rows of 256 bits, one per frame. Rows are not cleared by any reset.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[9:0]``
     - delay *d* in samples, 0 to 1,023
   * - ``[41:10]``
     - Doppler step, unsigned, in 2\ :sup:`-32` turns per sample
   * - ``[57:42]``
     - amplitude, unsigned, 8 integer and 8 fraction bits
   * - ``[58+12*(4*t+c) +: 12]``
     - virtual-array phase of transmitter *t* at receive channel *c*, in 2\ :sup:`-12` turns
   * - ``[255:250]``
     - stored and read back, otherwise unused

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``ROW_WRITE`` to a row that is the pending frame's row
     - The pending copy is fetched again after the write. A write whose response is accepted at least 64 core
       cycles before the chirp start at which the frame takes effect is in the frame. Nearer than that, the order
       is free, but the frame gets either the whole old row or the whole new row
   * - ``ROW_WRITE`` or ``ROW_READ`` in the cycle of a frame row fetch
     - Both complete; the order of the two macro accesses is free
   * - ``ROW_WRITE`` to a row of the frame that is running
     - No effect until that row is fetched again
   * - ``FRAME_NEXT`` while a request is pending
     - The new request replaces the pending one, which never takes effect
   * - ``FRAME_NEXT`` while a frame's read side has not yet switched
     - The request waits; it takes effect at the first chirp start after the switch
   * - ``REG_READ`` of a counter in the cycle of its event
     - Order free; the event is counted either in this read or in the next
   * - ``STATUS_CLEAR`` in the cycle of a slip
     - Order free; the slip is either cleared or counted after the clear
   * - ``HISTORY_READ`` of the record being written
     - Order free; the read gives the old or the new record
   * - ``REG_WRITE`` to ``DET_THRESHOLD``, ``DET_GAP``, ``LOCK_COUNT``, ``FRAME_CHIRPS`` or ``FRAME_LAST``
     - The first three apply to every sample that the core reads after the write's response is accepted, and the
       other two to every automatic frame request made after that. For a sample already read, or a request made
       meanwhile, the order is free: it sees the old value or the new one
   * - A reset during a packet
     - The packet is lost with no response; the host restarts with a header after the reset. A ``ROW_WRITE``
       whose data words have all been taken can still be written, and the row then holds either the whole new row
       or the whole old row
