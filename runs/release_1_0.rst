Release 1.0 (run release-1.0)
=============================

One ``make signoff`` and one ``make handoff`` in a fresh clone, with build/ linked to an empty folder and
``FLOW_THREADS=8``. The clone was made from commit ec94ee4 and ran the flow through detailed routing from it. Before
the post-route ECO it was brought to commit 507baa0, and before the ECO's placement step ran again to commit
81aa476; those commits change only the ECO stage, fill's input and the Makefile rule that joins them, so the
content stamps of every earlier stage were unchanged and nothing before the ECO was rebuilt. The release's flow
is therefore that of commit 81aa476, and its RTL that of the frozen design with the change DR-19 (commit ce37b55).

Time
----

.. list-table::
   :header-rows: 1

   * - Step
     - UTC
     - Note
   * - synthesis to global route
     - 14:43 to 15:24
     - 
   * - detailed route
     - 15:24 to 16:34
     - held for 22 minutes at its start while trial eco-5 routed; 44 min 44 s of routing, 33.5 GB peak, 0
       violations
   * - post-route ECO, placement step
     - 16:39 to 16:42
     - a first pass under commit 507baa0 was stopped: its slew repair had sized one buffer six times in six rounds
       and neither checked nor split it after the last step (commit 81aa476 gives it twelve rounds)
   * - post-route ECO, detailed route
     - 16:45 to 17:31
     - every wire removed and the block routed again from its guides: 45 min 45 s, 32.8 GB peak, 0 violations
   * - fill and GDS
     - 17:31 to 17:32
     - 
   * - sign-off run, ``make rtl-synth``, own scripts
     - 17:32 to 18:16
     - ``make signoff`` took 5,775 s from the ECO on
   * - ``make handoff``
     - 17:33 to 17:53
     - beside the sign-off run, 4 threads, 1,207 s
   * - second sign-off run on the same database
     - 18:18 to 18:40
     - after the pending rows that the first run found stale were removed (commit b31bde4)

Without the hold and the stopped ECO pass, the flow reached the GDS in about 2 hours 20 minutes, of which the two
detailed routes took 90 minutes.

Post-route ECO
--------------

The ECO timed the routed database on the sign-off's parasitics before it changed anything:

.. code-block:: text

   before: ss hold -18.0 ps, scan_in hold 127.3 ps
   before: tt hold -14.8 ps, scan_in hold 73.9 ps
   before: ff hold -12.0 ps, scan_in hold 42.2 ps
   split net6164: 46 of 91 loads behind eco_split_17341 at 140.736 8.422
   slew: 6 cells resized, 1 nets split, 0 drivers still over 288.0 ps
   leaf nets with clock pins over 60.0 ps: 4
   clock pins moved: 1
   clock leaves split: 4
   after repair, new wires unrouted: ss hold 12.7 ps, scan_in hold 127.3 ps
   after repair, new wires unrouted: ff hold 4.9 ps, scan_in hold 42.2 ps
   hold cells added: 126, cells resized: 6, nets split: 1, clock pins moved: 1, clock leaves split: 4

The slew repair sized the driver of net6164 from BUFx6f to BUFx24 and then gave 46 of its 91 loads a second
buffer. The four split leaves put 8, 8, 12 and 7 far registers behind a BUFx4f SLVT buffer each.

Sign-off
--------

The first run's verdict was ``SIGNOFF FAIL``: slack, clocks and electrical failed only on their pending rows,
under which nothing failed any more, and rtl was open. 23 checks passed, routing with no marker. ``make
rtl-synth`` passed (7 of 7 items). The second run, with those rows removed:

.. code-block:: text

   SIGNOFF OPEN echo_emulator-final (not signed off): 26 passed; open: rtl; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - pass-4
     - release-1.0
   * - ``func`` setup at SS / TT / FF
     - +23.5 / +155.3 / +230.3 ps
     - +11.3 / +144.7 / +218.2 ps (worst: ``host_out_ready`` to ``host.host_out_data_reg[18]``)
   * - ``func`` hold at SS / TT / FF
     - +20.4 / +15.7 / +2.6 ps
     - +17.0 / +13.6 / +3.8 ps
   * - ``scan_shift`` setup at SS
     - +5,441 ps
     - +5,430 ps
   * - ``scan_shift`` hold at SS / TT / FF
     - -7.5 / -4.9 / -2.1 ps
     - +9.0 / +12.0 / +3.8 ps
   * - Clock pin slew at TT
     - 140.5 ps, 24 pins over 60 ps
     - 58.0 ps, none over
   * - ``clk_core`` port skew at SS
     - 7.5 ps
     - 12.3 ps (at most 44.4)
   * - Worst slew, worst capacitance
     - 337.4 ps at FF (41 pins over 320 ps)
     - 275.7 ps at SS; 21.3 fF at FF (at most 23.0)
   * - Router markers, opens, shorts
     - 0, 0, 0
     - 0, 0, 0 (97,025 signal nets)
   * - Static IR drop, VDD / VSS
     - 0.92% / 0.89%
     - 0.86% / 1.06%
   * - Power at TT, bench workload
     - 146.7 mW
     - 146.7 mW
   * - Cells placed, cell area, utilization
     - 94,515, 13,363 um2, 54.4%
     - 94,917, 13,395.8 um2, 54.5%
   * - Mutants, coverage
     - all 100%, control 90%; lines 100%, branches 99.3%
     - all 100%, control 90% (95 and 100 survive); lines 100%, branches 99.34%
   * - rtl on the final database
     - open (726 registers listed)
     - open (730 registers listed, the 3 playback FIFO read enables)

Own scripts
-----------

Every own script passed but the offset table, which still held pass-4's figures (``doc/clock_offsets.rst differs
from the table of build/flow/results/final.odb``). The table now gives setup and hold at SS and FF for each group
and every memory clock pin by name, and takes its slacks as the sign-off does. It was rewritten from this run's
database (``make offset-table-update RUN=release-1.0``); the check then passed on it and failed on pass-4's
database (``doc/clock_offsets.rst differs from the table of .../final.odb``).

.. list-table::
   :header-rows: 1

   * - Script
     - Figure
   * - cell mix
     - SLVT 19.51% of 94,917 cells (at most 35%); 8,125 hold buffers, 4.42% of cell area (under 10%)
   * - floorplan figures
     - starting utilization 52.08%, aspect 1.5985, die and core equal to the frozen outline
   * - clock figures
     - ``clk_core`` latest arrival 312.1 ps at SS (at most 350); every sink within 80 ps of its schedule (worst
       53.9 ps at SS, 59.9 ps at FF); ``clk_play`` insertion 232.6 ps at FF (at least 160); ``clk_cap`` 73.6 ps
   * - offset table
     - every group's worst slack equals the sign-off's on the same paths: registers without offset +11.3 ps setup
       at SS, +3.8 ps hold at FF
   * - scan shift simulation
     - 16 chains, 988 shift cycles, every bit compared
   * - four-state simulation
     - pass

Hand-off
--------

``make handoff`` built and read back every view (``handoff-check: PASS``); doc/integration.rst gives its figures.

What failed or went unchecked
-----------------------------

- The rtl check on the final database stays open as a fault of the check (signoff/pending); the same check on the
  synthesized netlist passed and equiv proves the final netlist equal to it.
- Synthesis is not repeatable to the byte: this run's netlist names differ from pass-4's for the same RTL and
  settings, with the same cells per unit, so its layout differs from pass-4's.
- The ECO's hold repair times ``scan_shift`` only; ``func`` hold after it was judged by the sign-off alone.
- The three realignment runs of the four-instance bench still fail on this RTL (signoff/pending, dr14_alignment).
- The lock check had nothing to compare in the clone; a separate ``signoff run --only lock`` in the development
  checkout passed (2 of 2 items).
- ``signoff run --release`` was not run, since the verdict is not a pass.
