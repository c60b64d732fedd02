Design review
=============

The plan was reviewed before any design work, against the requirements and the specification's limits, by working
concrete cases through it. A second reading of the plan later found five more cases (DR-13 to DR-17), the four-state
reset simulation of the first full pass one more (DR-18), the sign-off timing of the second full pass one more
(DR-19) and the four-instance testbench one more (DR-20). A review of the realignment of DR-14 and DR-20 found
four more (DR-21 to DR-24), a second review of that change two more (DR-25, DR-26), a comparison of two
syntheses of the same RTL one more (DR-27), a reading of the playback reader's RTL three more (DR-28 to
DR-30), the first layout of their mends one more (DR-31), and a sweep of ``DET_GAP`` writes across a chirp start
one more (DR-32). Each row gives
the failing case, its severity, the fix now in the specification, and the test or run that covers it. No
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - One single-port 256x64 bank read and written on the same edge: at delay 37 the word being written is also
       needed, and every delay with ``floor(d/2)`` even collides. Stalling would break two cycles per sample.
     - Each sample of a beat is read in its own fixed cycle of the beat slot, from the bank that holds it, before
       the slot's single write. Delay 1,023 reads its word before it is overwritten.
     - Bench run ``+test=delays`` (delays 0, 1, 4, 5, 37, 500, 1,022 and 1,023 against the model).
   * - DR-2
     - high
     - Nothing governed the playback FIFO level: with 20 ppm between the converter clocks a half-full FIFO
       overflows after 6.4 ms, and a write at full would overrun the Gray pointer.
     - Start fill, drop on full and ``play_valid`` low on empty, each with a sticky status bit and a counter.
       The integration notes ask for one frequency reference.
     - Bench runs ``+test=drift_fast`` and ``+test=drift_slow`` (500 ppm), checked against the status.
   * - DR-3
     - high
     - Separate FIFOs per regfile split a beat when a reset is released near an edge of the other clock, so two
       channels lead the other two by two samples.
     - One logical FIFO over the regfiles of each direction, with one pointer pair, one synchronizer set and one
       reset handshake.
     - Bench run ``+test=reset_phases`` (24 phases of each reset), checking alignment.
   * - DR-4
     - high
     - A synchronously reset ``host_in_ready`` could take a word at the first edge of a reset, which the reset
       then discarded.
     - Superseded by DR-16: ``host_in_ready`` falls one edge before the internal core reset takes effect, and a
       word taken at that edge is taken by live logic.
     - Bench runs ``+test=resets`` and ``+test=reset_phases``.
   * - DR-5
     - high
     - Delay lines and history were not cleared, so after a core reset at delay 1,000 the first 500 beats read
       words from before the reset, and random memory at power-up could lock the tracker.
     - Output sample *n* at delay *d* is zero while ``n < d`` in the new stream; the tracker searches only records
       written since the stream started.
     - Bench run ``+test=resets`` at delay 1,000. Gate-level simulation from random and all-ones starts is not yet run.
   * - DR-6
     - medium
     - A frame change switched every field at the capture-side chirp boundary, so the tail of the previous chirp
       got the new delay and phases with the old amplitude.
     - Amplitude switches with the chirp's first written sample, the read-side fields with its first echoed sample
       (DR-15 gives the exact rule). The shortest interval between frame changes is stated.
     - Bench run ``+test=frames`` (chirp starts at even and odd samples).
   * - DR-7
     - medium
     - The detector correlated with a transmitter's last chirp, but nothing stored it.
     - Reference and current windows are registers in ``slot_detector``, at 4-bit precision derived from the code
       decision margin.
     - Bench run ``+test=slots`` (codes on each transmitter, an undecided chirp, an exact 6 dB tie).
   * - DR-8
     - high
     - Tag select, phase add, quadrant fold and a 256-entry table after the 240 ps macro read took about 1,190 ps
       at SS.
     - The read word is registered; the four phase sums per transmitter are formed before the read; the code is a
       quadrant swap after the table.
     - Placed timing at SS, run placed-1: the worst path, delay-line read to echo synthesis, has 7.9 ps of slack.
   * - DR-9
     - medium
     - Late clock offsets would push the latest arrival over the 350 ps insertion limit.
     - Offsets are early only; the latest arrival, offsets included, is at most 350 ps at SS.
     - The insertion and offset-table script on the routed database (not yet run).
   * - DR-10
     - medium
     - Playback output hold at FF fails against the pin with a short ``clk_play`` tree.
     - The ``clk_play`` tree has a designed insertion of at least 160 ps at FF, absorbed by the output setup
       budget.
     - Sign-off timing in ``func`` at FF, output hold items (not yet run).
   * - DR-11
     - medium
     - Gather, four-input complex sum, round and saturate in one cycle took about 984 ps at SS, and the gather hop
       was not counted in the latency.
     - The gather hop and the channel sum are separate stages, counted in the latency table.
     - Placed timing at SS, run placed-1 (no channel-sum path among the worst ten); ``+test=latency`` prints ``FIGURE latency_cycles 14``.
   * - DR-12
     - none
     - ``cells = 100000`` read as a relaxed size target.
     - No change: it is a ceiling, and the planned size is held by ``TARGETS``.
     - Cell count at the first synthesis, run placed-1: 85,529 at ``TARGETS = 4``.
   * - DR-13
     - high
     - The monitor samples already carry each chirp's phase code, and the detector finds it as a chirp-to-chirp
       difference. Adding 90 degrees times that difference in the rotator applied the code twice, or wrongly.
     - The differences are accumulated into an absolute code per transmitter. The code is removed from the monitor
       sum before the delay line and added back in the rotator, so each echo carries it once.
     - Bench run ``+test=slots`` (code steps of 1, 2 and 3 on each transmitter, against the model).
   * - DR-14
     - high
     - Each instance started its playback reader when its own synchronized pointer showed the start fill, so two
       instances could start one ``clk_play`` edge apart and stay two samples apart with no status bit set.
     - Two strobes common to all instances: ``cap_sync`` selects each stream's first beat, and ``play_sync`` starts
       every idle reader at the same flagged beat once its start fill is reached. The flagged beats and the restarts
       after a capture reset, a playback reset or a slip are in DR-20.
     - Bench run ``+test=play_sync``; the four-instance bench ``echo_sync_tb`` (run ``+test=sync``: own core phases
       and converter skews, 20 streams after each full restart, a capture pause and start fill 16) finds every
       instance on the same beat at every ``clk_play`` edge. The strobes alone did not realign the instances after
       a capture reset alone, a playback reset alone or a slip, which its runs ``+test=capture_restart``,
       ``+test=playback_reset`` and ``+test=drift_slip`` showed. DR-20 closes that, and the four runs pass over
       seeds 1 to 5.
   * - DR-15
     - high
     - A frame change that altered the delay switched rows when the old (or new) delay's read address reached the
       latched chirp start, losing 990 samples of the new chirp or echoing them twice.
     - The read side switches when the new delay's source index reaches the latch, and returns zero for any old-row
       read at or past the latch, so a shorter delay cuts off the old tail.
     - Bench run ``+test=frames`` (longer, shorter and equal new delays, against the model).
   * - DR-16
     - high
     - Asynchronous reset assertion reached the D inputs of synchronous-reset flops and the live host handshake
       at an arbitrary point in the cycle, so some flops reset at that edge and others did not.
     - Each reset synchronizer asserts and releases on its clock. ``host_in_ready`` falls at the edge before the
       internal reset takes effect. The minimum reset lengths count these cycles.
     - Bench runs ``+test=resets`` and ``+test=reset_phases`` at the minimum lengths; reset inputs are bounded by ``set_max_delay``.
   * - DR-17
     - medium
     - Nothing said which result wins when a locked prediction disagrees with the detector, so a frame whose last
       chirp repeats a transmitter could leave every later chirp with another transmitter's phases.
     - Every prediction is compared with the decision; on a mismatch the detected slot is used for the rest of the
       chirp and lock is dropped until the schedule is confirmed again.
     - Bench run ``+test=slots`` (a misprediction and a missed chirp start in the slots_lock case).
   * - DR-18
     - high
     - The two-clock FIFO reset handshake kept its state and acknowledge registers without a reset, and each
       side's next state depended on the other side's acknowledge. From an unknown start (power-up, gate-level
       simulation) neither side left the unknown state, so ``host_in_ready``, ``host_out_valid`` and ``play_valid``
       stayed unknown after every reset at its minimum length.
     - Each side sets its request in every cycle of its own reset and drops it at the first acknowledge after the
       reset, clearing its pointers then; the acknowledge still echoes the other side's request. The stale
       acknowledge of an earlier handshake is made harmless by the minimum reset length, which now outlasts the
       other side's stop and clear: ``rst_core_n`` at least 24 ``clk_core`` cycles (was 4), ``rst_cap_n`` and
       ``rst_play_n`` 3 cycles of their own clocks. The busy signal of the former four-state protocol is gone.
     - Own four-state simulation (make four-state-sim, every register unknown at time 0, resets at 24, 3 and 3
       cycles); bench runs ``+test=resets`` and ``+test=reset_phases`` at the new minimum lengths.
   * - DR-19
     - medium
     - ``host_out_ready`` arrives 400 ps into the 888.9 ps cycle and, through the response shift, steered the
       enable of the whole 256-bit staging register. After routing that path missed setup by 7.1 ps at SS
       (run pass-2), the only failing ``func`` endpoint.
     - Response words are sent in place: a 3-bit word index selects the next 32-bit word of the staging register,
       and only request words shift it. The ready input now loads the 32-bit output word, the index and the
       sequencer. The ports behave exactly as before, so the interface, the model and the bench are unchanged.
       The other host inputs already load only a register.
     - Bench (17 runs: ``+test=host`` reads registers and table rows back word by word against the model, and
       the drift runs read history words); sign-off timing in ``func`` at SS.
   * - DR-20
     - high
     - With four instances, a capture reset alone let the running readers go on from the old stream's tail into the
       new stream without ``play_sync``, one instance a beat ahead (7 to 11 of 15 restarts). After a playback reset
       alone every reader started on the ``play_sync`` edge but at the beat its core happened to write first, one
       apart (9 to 11 of 15). At 1000 ppm the readers ran dry up to 345 ``clk_play`` edges apart, each at its own
       beat.
     - Each stream's first beat and every marked beat (``cap_sync`` high in a running stream) carry a flag through
       the playback FIFO. A capture FIFO reset empties the playback FIFO, an idle reader drops unflagged beats while
       ``play_sync`` is low, and after dropping beats it starts only at a flagged one. After a playback reset you
       send a marked beat and then ``play_sync``, and after a slip you first reset playback in every instance
       (interface, *Playback port*). No design can make all readers run dry on one edge, because that edge follows
       each instance's own clock phases, so the bench realigns the instances after the first reader runs dry.
     - Four-instance bench runs ``+test=capture_restart``, ``+test=playback_reset``, ``+test=drift_slip`` and
       ``+test=sync`` (a marked beat after each capture pause), seeds 1 to 5. Bench runs ``+test=resets``,
       ``+test=reset_phases``, ``+test=play_sync`` (a ``play_sync`` pulse before the marked beat at a start fill of
       1 must leave the reader idle) and ``+test=latency`` (a capture restart over a full playback FIFO).
   * - DR-21
     - high
     - ``rst_cap_n`` and ``rst_play_n`` held together, with ``rst_play_n`` released after the new stream's
       ``cap_sync`` beat. The flagged first beat reached the playback FIFO while its write side was still stopped,
       so it was lost and every reader stayed idle until a marked beat. In simulation this happened once
       ``rst_play_n`` rose about 7 ns after the beat.
     - The ``cap_sync`` beat must come at least 8 ``clk_cap`` cycles after the last of the resets ends,
       ``rst_play_n`` included, which leaves 28.0 ns of margin. A beat sent earlier is recovered by a playback reset
       in every instance and a marked beat. Holding the first beat in the core was not chosen, because ``play_sync``
       would then need the same rule.
     - Four-instance bench runs ``+test=sync`` (both resets released together) and ``+test=late_playback``
       (``rst_play_n`` released 0 to 100 ns after ``rst_cap_n``, the ``cap_sync`` beat sent by the rule), seeds 1
       to 5.
   * - DR-22
     - medium
     - A ``cap_sync`` beat taken as soon as the capture port armed, before the 8-cycle point, could reach the
       playback FIFO while the flush still refused writes (about 10 ns apart in simulation, about none at the worst
       synchronizer delays). Its flag was lost and the readers waited for a marked beat.
     - The front end sees the capture FIFO as empty while the flush runs, so the new stream's first write comes 14
       cycles after the write side has resumed, however early the beat came.
     - Four-instance bench runs ``+test=capture_restart`` and ``+test=sync``, seeds 1 to 5, and bench run
       ``+test=resets``, which sends the ``cap_sync`` beat 1 to 9 ``clk_cap`` cycles after ``rst_cap_n`` ends and
       asks that the stream starts at it or at the next ``cap_sync`` beat. Simulation has no synchronizer delay, so
       the worst case rests on the derivation in the plan.
   * - DR-23
     - medium
     - The marked beat was compared one cycle after the broadcast. The mark toggle can pass its synchronizer two
       cycles after the write pointer that makes the beat readable (a path delay of one core period and a
       metastable first stage), so at most one cycle was left, for a crossing that the plan did not set out edge by
       edge.
     - The compare is two cycles after the broadcast and the flag's delay one cycle shorter, at the same latency.
       The held address is ready two cycles before the compare in the worst case.
     - Four-instance bench runs ``+test=sync``, ``+test=playback_reset`` and ``+test=drift_slip``, seeds 1 to 5.
   * - DR-24
     - low
     - The interface said that no beat of the old stream reaches ``play_data`` once a capture reset begins, but a
       running reader plays on until the flush reaches ``clk_play``, and the number of beats differs between
       instances.
     - The interface gives the bound, up to 10 ``clk_play`` cycles after ``rst_cap_n`` falls and up to 6 after
       ``rst_core_n`` falls, and the plan derives it.
     - The four-instance bench counts the old beats after every capture reset and fails over 10 ``clk_play``
       cycles, and every reader must then be idle until ``play_sync``. It saw at most 7 (seeds 1 to 5).
   * - DR-25
     - medium
     - A reader that waits for a marked beat drops one beat per ``clk_play`` cycle. With ``clk_play`` slower than
       ``clk_cap`` its FIFO fills (12.8 ms after a playback reset at 20 ppm), sets ``PLAY_OVERFLOW`` and can drop
       the marked beat in one instance only, and the interface set no latest time for the marked beat.
     - Superseded by DR-28: the core keeps unflagged beats out of the FIFO while the reader waits, so the wait has
       no limit. A reset of one instance alone is recovered as a slip.
     - See DR-28.
   * - DR-26
     - low
     - The core ignores underrun events while the playback FIFO's write side is stopped, which now includes the
       flush after a capture reset, so an underrun in the last ``clk_play`` cycles before the flush reaches
       ``clk_play`` can go uncounted, and ``PLAY_UNDERRUNS`` can differ between instances.
     - The interface says so in *Playback port* and *Registers*. The stream is being restarted, and no start
       depends on the count.
     - None. The window needs a path delay and a metastable stage that simulation does not produce.
   * - DR-27
     - medium
     - The top bit of each Gray pointer equals the top bit of its binary pointer, so synthesis merged the two
       registers into one. On the write side it named the merged register after the binary count
       (``capture_fifo.write_count_reg[6]``, ``playback_fifo.write_count_reg[6]``), and the crossings entry had to
       name that register instead of the Gray pointer. A synthesis that keeps the other name has no register of
       that name, so the crossings check fails on an entry that matches nothing.
     - The pointer registers of each FIFO side carry the keep attribute, so every Gray bit has its own register
       (``write_gray_reg[0]`` to ``write_gray_reg[6]``, ``read_gray_reg[0]`` to ``read_gray_reg[6]``) and the
       crossings entry names the Gray pointers alone. This adds four flops.
     - The sign-off crossings check on the synthesized netlist (``signoff run --only crossings -D netlist=synth``),
       11 of 11 items with 28 Gray bit crossings. No layout has been made with this RTL yet.
   * - DR-28
     - high
     - A reader that waits for a marked beat drops at most one unflagged beat per ``clk_play`` cycle, because its
       Gray-coded read pointer moves one step per cycle, while the core writes one beat per beat slot. After
       ``rst_play_n`` alone, with ``clk_play`` 0.5% slower than ``clk_cap`` and 4,000 beats of waiting (4 ms at
       20 ppm, inside the limit of DR-25), 20 beats stayed queued ahead of the marked beat. ``play_sync`` 100 ns
       after it found the reader short of the beat, so it never started, its FIFO filled and ``PLAY_OVERFLOW``
       was set. Instances with different backlogs would start on different edges.
     - While the reader hunts (idle, having dropped a beat since it last started), the core drops unflagged beats
       before the playback FIFO, uncounted, unless a flagged beat lies between the synchronized read pointer minus
       one and the write pointer. The reader's hunting level crosses through a synchronizer equal to the read
       pointer's, and the pointer leaves a flagged head beat one ``clk_play`` cycle after the level falls, so
       every beat kept out is one that the reader would drop (design plan, *Playback start*).
     - The check under ``INTERNAL_CHECKS`` at every beat kept out, in ``make internal-bench``: the gate acts in bench
       runs ``+test=throughput``, ``+test=reset_phases``, ``+test=play_sync``, ``+test=resets`` and ``+test=latency``.
       In a short run of a playback reset and a wait, the check fires on a gate without the window and on a window
       without the extra place. The four-instance run ``+test=backlog`` (``clk_play`` 1% slower, backlogs of about
       20 and 10 beats, ``play_sync`` 100 ns after the marked beat): every instance starts on the same edge at the
       marked beat with nothing dropped. The synchronizer skew is not simulated and rests on the plan's argument.
   * - DR-29
     - medium
     - With ``play_sync`` held high and ``PLAY_START_FILL`` at 63 (62), 1 or 2 (0 or 1) beats were dropped at the
       full playback FIFO before the start. The reader compares a level built from the write pointer after its
       synchronizer, so at those fills the 64 places filled before its first read freed one.
     - The register stores at most 58, the largest fill that starts before the FIFO fills at one beat per beat
       slot with a path of one core period and a metastable stage in each synchronizer (design plan, *Playback
       start*). The interface keeps 57 as the largest fill for the ``play_sync`` window.
     - Bench run ``+test=host`` (writes of 0x3B and 0x3A read back 58, against the model) and the four-instance
       run ``+test=fill_limit`` (``play_sync`` high, a write of 63, every beat played, ``PLAY_DROPS`` 0).
   * - DR-30
     - medium
     - ``PLAY_START_FILL`` crossed into ``clk_play`` as six bits through a two-flop synchronizer with no
       qualifier, and an idle reader compares its level with it at every ``play_sync`` edge. A write from 31 to 32
       reaching the synchronizer at the edge that registers ``play_sync`` could resolve to 63 or 0 in one
       instance, which then stayed idle or started below its fill while the others started.
     - The value crosses by a request and acknowledge handshake. ``clk_play`` loads its copy from a transfer
       register that changes only after the last transfer is acknowledged, and the transfer repeats, so a reset
       of either side needs no clearing. The crossings entry names the transfer register as qualified.
     - Sign-off crossings check on the synthesized netlist (``signoff run --only crossings -D netlist=synth``), 13
       of 13 items; the load check under ``INTERNAL_CHECKS`` in ``make internal-bench``; the four-instance run
       ``+test=fill_change`` in ``make crossing-bench``, whose synchronizer model takes each bit that changes near a
       sampling edge old or new at random (a write from 31 to 32 at the ``play_sync`` edge, seeds 1 to 8).
   * - DR-31
     - medium
     - The write gate of DR-28 put the Gray decode of the synchronized read pointer, two subtractions, an
       addition and a comparison ahead of the playback FIFO's write enable, and the write enable into the enables of
       ``BEATS``, ``PLAY_DROPS`` and the latency counter. In run play-start-1 (the layout of that RTL) the path
       from ``playback_fifo.read_gray_sync_reg[4]`` to ``host.beats_reg[30]`` missed setup by 39.7 ps at SS after
       the clock trees and their repair and by 54.4 ps after repair at global route, where the same flow met
       setup with 15.9 ps to spare on the RTL before DR-28.
     - The FIFO's write side registers its window base, the synchronized read pointer minus one, so the Gray
       decode ends at a register. The gate takes the flagged beat's offset from the base and the window's size
       from the base, both from registers, and compares them. The base is one core cycle older than the
       synchronizer's output, which only widens the window, so every beat kept out is still one that the reader
       would drop (design plan, *Playback start*). This adds seven flops.
     - The runs and checks of DR-28 (``make internal-bench`` with its check at every beat kept out, the
       four-instance runs ``+test=backlog`` and ``+test=fill_limit``, ``make crossing-bench``), and the setup
       slack of the next layout. With the base at the read pointer itself (no extra place), or with the window
       left out, the check fires in five of the twelve runs of ``make internal-bench``.
   * - DR-32
     - medium
     - The slot detector compared the gap count with ``DET_GAP`` twice for each beat: once in the beat's cycle for
       the front end's chirp start, and again a cycle later for its own window, gap count and ``CHIRPS``. A
       ``DET_GAP`` write between the two gave a chirp that the detector collected and the front end never started
       (``CHIRPS`` 2 and an undecided record, the samples left with the earlier tag), or one that the front end
       started and the detector never collected (the whole chirp played as zero).
     - The detector takes its starts from the registered comparison that the front end got, so one comparison
       decides each sample in every unit (design plan, *Chirp start*). ``DET_THRESHOLD``, ``LOCK_COUNT``,
       ``FRAME_CHIRPS`` and ``FRAME_LAST`` are each compared once for a sample or a request. The interface's
       *Requests that meet* gives a sample already read the old value or the new one.
     - Bench run ``+test=slots,det_gap_write``: 100 writes of ``DET_GAP`` stepped one core cycle apart across the
       beat of a chirp start that one value makes and the other does not, in both directions and at both
       ``clk_cap`` parities, each judged by ``CHIRPS``, ``LAST_RECORD`` and the played samples against both
       values' outcomes. Before the fix 4 of the 100 give neither.
