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
