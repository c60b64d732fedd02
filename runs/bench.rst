Bench on the RTL (bench-1)
==========================

``signoff run signoff/echo_emulator.toml --only lock,design,bench`` on the RTL with all twelve runs of the
testbench listed in design.json. Verdict SIGNOFF PARTIAL, with lock, design and bench passing:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 56 s
   pass clock/clk_cap: period_ns is 4.0; the runs applied 3.2, 4.0 ns
   pass clock/clk_play: period_ns is 4.0; the runs applied 3.2, 3.998, 4.0, 4.002 ns
   figures: bench_cycles=6953 bench_cycles_per_sample=2 bench_latency_cycles=14 rtl_simulation_s=2.354

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - ``bench_cycles_per_sample``
     - at most 2.0
     - 2.000 (4,823 output beats over 19,292 core cycles, both converter clocks at 3.2 ns)
   * - ``bench_latency_cycles``
     - at most 16
     - 14

An earlier build failed ``+test=slots`` at stream beat 1195 of the slots_lock case: a chirp predicted from an
undecided history record was tagged from its chirp start by the design and only from the decision by the model.
The specification now states that such a chirp gets no tag from its start, and the front end follows it.

Mutants (``--only mutants``, about 4 minutes): the draw of 50 left 9 survivors, within the bars (26 of 30 and 14
of 20 caught). A first mutant run failed before drawing: with no mutant on, ``+test=workload`` failed on the RTL as
Yosys reads it, with only sample 0 of channel 0 right from stream beat 36 on. Yosys writes the variable
part-select writes of the channel sum's beat register (and of the detector's code register) as selects at a
negative offset, which Verilator 5.046 evaluates wrongly for partly out-of-range selects; the gate-level netlist
was right. Both writes now go through constant slices, and the bench and the mutants pass. The survivors stand in
signoff/pending until each has a better test.

Not run here: coverage and gate-level simulation. The bench's own generated streams (throughput, drift,
resets, host and play_sync runs) carry one chirp, no Doppler and code 0, and none of the order-free collisions of
the interface description is exercised.

Mutant 103 of the default draw
------------------------------

Mutant 103 inverts the reset value of ``fetch_landing`` in ``gen_target[0].table_ram`` (rtl/target_table.sv). Its
verdict has changed from run to run. Two runs of ``signoff run signoff/echo_emulator.toml --only
design,bench,mutants,coverage -j 3`` on commit cc6888e both set it aside by rule and redrew it, and gave all 100%
and control 85% (17 of 20, with 95, 100 and 110 surviving).

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict of mutant 103
     - Control mutants caught
   * - pass-2
     - survivor, no proof finished
     - 85% (17 of 20)
   * - pass-4, release-1.0
     - set aside by rule
     - 90%
   * - commit cc6888e, two runs
     - set aside by rule (``spread103`` proved after 14.5 s and 10.1 s)
     - 85%

The sign-off decides the set-aside rule with an ABC property run (mutants/proofs/spread103.log) under a CPU
limit of 26 s. A host that needs more than that leaves the mutant undecided, so it stays a survivor and control
would fall to 80% (16 of 20).

No port shows this mutant. The inverted value loads the table RAM's last output into target 0's pending row just
after a core reset and sets its fetched flag. Nothing reads the pending row before a frame request, and every
request raises ``frame_pending`` in the same cycle as ``fetch_start``, which masks the fetched flag in that cycle
and clears it in the next. The row is then fetched again before any chirp can take it. With the mutant applied
(``+signoff_mutant=103`` on the sign-off's mutant build of both benches), all 17 runs passed with Verilator seeds
1 to 10 and zero, all-ones and random starts (``+verilator+rand+reset+0``, ``1`` and ``2``), 510 runs in all.

Internal reset check
~~~~~~~~~~~~~~~~~~~~

The mutant still breaks a rule of doc/plan.rst, *Frames*: a core reset leaves no frame requested and no row
fetched. The testbench now checks that rule from inside the design when it is built with ``INTERNAL_CHECKS``.
From each release of ``rst_core_n`` until the bench presents a FRAME_NEXT write, ``dut.frames.fetched``,
``dut.frames.frame_pending`` and ``dut.frames.fetch_start`` must stay low, and a miss fails the run with "a core
reset must leave no row fetched and no frame requested". Automatic advance needs an active frame, so after a core
reset that write is the first request.

The check is compiled only by ``make internal-bench``, which builds the twelve runs of design.json on the RTL and
which ``make ci`` now runs. The sign-off's own builds (bench, coverage, mutants and the gate-level runs) never
define ``INTERNAL_CHECKS``, because the sign-off's bench must not reach inside ``dut``, and because its mutant
build and the netlists keep none of the design's internal names. With ``INTERNAL_CHECKS`` defined, the testbench
built against the sign-off's mutant build stops at
``Can't find definition of 'frames' in dotted scope/variable: 'dut.frames'``. The sign-off's verdict on mutant 103
is therefore the same as before: it is set aside when its proof finishes, and a survivor when it does not.

To apply the mutant to the internal build, copies of rtl/target_table.sv and rtl/echo_emulator.sv outside the
repository gave ``fetch_landing`` a reset value of 1 in target 0 alone, as the sign-off's mutant does, and
``make internal-bench INTERNAL_BENCH=DIR INTERNAL_RTL="..."`` built them in place of the two files. Each binary
then ran all twelve runs with Verilator seeds and starts as below.

.. list-table::
   :header-rows: 1

   * - Build
     - Starts and seeds
     - Runs
     - Result
   * - RTL
     - zeros and all ones, seeds 1 to 5
     - 120
     - all pass
   * - RTL
     - random, seeds 1, 4, 6 to 8 and 10 to 14
     - 120
     - all pass
   * - mutant 103
     - zeros and all ones, seeds 1 to 5
     - 120
     - all fail, each first at the reset check (``fetched 0001``)
   * - mutant 103
     - random, seeds 1, 4, 6 to 8 and 10 to 14
     - 120
     - all fail, each first at the reset check

The first error comes 3.4 ns (four clk_core cycles) after the first release of ``rst_core_n``, at 54.2 ns, or at
47.1 ns in the ``resets`` run, whose first reset is the shortest. ``make internal-bench`` itself passed on the RTL
(seed 1 and a random start, its defaults) and failed all twelve runs on the mutant. Its build took 2 min 2 s on
three cores (2 min 42 s of CPU), and its twelve runs take under a second each. ``make ci`` was not run in full
with the new target.

With random starts, seeds 2, 3, 5, 9 and 15 end every run of both builds at the first clk_core edge, before any
reset, on the ``beat_spacing`` or ``restart_spacing`` assertion of rtl/delay_line.sv. Their ``disable iff (rst)``
does not cover the time before the first reset, and the sign-off never shows this, because its RTL bench starts
from zeros and its mutant and netlist builds carry no assertions. These seeds give no result for the reset
check.

Sign-off with the check in place
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/echo_emulator.toml --only design,bench,mutants,coverage -j 3`` on commit a9b8f54 gave
SIGNOFF PARTIAL with all four checks passing. Because the sign-off's builds leave the check out, every figure
matches the runs on commit cc6888e.

.. code-block:: text

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        17 of 17 items passed, 295 s
   PASS  coverage     4 of 4 items passed, 302 s
   PASS  mutants      2 of 2 items passed, 812 s
         note: control: set aside by rule, without proof, and redrawn: 103. Each changes only a RAM's idle pins, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit cc6888e
     - Commit a9b8f54
   * - Bench runs
     - 17 of 17
     - 17 of 17
   * - Mutants, all
     - 100% (30 of 30)
     - 100% (30 of 30)
   * - Mutants, control
     - 85% (17 of 20)
     - 85% (17 of 20)
   * - Survivors
     - 95, 100, 110
     - 95, 100, 110
   * - Mutant 103
     - set aside by rule
     - set aside by rule (``spread103`` proved after 10.5 s)
   * - Coverage, lines and branches
     - 100%, 99.37%
     - 100%, 99.37%

Not run: the gate-level runs (``gatesim``), which need the synthesized and final netlists of a layout. The
testbench that they build is the same as before, because ``INTERNAL_CHECKS`` stays undefined there.

Playback start tests (bench-2)
==============================

Three runs of the four-instance testbench (``echo_sync_tb``) check how a waiting playback reader starts. They
stand with its other runs under ``[[extra_bench]]`` in signoff/echo_emulator.toml, because design.json already
lists the twelve runs that the sign-off allows. The sign-off's bench check runs design.json's runs alone, so
these three add nothing to ``signoff run ... --only bench``. The coverage and mutant checks run them, and ``make
crossing-bench`` runs the third with skewed synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Drives
     - Checks
   * - ``+test=backlog``
     - A stream, then ``clk_play`` 1% slower (4.04 ns). ``rst_play_n`` in every instance, a second one in units
       2 and 3 after 4.04 us, and after 8.08 us of waiting, when about 20 beats have piled up in units 0 and 1
       and about 10 in units 2 and 3, a marked beat with ``play_sync`` 100 ns after it
     - Every unit starts on the same edge at the marked beat, its first beat seen at the third edge after the
       one that samples ``play_sync``, as in a start without a backlog. ``PLAY_DROPS`` reads 0 and
       ``PLAY_OVERFLOW`` is clear in every unit
   * - ``+test=fill_limit``
     - ``PLAY_START_FILL`` written to 63 while every reader is idle, ``play_sync`` tied high, both converter
       clocks at 4.0 ns, and a stream started by a ``cap_sync`` beat
     - The register reads back what its row promises (a write of 0 stores 1). Every unit plays every beat of
       the stream in order from beat 0. ``PLAY_DROPS`` reads 0 and ``PLAY_OVERFLOW`` is clear
   * - ``+test=fill_change``
     - Twelve playback restarts with ``play_sync`` about 160 ns after the marked beat, so that every reader
       holds at least 32 beats. At each one, one unit's ``PLAY_START_FILL`` changes between 31 and 32 (all six
       bits) while the readers wait. The write is answered at the ``clk_core`` edge at which the register changes,
       and that edge is aimed at the unit's last ``clk_core`` edge before its ``clk_play`` edge 0, 1 or 2 edges
       ahead of the one that samples ``play_sync``
     - Every unit starts on the same edge at the marked beat, with the old or the new fill, and the write and
       ``play_sync`` came at the aimed edges

Results on the RTL of commit 588cc54, each run built and run as the sign-off does (Verilator 5.046, ``--binary
--timing``, zero start, ``+verilator+seed+1 +test=NAME +period_ns=0.8889``):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Simulated
     - Wall time
   * - ``+test=backlog``
     - BENCH FAIL (seeds 1 to 10)
     - 9.4 us
     - 0.9 to 1.3 s
   * - ``+test=fill_limit``
     - BENCH FAIL (seeds 1 to 3)
     - 1.1 us
     - 0.15 to 0.25 s
   * - ``+test=fill_change``
     - BENCH PASS; fails with skewed synchronizers (below)
     - 4.6 us
     - 0.45 s

.. code-block:: text

   [8731.873 ns] ERROR backlog: clk_play edge 2162: unit 0 idle, unit 1 idle, unit 2 beat 2109 of stream 0 (start), unit 3 beat 2109 of stream 0 (start),
   [9229.760 ns] ERROR backlog: unit 0 register 12 reads 00000053, expected 00000000 under mask 0000ffff
   [689.537 ns] ERROR stream with play_sync tied high: unit 1: clk_play edge 173 presents beat 66 of stream 0, expected beat 65
   [1119.683 ns] ERROR stream with play_sync tied high: unit 0 register 12 reads 00000002, expected 00000000 under mask 0000ffff

In ``+test=backlog`` units 2 and 3, about 10 beats behind, start on time, and units 0 and 1 reach the marked
beat after ``play_sync`` has gone and wait there until their FIFOs overflow. In ``+test=fill_limit`` every unit
drops 1 or 2 beats before it starts. The five earlier runs of the same build pass.

Skewed synchronizers
~~~~~~~~~~~~~~~~~~~~

Without delays, the six bits of the start fill reach their synchronizer together, so ``+test=fill_change`` cannot
fail in the sign-off's builds. ``make crossing-bench`` builds the four-instance bench with tb/sync_2ff_skew.sv in
place of rtl/sync_2ff.sv. In that model, every bit that changed less than one ``clk_core`` period (the crossings'
maximum delay) before a sampling edge takes its old or its new value at random (``$urandom``, seeded by
``+verilator+seed``). The target runs ``+test=fill_change`` with seeds 1 to 8.

.. list-table::
   :header-rows: 1

   * - Build and runs
     - Result
   * - ``make crossing-bench``, seeds 1 to 8
     - all 8 fail
   * - The same binary, seeds 1 to 40
     - 37 fail; 77 of the 160 restarts with lead 1 leave one unit idle, none with lead 0 or 2
   * - The same binary with ``+sync_window_ns=0``, seeds 1 to 3
     - all pass
   * - The same binary, the five earlier four-instance runs, seeds 1 to 3
     - all 15 pass

.. code-block:: text

   [829.693 ns] ERROR restart 1 (unit 1 start fill 31 to 32, lead 1): clk_play edge 207: unit 0 beat 116 of stream 0 (start), unit 1 idle, unit 2 beat 116 of stream 0 (start), unit 3 beat 116 of stream 0 (start),
   [1813.569 ns] ERROR restart 4 (unit 0 start fill 31 to 32, lead 1): clk_play edge 452: unit 0 idle, unit 1 beat 362 of stream 0 (start), unit 2 beat 362 of stream 0 (start), unit 3 beat 362 of stream 0 (start),

Only lead 1 fails on this RTL: the reader compares its level with the synchronizer's second stage, which during
the ``play_sync`` cycle holds the first stage's sample from one edge before. A unit that takes a mixed fill above
the beats it holds stays idle while the others start.

To see the checks pass where the reader starts as specified, copies of the bench outside the repository with a
backlog of 4 beats and with a start fill of 60 passed ``+test=backlog`` and ``+test=fill_limit`` on the same RTL,
seeds 1 to 3.

``signoff run signoff/echo_emulator.toml --only lock,design,bench --out build/signoff/bench`` with these runs in
place gave SIGNOFF PARTIAL: lock N/A (no lock file to compare with), design 14 of 14, bench 17 of 17
items in 71 s, with the same figures as before. ``--only coverage`` then built the four-instance bench the
sign-off's way and ran all eight runs. ``+test=backlog`` and ``+test=fill_limit`` failed with the lines above and
``+test=fill_change`` passed, so the check ended in error after 115 s and gave no coverage figure:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 115 s
           error run: run test=backlog of echo_sync_tb does not pass: BENCH FAIL, after: [8731.873 ns] ERROR backlog: ...

The mutant check will fail the same way until the reader is mended, because every run must pass with no mutant
on. Not run here: the mutant and gate-level checks, and ``make ci``.

DET_GAP write across a chirp start (bench-3)
--------------------------------------------

``+test=det_gap_write`` streams a chirp of transmitter 0 from sample 80 and one of transmitter 1 from sample 144,
24 quiet samples after the first one ends, so that sample 144 is a chirp start under ``DET_GAP`` 16 and not under
40. Each step restarts the stream with one value and writes the other, with the write's data word taken from 12
core cycles before to 12 after the ``clk_cap`` edge of the beat of sample 144, one core cycle apart. The sweep runs
at both ``clk_cap`` parities of the stream's first beat, which moves the core edges by half a cycle, and in both
directions: 100 steps. Each step must give ``CHIRPS``, ``LAST_RECORD`` and the played samples of one value, and
each direction must give both values. The sign-off takes at most twelve bench runs, so ``+test=`` takes a list,
with every domain reset between its tests, and the test runs as ``+test=slots,det_gap_write``.

.. list-table::
   :header-rows: 1

   * - Slot detector
     - 40 to 16
     - 16 to 40
   * - Before the fix of design review DR-32 (commit 5a47238)
     - 36 new, 12 old, 2 neither (5.58 and 5.37 ns after the edge: ``CHIRPS`` 2, ``LAST_RECORD`` 0x00400000,
       played as 40)
     - 36 new, 12 old, 2 neither (5.16 and 4.96 ns: ``CHIRPS`` 1, the second chirp played as zero)
   * - Commit 8199615
     - 36 new, 14 old
     - 36 new, 14 old

The test takes about 2 s of the bench's 40 s. On main with the test in place, ``make bench`` (lock, design, bench,
coverage and mutants, with Verilator on 3 jobs beside a layout run on 8 threads) gave bench 17 of 17 in 123 s,
coverage 100% of lines and 99.4% of branches, mutants 100% and control 85.0% (survivors 95, 100 and 110, 103 set
aside), the same figures as before.

Weaknesses found while writing it:

- The test holds every virtual-array phase at 0 and the bench models only transmitter 0's phases, so a tag of
  transmitter 0 in place of 1 from sample 178 would not show in the played samples. Only ``LAST_RECORD`` checks
  that decision.
- It asks for whole outcomes and for both values in each direction, but not for the new value at every step whose
  response is accepted before the sample is read.
- The bench's ``clk_core`` period of 0.8889 ns drifts against the 4 ns ``clk_cap`` by about 12.5 ps a
  microsecond, so the steps are only about one core cycle apart. Each direction is sure to meet the window only
  while it is wider than the 0.44 ns between the two parities (about 0.7 ns here).
- ``make internal-bench INTERNAL_SEED=2`` fails all twelve runs at 0 ns: the checks inside the design
  (``delay_line`` ``beat_spacing`` and the check that ``play_port`` never hunts while it runs) act on the random
  start-up state before any reset has been applied, since they are disabled only while their reset is high. The
  default, seed 1 with random start-up (``INTERNAL_RESET=2``), does not show it, and passes the twelve runs on
  main with this test. ``make internal-bench INTERNAL_RESET=1`` (all ones at start-up) fails all twelve the same
  way at 2 ns, on the ``play_port`` check.
