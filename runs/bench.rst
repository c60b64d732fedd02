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

No bench run can catch this mutant, because no port shows it. The inverted value loads the table RAM's last
output into target 0's pending row just after a core reset and sets its fetched flag. Nothing reads the pending
row before a frame request, and every request raises ``frame_pending`` in the same cycle as ``fetch_start``,
which masks the fetched flag in that cycle and clears it in the next. The row is then fetched again before any
chirp can take it. With the mutant applied (``+signoff_mutant=103`` on the sign-off's mutant build of both
benches), all 17 runs passed with Verilator seeds 1 to 10 and zero, all-ones and random starts
(``+verilator+rand+reset+0``, ``1`` and ``2``), 510 runs in all. No test was added for it.
