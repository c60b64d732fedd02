Release 1.3 (run release-1.3)
=============================

Run release-1.3 is the layout of the slot detector mend of design review DR-32 together with the playback-start
mends of DR-28 to DR-31. It is one ``make signoff`` in a fresh clone of commit 8199615, with build/ linked to an
empty folder and ``FLOW_THREADS=8``. Its post-route ECO route stopped three times with DRT-1231, each time on the
SE pin of a scan flop on a scan enable net that the ECO had not touched. The fourth try was stopped, commit
078b7c2 makes the ECO route take every scan enable net from its guide, and ``make signoff`` went on in the same
clone at that commit. Between the two commits only the testbench, the ECO route and the documents changed, and
design.json has the same content, so by the content stamps only the ECO route and the stages after it ran again.

Time
----

.. list-table::
   :header-rows: 1

   * - Step
     - UTC, 26 December
     - Note
   * - synthesis to floorplan and power grid
     - 16:52 to 16:56
     -
   * - global placement and scan stitching
     - 16:56 to 17:14
     - worst slack -109.2 ps on placement parasitics
   * - placement, clock trees, scan-shift hold
     - 17:14 to 17:30
     - setup +6.5 ps after placement, +2.8 ps after the clock trees' repair (release-1.2c: +8.4, +17.2)
   * - global route with repair
     - 17:30 to 17:58
     - no overflow; setup +15.4 ps, hold +12.4 ps after repair on its parasitics (release-1.2c: +15.0, +13.1)
   * - detailed route
     - 17:58 to 19:08
     - 66 min, 0 violations
   * - extraction and timing before the ECO, post-route ECO (two sessions)
     - 19:08 to 19:23
     - func at SS +40.9 ps setup, hold +1.7 ps at FF on the routed extraction
   * - ECO detailed route, commit 8199615
     - 19:23 to 20:52
     - three tries stopped with DRT-1231 (table below); the fourth was stopped after 3 min
   * - ECO detailed route, commit 078b7c2
     - 20:53 to 21:37
     - 490 nets (the 255 touched and 235 scan enable nets with wires), 42.6 min, 0 violations
   * - extraction and timing after the ECO, fill, GDS
     - 21:37 to 21:41
     - ECO table PASS
   * - sign-off run
     - 21:41 to 22:11
     - ``SIGNOFF OPEN``: rtl open on its tool row, 26 checks pass
   * - ``make handoff``, beside the sign-off run on 4 threads
     - 21:42 to 22:15
     - handoff-check PASS
   * - ``make rtl-synth``
     - 22:11 to 22:26
     - 7 of 7 items
   * - ``make own-checks``
     - 22:26 to 22:45
     - PASS: scan shift (16 chains, 12,484 flops, 993 cycles), four-state, cell mix (SLVT 22.53%, hold cells
       4.42%), floorplan 52.27%, clock figures (``clk_core`` latest 316.8 ps at SS, worst sink 60.5 / 64.5 ps
       from its schedule, ``clk_play`` 233.0 ps at FF), offset table

ECO route with wires kept
-------------------------

The ECO placed 129 changed cells and touched 255 nets. Its detailed route keeps every other net's wires, and a
DRT-1231 stop lists the net whose pin lost its access, so that the next try routes that net again from its guide
(up to four tries). Each try stopped on another scan enable net:

.. list-table::
   :header-rows: 1

   * - Try
     - UTC
     - Stop
   * - 1
     - 19:23 to 19:39
     - ``DRT-1231 Pin gen_target[1].synth.phases_b_reg[171]/SE does not have access point`` (net9215)
   * - 2
     - 19:39 to 20:15
     - ``... gen_target[1].delay.scale_i1.row_sum.partial_rows_q_reg[43]/SE ...`` (net9219)
   * - 3
     - 20:15 to 20:46
     - ``... tracker.count_ring[0]_reg[56]/SE ...`` (net9212)
   * - 4
     - 20:46 to 20:53
     - stopped by hand

Only one of the three nets belongs to a cell that has a pin on a touched net, so a rule that follows the touched
cells would have missed two. Commit 078b7c2 removes the wires of every net on an SE pin (236, the scan enable
tree and the clock gates' test enable) before the ECO route, and lists them for the wire comparison as allowed
to change.

Post-route ECO
--------------

.. code-block:: text

   eco scan_shift: electrical: 1 cells resized, 1 nets split, 0 drivers still over the margin
   clock pins moved: 17
   port registers: 83
   clock leaf clknet_leaf_210_clk_core_regs: 2 port registers stay on it: host.words_left_reg[3] host.state_reg[4]
   clock leaves split: 6, buffers added: 7
   clock round 1: 1 of 19 touched leaves over 58.0 ps on their global routes; worst clock pin slew of every register 64.6 ps
   clock round 2: 0 of 21 touched leaves over 58.0 ps on their global routes; worst clock pin slew of every register 48.3 ps
   eco scan_shift: hold cells added: 106, setup conflicts: 0
   eco func: hold cells added: 12, setup conflicts: 0
   eco: changed cells placed: 129, routed cells abutting them: 0
   eco: nets touched: 255
   scan enable nets: 236, wires removed from 235
   eco route: 490 nets to route, wires kept: 1
   eco route: detailed route took 42.6 min

   mode              setup     after     hold    after    slew   after     cap   after/limit clk pin
   func       SS      40.9      41.3     20.3     27.7   291.9   277.5   19.52   18.84/23.04     48.5
   func       TT     174.1     174.6     14.5     15.7   266.0   265.9   20.43   19.83/23.04     47.1
   func       FF     235.2     234.2      1.7      4.8   274.9   274.9   21.92   21.34/23.04     48.6
   scan_shift SS    5468.5    5466.7     -4.5      9.9   291.9   277.5   19.52   18.84/23.04      nan
   scan_shift TT    5592.6    5592.4     -2.8     11.3   266.0   265.9   20.43   19.83/23.04      nan
   scan_shift FF    5651.6    5651.6     -3.2      4.8   274.9   274.9   21.92   21.34/23.04      nan
   eco_table: PASS

The clock leaf split that failed release-1.2c's port skew check left the two host port registers on
clknet_leaf_210 this time, with eight other host registers behind the new buffer.

Sign-off of release-1.3
-----------------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 751 s
   PASS  clocks       16 of 16 items passed, 1168 s
   PASS  routing      5 of 5 items passed, 1525 s
   OPEN  rtl          5 of 6 items passed, 1765 s
           fail registers: 651 of 10394 registers' next states differ from the RTL: gen_target[1].synth.slot,
           detector.decided, detector.lane_valid, detector.slot_group, detector.slot_sample and 646 more [open: tool: ...]
   SIGNOFF OPEN echo_emulator-final (not signed off): 26 passed; open: rtl; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

.. list-table:: Against run release-1.2c
   :header-rows: 1

   * - Figure
     - release-1.2c
     - release-1.3
   * - Setup, worst over both modes and three corners
     - +22.7 ps
     - +41.3 ps (func at SS)
   * - Hold, worst
     - +7.6 ps
     - +4.8 ps (func and scan_shift at FF)
   * - ``clk_core`` port skew at SS, TT, FF (at most 44.4 ps)
     - 47.3, 43.9, 42.3 ps
     - 13.5, 10.5, 8.9 ps
   * - Clock pin slew at TT
     - 46.1 ps
     - 47.1 ps
   * - Synthesized cells, placed cells
     - 85,883, 95,357
     - 86,005, 95,245
   * - Cell area
     - 13,513.4 um2
     - 13,490.4 um2
   * - Power at TT, IR drop VDD and VSS
     - 147.1 mW, 0.84%, 0.83%
     - 147.2 mW, 0.92%, 0.84%
   * - rtl on the final database
     - 706 of 9,946 registers
     - 651 of 10,394 registers

The bench of the sign-off is that of commit 078b7c2, so its slots run includes the ``DET_GAP`` write sweep, and
gatesim ran it on the final netlist (24 of 24). ``make rtl-synth`` passed 7 of 7 items, with 20 of 40,745 compare
points on 64 random runs of 20,000 cycles rather than proved. ``lock`` is not applicable in the clone, which has no
locked copy beside it.

What was not run
----------------

- ``make ci`` was not run on this commit before the landing; CI runs it after.
- The offset table in doc/clock_offsets.rst was rewritten from the final database while ``make rtl-synth`` ran
  (``make offset-table-update`` in a build folder of its own), and the own-checks' offset table then matched it.
- The fourth try of the first ECO route was stopped by hand after 7 minutes, so it is not known whether it would
  have met a fourth scan enable net.
