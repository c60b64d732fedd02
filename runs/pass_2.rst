Clean-checkout pass to GDS and full sign-off on the frozen RTL (pass-2)
======================================================================

One ``make signoff`` in a fresh clone of commit bb92557 (the RTL freeze), with build/ linked to an empty folder:
every stage from synthesis to the GDS, then ``signoff run signoff/echo_emulator.toml --record`` in both modes at SS,
TT and FF, then ``make own-checks`` on the final database. Nothing was run by hand between the stages. The flow
reached the GDS in 1 hour 42 minutes on 8 threads (01:50 to 03:32 UTC), the sign-off run took 27 minutes, and the
own scripts about 10 minutes.

Stages
------

Figures from the stage logs (estimated parasitics up to global routing; worst over the SS and FF views).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - Clock trees and repair, ``func``
     - +8.1
     - +6.1
     - 4,241 hold buffers; ``clk_core`` register arrival 265 / 372 / 408 ps (min / mean / max at SS)
   * - Hold repair in ``scan_shift`` (new stage)
     - +5,383
     - +6.0 (was -234.1)
     - 268 hold buffers on the ``clk_cap`` and ``clk_play`` to ``clk_core`` synchronizer paths
   * - Global route, before repair
     - -52.3
     - -16.9
     - no overflow; M2 35.5%, M3 32.1%, M4 21.2%, M5 10.9%, M6 11.9%, M7 2.3%
   * - Global route, after repair
     - +11.5
     - +4.2
     - margins of 15 ps and 15% of slew; 15 slew buffers, 1,736 hold buffers
   * - Detailed route
     -
     -
     - 59 minutes on 8 threads, 34.2 GB peak; 30,208 markers after the first iteration, 1 at the end
   * - Fill and GDS
     -
     -
     - 644,709 filler cells

Sign-off
--------

The verdict was ``SIGNOFF FAIL``, and the only failing check was electrical, on the rule that a pending row under
which nothing fails must go: every slew and capacitance item passed. That row has been removed, so the open checks
are slack, clocks, routing and rtl, each with its row in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``
     - -7.1 ps at SS (1 endpoint, input ``host_out_ready`` to ``host.row_wdata_reg[18]``), +111.0 ps at TT,
       +156.5 ps at FF; TNS -7.1 ps
   * - Hold slack, ``func``
     - +5.9 ps at SS, +3.7 ps at TT, +0.5 ps at FF
   * - Setup slack, ``scan_shift``
     - +5,414 ps at SS
   * - Hold slack, ``scan_shift``
     - -74.5 ps at SS (13 endpoints, TNS -239.2 ps), -62.0 ps at TT, -52.2 ps at FF; all on paths from ``scan_in``
       ports to the first flop of a chain
   * - ``clk_core`` mean arrival
     - 315 ps at SS, 239 ps at TT (sign-off's mean)
   * - Port skew
     - ``clk_core`` 31.3 ps at SS (at most 44.4); 222 ps in ``scan_shift`` (at most 500)
   * - Clock pin slew at TT
     - 99.3 ps worst, 38 pins over 60 ps
   * - Data slew and capacitance
     - no pin over the limits at any corner
   * - Power
     - 143.8 mW, of which 103.9 mW is the macros' stated power
   * - Static IR drop
     - 0.84% (5.9 mV) on VDD, 0.83% on VSS
   * - Router markers
     - 1 (M4 spacing between the two tracker history RAMs' pin wires, as in first-pass)
   * - DRC
     - 0 violations beyond the 16 rules that stock blocks break
   * - Die
     - 287.442 x 181.440 um (52,153 um2), core 283.122 x 177.120 um
   * - Cells
     - 85,188 after synthesis (sign-off's count), 95,098 placed; standard-cell area 13,403 um2, 54.5% with
       macros and taps
   * - Wire length
     - 624,440 um; M5 68,990 um and M6 64,798 um
   * - Mutants, coverage
     - 100% of the 30 over all modules, 85% (17 of 20) in control logic; 100% of lines, 99.3% of branches

Passing every item: size, structure, crossings, design, bench, equiv, coverage, gatesim, lvs (metal traced; the kit
has no device deck), electrical, parasitics, corners, placement, grid, power, drc, mutants, ir, macros, exceptions,
constrained, sdc and goals.

What stays open, and why
~~~~~~~~~~~~~~~~~~~~~~~~

- ``func`` setup, -7.1 ps: one input path whose budget refers to the register nearest the mean clock arrival. The
  global-route repair left +11.5 ps on estimated parasitics.
- ``scan_shift`` hold, -74.5 ps: the ``scan_in`` budget refers to the register nearest the mean arrival of all
  three trees (290 ps at SS), and the first flops of some chains sit behind clock gates and arrive up to 72 ps
  later. On global-route parasitics the flow put every such path at +9.4 ps or more, so neither hold repair
  touched them. The synchronizer paths that failed in first-pass by up to 219 ps now pass.
- Clock pin slew at TT: 38 register clock pins on long leaf nets.
- One router marker between the tracker RAMs.
- rtl: 2 registers shown to differ and 735 unmatched; not traced.

A post-route repair would close the first two. In a trial (eco-2) on the first-pass routed database, a hold-only
repair placed 169 buffers with every other cell locked, but the detailed router, given a fresh global route, then
assigned tracks to every net again, so the trial was stopped after 20 minutes; it is not in the flow.

A second trial (eco-3) routed the pass-2 global-route database again and, in the same openroad session, read the
``scan_shift`` constraints on extracted parasitics to repair hold before a second, incremental detailed route. It
stopped in the repair: at a 20 ps margin 3,121 endpoints counted as short and the repair reached its limit of 1% new
buffers (RSZ-0060), so whether the router works incrementally in one session is still not known. On the same
extracted parasitics the worst ``scan_in`` hold was -19.0 ps (``scan_in[1]``), where the sign-off command finds
-74.5 ps (``scan_in[8]``): the register that the budget refers to, and the arrivals behind the clock gates, differ
between the flow's view (SS and FF only, its own extraction) and the sign-off command's. A fixed delay on the
``scan_in`` inputs, sized against the sign-off figures, is the next step.

The project's own scripts
-------------------------

``make own-checks`` on the same database:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Scan shift simulation
     - PASS, 16 chains (165 to 860 flops, 12,411 in all) in Icarus, 988 shift cycles
   * - Four-state simulation
     - PASS: no control output unknown after the three resets at 24, 3 and 3 cycles from an all-unknown start
   * - SLVT share and hold buffers
     - PASS: SLVT 18.96% of cells; 8,856 hold buffers, 645.6 um2, 4.82% of standard-cell area
   * - Utilization and outline
     - PASS: 52.00% starting utilization, core aspect 1.5985, outline equal to checks/outline.toml
   * - Clock figures
     - FAIL: ``clk_core`` latest arrival 382.6 ps at SS against 350 ps; every sink within 80 ps of its schedule
       (worst 43.8 ps at SS, 42.6 ps at FF); ``clk_play`` latest register arrival 234.8 ps at FF (at least 160 ps);
       ``clk_cap`` 70.1 ps at FF
   * - Offset table
     - FAIL in the run: the committed table held the first-pass figures. Rewritten from this database
       (``make offset-table-update RUN=pass-2``, doc/clock_offsets.rst); ``make offset-table`` on the same
       database then passes

The offset table's own extraction puts the registers without offset at -12 ps of setup slack at SS and -3 ps of
hold slack at FF, where the sign-off command's extraction finds -7.1 ps and +0.5 ps: the two extractions differ by
a few picoseconds on these paths, and only the sign-off command's figures count.
