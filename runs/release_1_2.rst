Release 1.2 (runs release-1.2, release-1.2b, play-start-1 and release-1.2c)
===========================================================================

Run release-1.2 is one ``make signoff`` and ``make handoff`` in a fresh clone of commit 588cc54, with build/ linked
to an empty folder and ``FLOW_THREADS=8``. It reached GDS and the sign-off command, which failed on 14 nets that
the post-route ECO had left open. Commit d007ea6 mends that in the ECO, and run release-1.2b takes the routed
database of release-1.2 through the mended ECO, fill, GDS, the sign-off command, the project's own scripts and
the hand-off. The RTL of both runs is that of commit 588cc54, without the playback-start mends of design review
DR-28 to DR-30, which came later.

Time
----

.. list-table::
   :header-rows: 1

   * - Step
     - UTC, 26 December
     - Note
   * - synthesis to floorplan and power grid
     - 02:48 to 02:52
     - synthesis 2 min 16 s
   * - global placement
     - 02:52 to 03:06
     - 14 min 16 s; worst slack -77.2 ps, TNS -2,046.6 ps on placement parasitics
   * - placement, clock trees, scan-shift hold
     - 03:06 to 03:19
     -
   * - global route with repair
     - 03:19 to 03:45
     - no overflow; setup +15.9 ps, hold +14.8 ps after repair on its parasitics
   * - detailed route
     - 03:45 to 04:53
     - 67 min, 34.0 GB peak, 0 violations
   * - extraction and timing before the ECO
     - 04:53 to 05:02
     -
   * - post-route ECO, two sessions
     - 05:02 to 05:11
     - ``scan_shift`` with the clock pin repair, then ``func``
   * - ECO detailed route
     - 05:11 to 06:26
     - the first try stopped on DRT-1231 after 36 min (``gen_target[0].synth.phases_b_reg[106]/SI``, an
       untouched net); the second, with that net's wires removed, took 38.1 min and ended with 0 violations
   * - extraction and timing after the ECO, fill, GDS
     - 06:26 to 06:31
     - ECO table PASS
   * - sign-off run
     - 06:31 to 07:06
     - ``SIGNOFF FAIL``: routing, lvs and parasitics on 14 open nets; rtl open

Synthesis
---------

A second synthesis of commit 588cc54 in another clean clone, with ``FLOW_THREADS=2``, gave a 1_synth.v equal byte
for byte to the release's (``FLOW_THREADS=8``), SHA-256 c2fff5bc...700bb. The sign-off counts 85,271 cells.

Post-route ECO
--------------

.. code-block:: text

   eco scan_shift ss before: setup 5449.1 ps, hold -7.4 ps, slew 334.8 ps at gen_target[1].synth.n9177/B (limit 320.0)
   eco scan_shift before: clock pin slew 182.8 ps over the corners
   split net5952: 56 of 111 loads behind eco_split_17396 at 136.132 78.3
   eco scan_shift: electrical: 8 cells resized, 1 nets split, 0 drivers still over the margin
   clock pins moved: 12
   clock leaf clknet_leaf_226_clk_core_regs: 9 pins 25.8 um from the leaf buffer stay on it: ...
   clock leaf clknet_leaf_223_clk_core_regs: 14 pins behind eco_clock_17397 at 89.167 34.868, farthest 7.9 um from it
   clock leaf clknet_leaf_226_clk_core_regs: 6 pins behind eco_clock_17398 at 137.272 2.565, farthest 2.9 um from it
   eco scan_shift: hold cells added: 140, setup conflicts: 0
   eco scan_shift ff after, new wires unrouted: setup 5645.9 ps, hold 4.4 ps, ...
   eco scan_shift after, new wires unrouted: clock pin slew 72.9 ps over the corners
   eco func: hold cells added: 3, setup conflicts: 0
   eco: changed cells placed: 152, routed cells abutting them: 0
   eco: nets touched: 308

The ECO table (flow/eco_table.py) on the ECO's own extraction, worst figures in ps and fF:

.. code-block:: text

   mode              setup     after     hold    after    slew   after     cap   after/limit clk pin
   func       SS      -8.8      31.0     14.0     21.3   334.8   286.4   17.75   17.75/23.04     57.3
   func       TT     160.9     161.5     12.4     14.8   333.3   278.2   18.75   18.75/23.04     54.0
   func       FF     230.6     231.1     -1.2      6.1   349.6   287.1   20.30   20.30/23.04     53.5
   scan_shift SS    5449.0    5448.3     -7.4     15.4   334.8   286.4   17.75   17.75/23.04      nan
   scan_shift TT    5579.5    5579.9     -3.3     14.8   333.3   278.2   18.75   18.75/23.04      nan
   scan_shift FF    5649.3    5649.9     -1.2      6.1   349.6   287.1   20.30   20.30/23.04      nan
   eco_table: PASS

The eight touched clock nets measured at most 41.6 ps at TT after the route (43.2 ps at SS), against 178.4 ps on
``clknet_leaf_223`` before the ECO. The worst clock pin of the block, 54.0 ps at TT, lies on a leaf that the ECO
did not touch. The case of run eco-trial-1.2b, a touched leaf slower after its route than the ECO had read, did
not occur on this database.

Sign-off
--------

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 560 s
           fail opens: 14 of 96810 nets open: eco_hold_net_17393 (eco_hold_17410/Y on M1 at 224.759 59.706 um does
           not reach playback_fifo.read_handshake.remote_sync.stage1_reg[0]/D), ...
   FAIL  parasitics   0 of 3 items passed, 770 s
           fail SS: 14 of 96777 loaded nets have no or partial parasitics (unrouted or open?): ...
   FAIL  routing      4 of 5 items passed, 1803 s
   OPEN  rtl          5 of 6 items passed, 2066 s
           fail registers: 657 of 10372 registers' next states differ from the RTL: ...
   SIGNOFF FAIL echo_emulator-final (not signed off): 23 passed; failed: routing, lvs, parasitics; open: rtl;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed: setup +31.0 ps and hold +6.1 ps (the sign-off's worst over both modes and three
corners), crossings 9 of 9 on the Gray pointer registers, mutants all 100% and control 85% (95, 100 and 110
survive; 103 set aside), coverage 100% of lines and 99.4% of branches, power 147.2 mW, and IR drop.

Cause of the open nets
----------------------

Each of the 14 open nets joins a delay cell of the ECO to the end pin it serves, within 0.6 um of it. In
9_eco_placed.odb these nets had no global route guide, and the detailed router skips a net without a guide and
does not count it as a violation. The ECO route and the ECO table passed, and only the sign-off's routing, lvs
and parasitics checks found them.

Commit d007ea6 gives every touched net with two pins or more and no guide a guide on M1 to M3 over the gcells
around its pins, as the global router does for a short net, and the ECO route now stops on any net with two pins
or more and no wires (flow/unrouted_check.tcl). That check fails on release-1.2's final.odb, on the same 14
nets, and passes on its 9_route.odb. On the same routed database, the last ECO session of the new flow gave 15
nets guides of its own.

Also changed before release-1.2b
--------------------------------

The ECO of commit 8c6df7f times the touched clock leaves on their global routes, not on the extraction's old
wires (on this database: 8 touched leaves, none over 58 ps, every clock pin at most 57.2 ps; the old flow's
session read 72.9 ps from the stale wires), and repairs hold in passes: the ``scan_shift`` session of
release-1.2 left hold at +4.4 ps at FF, under its 10 ps margin, on ``host.row_wdata_reg[3]/SI``, an end pin that
came under its margin when a delay cell took a load off its driver. With passes: 142, then 3, then 0 end pins
under their margin, and +10.0 ps at FF after the repair.

Router and ECO wires
--------------------

``flow/eco_wires.py`` on release-1.2's routed and ECO databases: 96,428 of 96,661 nets kept their wires, 380
differ, 71 of them nets that the ECO did not touch (19 of those are clock nets), which the router's repair passes
took up. The check fails on those, as in the ECO trials, and stays out of the fill stage.

Run release-1.2b
----------------

Commit 9c1fb43 is commit 588cc54 with the ECO files of main at d007ea6 (flow/eco.tcl, flow/eco.mk,
flow/eco_route.tcl and flow/unrouted_check.tcl) and nothing else. ``make signoff`` ran in a clone of it whose
build folder is a copy of release-1.2's. The content stamps showed only the ECO stage changed, so every stage up
to the routed database is release-1.2's, and make re-ran the ECO from the same 9_route.odb. This is not a release
from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Step
     - UTC, 26 December
     - Note
   * - extraction and timing before the ECO, post-route ECO
     - 06:55 to 07:10
     - rerun because the clone's script files are newer than the copied results
   * - ECO detailed route
     - 07:10 to 08:18
     - the first try stopped on DRT-1231 on the same untouched net as in release-1.2 after 35 min; the second took
       30.4 min, 0 violations, and every net with two pins or more has wires
   * - extraction and timing after the ECO, fill, GDS
     - 08:18 to 08:20
     - ECO table PASS

.. code-block:: text

   clock round 1: 0 of 8 touched leaves over 58.0 ps on their global routes; worst clock pin slew of every register 57.2 ps
   eco scan_shift: hold pass 1: 142 end pins under their margin
   eco scan_shift: hold pass 2: 3 end pins under their margin
   eco scan_shift: hold pass 3: 0 end pins under their margin
   eco scan_shift: hold cells added: 145, setup conflicts: 0
   eco func: hold pass 1: 2 end pins under their margin
   eco: touched nets given guides: 15
   eco: nets touched: 313

   mode              setup     after     hold    after    slew   after     cap   after/limit clk pin
   func       SS      -8.8      29.3     14.0     21.3   334.8   286.3   17.75   17.75/23.04     57.3
   func       TT     160.9     161.6     12.4     14.8   333.3   278.2   18.75   18.75/23.04     54.0
   func       FF     230.6     230.6     -1.2      9.6   349.6   287.0   20.30   20.30/23.04     53.5
   scan_shift SS    5449.0    5447.2     -7.4     15.4   334.8   286.3   17.75   17.75/23.04      nan
   scan_shift TT    5579.5    5579.9     -3.3     14.8   333.3   278.2   18.75   18.75/23.04      nan
   scan_shift FF    5649.3    5649.9     -1.2      9.6   349.6   287.0   20.30   20.30/23.04      nan
   eco_table: PASS

Hold at FF ends at +9.6 ps in both modes, against +6.1 ps in release-1.2. runs/routed_release_1_2b.png is the
routed layout of this run (``make route-image`` on its final.def).

Sign-off of release-1.2b
~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 380 s
   PASS  parasitics   3 of 3 items passed, 565 s
   PASS  slack        36 of 36 items passed, 569 s
   PASS  routing      5 of 5 items passed, 1354 s
   OPEN  rtl          5 of 6 items passed, 1491 s
           fail registers: 657 of 10372 registers' next states differ from the RTL: ... [open: tool: ...]
   SIGNOFF OPEN echo_emulator-final (not signed off): 26 passed; open: rtl; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

Every check of the sign-off command passes but rtl, which stays open as a fault of the check (signoff/pending).
The recorded figures (runs/signoff.csv): setup +29.3 ps and hold +9.6 ps over both modes and three corners,
85,271 synthesized cells, 13,440 um2 of cell area, 629,919 um of wire and 147.2 mW. Mutants all 100% and control
85% (95, 100 and 110 survive; 103 set aside), coverage 100% of lines and 99.4% of branches.

.. list-table::
   :header-rows: 1

   * - Item
     - release-1.1
     - release-1.2
     - release-1.2b
   * - Verdict
     - ``SIGNOFF OPEN``, rtl
     - ``SIGNOFF FAIL``: routing, lvs, parasitics; rtl open
     - ``SIGNOFF OPEN``, rtl
   * - Setup, hold (worst over modes and corners)
     - +26.1 ps, +6.2 ps
     - +31.0 ps, +6.1 ps
     - +29.3 ps, +9.6 ps
   * - Open nets
     - 0
     - 14
     - 0
   * - Synthesized cells, cell area
     - 85,246, 13,417.9 um2
     - 85,271, 13,439.6 um2
     - 85,271, 13,440 um2
   * - Power at TT
     - 147.0 mW
     - 147.2 mW
     - 147.2 mW

Own scripts on release-1.2b
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make rtl-synth`` passed 7 of 7 items. Every own script passed but the offset table, which still held
release-1.1's table; ``make offset-table-update RUN=release-1.2b`` then rewrote doc/clock_offsets.rst from this
database, and ``make offset-table`` passed.

.. list-table::
   :header-rows: 1

   * - Script
     - Figure
   * - scan shift simulation
     - 16 chains, 12,461 flops shifted through, 991 shift cycles
   * - four-state simulation
     - no unknown ``host_in_ready``, ``host_out_valid`` or ``play_valid`` in 4,000 ``clk_core`` cycles
   * - cell mix
     - 94,704 standard cells, 13,440.0 um2; SLVT 22.30% (at most 35%); 8,137 hold buffers and ECO delay cells,
       597.5 um2, 4.45% of cell area (under 10%)
   * - floorplan figures
     - starting utilization 52.14%, die and core equal to the frozen outline
   * - clock figures
     - ``clk_core`` latest arrival 300.9 ps at SS (at most 350); every sink within 80 ps of its schedule (worst
       60.3 ps at SS, 65.7 ps at FF); ``clk_core`` mean arrival 236.8 ps at SS, 18.4 ps before the schedule
       reference; ``clk_play`` insertion 229.3 ps at FF; ``clk_cap`` 77.9 ps

Run play-start-1
----------------

``make signoff`` in a fresh clone of main at commit 4148307, the first layout of the playback-start mends of
design review DR-28 to DR-30, with build/ linked to an empty folder and ``FLOW_THREADS=8``. Synthesis gave 85,902
cells (Yosys' count). Setup did not close on one path that the mends had added:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup at SS (flow log)
     - Same stage in release-1.2
   * - placement, before and after repair
     - -286.1 ps, -72.9 ps (``host.beats_reg[23]``, then ``host.beats_reg[30]``)
     - -78.7 ps, +3.2 ps
   * - clock trees, before and after repair
     - -83.8 ps, -39.7 ps (``host.beats_reg[30]``)
     - -25.9 ps, +14.5 ps
   * - global route, after repair
     - -54.4 ps (``host.beats_reg[30]``), no overflow
     - +15.9 ps

The path starts at ``playback_fifo.read_gray_sync_reg[4]``, the second stage of the read pointer's synchronizer,
and runs through the Gray decode, the fill level's subtraction, the +1 and the comparison of the playback gate
into the write enable, and from there into the enables of the 32-bit ``BEATS`` counter, ``PLAY_DROPS`` and the
latency counter: 830 ps of data path at SS on the clock tree's database, launched by a leaf 158 ps later than the
capturing one. The run was stopped at 11:09 UTC in its first detailed route, because a miss of 54 ps at global
route is more than the post-route ECO had recovered on any run (-8.8 to +31.0 ps in release-1.2). Commit edb957f
registers the window base so that the Gray decode ends at a register (design review DR-31).

Run release-1.2c
----------------

``make signoff`` and then ``make handoff`` in a fresh clone of commit edb957f (main, with the playback-start
mends of design review DR-28 to DR-31), build/ linked to an empty folder, ``FLOW_THREADS=8``, nothing run by
hand. Until 12:09 UTC a detailed route left over from run play-start-1 ran beside it on 8 threads, so its
placement, clock tree and global route steps took longer than they would alone; no figure but time depends on
that.

.. list-table::
   :header-rows: 1

   * - Step
     - UTC, 26 December
     - Note
   * - synthesis to global placement and scan stitching
     - 11:14 to 11:30
     - 85,902 cells (Yosys' count); global placement worst slack -105.4 ps on placement parasitics
   * - placement, clock trees, scan-shift hold
     - 11:30 to 11:54
     - setup +8.4 ps after placement, +17.2 ps after the clock trees' repair (release-1.2: +3.3, +14.5)
   * - global route with repair
     - 11:54 to 12:17
     - no overflow; setup +15.0 ps, hold +13.1 ps after repair on its parasitics
   * - detailed route
     - 12:17 to 13:17
     - 60 min, 0 violations
   * - extraction and timing before the ECO, post-route ECO (two sessions)
     - 13:17 to 13:34
     -
   * - ECO detailed route
     - 13:34 to 14:35
     - the first try stopped on DRT-1231 after 28 min (``gen_target[3].table_ram.pending_phases_reg[2]/SE`` on
       net9518, a net that the ECO had not touched); the second, with that net's wires removed, took 32.4 min,
       0 violations, and every net with two pins or more has wires
   * - extraction and timing after the ECO, fill, GDS
     - 14:35 to 14:40
     - ECO table PASS
   * - sign-off run
     - 14:40 to 15:10
     - ``SIGNOFF FAIL``: clocks (``clk_core`` port skew at SS); rtl open

Post-route ECO
~~~~~~~~~~~~~~

.. code-block:: text

   eco scan_shift: electrical: 7 cells resized, 0 nets split, 0 drivers still over the margin
   clock pins moved: 29
   clock leaf clknet_leaf_211_clk_core_regs: 12 pins behind eco_clock_17639 at 147.87 41.535, farthest 6.1 um
     from it: host.words_left_reg[3] host.status_reg[1] host.state_reg[2] host.do_row_reg ...
   clock leaves split: 3, buffers added: 4
   clock round 1: 3 of 14 touched leaves over 58.0 ps on their global routes; worst clock pin slew of every register 64.1 ps
   clock round 2: 0 of 18 touched leaves over 58.0 ps on their global routes; worst clock pin slew of every register 49.0 ps
   eco scan_shift: hold pass 1: 181 end pins under their margin
   eco scan_shift: hold pass 2: 0 end pins under their margin
   eco func: hold pass 1: 11 end pins under their margin
   eco: changed cells placed: 205, routed cells abutting them: 0
   eco: nets touched: 412
   eco: touched nets given guides: 25

   mode              setup     after     hold    after    slew   after     cap   after/limit clk pin
   func       SS      22.6      22.7     18.9     24.7   318.2   271.2   19.09   19.09/23.04     49.0
   func       TT     159.1     159.4     13.1     17.4   283.9   265.8   20.10   20.10/23.04     46.1
   func       FF     227.7     228.3     -1.1      7.6   293.1   276.3   21.64   21.64/23.04     46.2
   scan_shift SS    5441.2    5441.3     -5.1     10.6   318.2   271.2   19.09   19.09/23.04      nan
   scan_shift TT    5577.8    5577.8     -1.8     11.2   283.9   265.8   20.10   20.10/23.04      nan
   scan_shift FF    5639.5    5638.9     -1.1      7.6   293.1   276.3   21.64   21.64/23.04      nan
   eco_table: PASS

Sign-off of release-1.2c
~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 1221 s
           fail port_skew/func/SS/clk_core: 0.047275 ns (at most 0.044445), host.words_left_reg[3]/CLK at 0.2922,
           mean 0.2449; 2 of 83 port registers over
   OPEN  rtl          5 of 6 items passed, 1770 s
           fail registers: 706 of 9946 registers' next states differ from the RTL: ... [open: tool: ...]
   SIGNOFF FAIL echo_emulator-final (not signed off): 25 passed; failed: clocks; open: rtl; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults, record

Every other check passed: setup +22.7 ps and hold +7.6 ps (worst over both modes and three corners; func SS
+22.7 / +24.7, TT +159.4 / +17.4, FF +228.3 / +7.6 ps; scan_shift hold +10.6, +11.2 and +7.6 ps), crossings 11 of
11 (the start fill's transfer register qualified, the hunting level and the handshake's request synchronized),
bench 17 of 17 (``+test=backlog``, ``+test=fill_limit`` and ``+test=fill_change`` among them), mutants all 100%
and control 85% (95, 100 and 110 survive; 103 set aside), coverage 100% of lines and 99.4% of branches, routing
and lvs with 0 opens on 97,467 nets, clock pin slew 46.1 ps at TT, slew 271.2 ps and capacitance 21.64 fF at FF
(at most 23.04), IR drop 0.84% on VDD and 0.83% on VSS, and 147.1 mW. The sign-off counts 85,883 synthesized
cells, 95,357 placed cells and 13,513.4 um2 of cell area.

Cause of the port skew miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two registers over the bar are host port registers that the post-route ECO put behind a new clock buffer.
Its ``scan_shift`` session found 13 pins of ``clknet_leaf_211_clk_core_regs`` over its 58 ps clock pin slew
margin (59.1 ps at worst, on the leaf's global route) and split off the 12 pins farthest from the leaf buffer,
``host.words_left_reg[3]`` among them, behind ``eco_clock_17639``. The buffer's delay moved those registers'
arrival to 292.2 ps at SS against a mean of 244.9 ps over the 83 port registers, 47.3 ps from it where the bar is
44.4 ps (at TT 43.9 ps and at FF 42.3 ps, both just under). The ECO times the moves of clock pins against an
arrival window, but it did not look at arrivals when it split a leaf.

Commits c8c247d and 050c1c4 make the ECO find the registers on the paths of the host ports (``ECO_PORT_INPUTS``,
``ECO_PORT_OUTPUTS``; 83 on this routed database, the sign-off's count, in both modes) and leave them on their
leaf in every split. No layout has been made with it yet.

rtl on this run: 706 of 9,946 registers listed by the check on the final database (the 'tool:' row), while equiv
passes 6 of 6 on the same database.


What was not run or not finished
--------------------------------

- No run has ended in ``SIGNOFF OPEN`` with only the rtl row from one commit and a clean checkout since release
  1.1: release-1.2 failed on open nets, release-1.2b reuses release-1.2's routed database, play-start-1 was
  stopped on setup, and release-1.2c failed the ``clk_core`` port skew.
- The ECO change of commits c8c247d and 050c1c4 (port registers stay on their clock leaf) has been run only
  through its ``scan_shift`` session on release-1.2c's routed database, in a copy of its build folder: 83 port
  registers found, ``host.state_reg[4]`` and ``host.words_left_reg[3]`` stay on ``clknet_leaf_211_clk_core_regs``
  while 11 other pins go behind the split buffer, no touched leaf over 58 ps after the second clock round (worst
  clock pin 55.0 ps on the global routes), 177 hold cells. No route, sign-off or layout has been made with it, and
  the arrivals of the port registers after it have not been timed. The first version of the change, which keyed
  the registers by STA's names, left both registers behind the buffer; the session now stops on a port register
  name that is not an instance of the database: with STA's names put back, the session stops with "port register
  host.host_out_data_reg[27] is not an instance of the database".
- ``make rtl-synth`` on release-1.2c passed 7 of 7 items (19 of 40,745 points on 20,000 random cycles). Of the
  project's own scripts on release-1.2c, these passed: scan-shift simulation (16 chains, 12,484 flops, 993 shift
  cycles), four-state simulation, cell mix (SLVT 20.39%, 8,231 hold buffers and ECO delay cells, 605.7 um2, 4.48%),
  floorplan figures (52.27%), clock figures (``clk_core`` latest 319.8 ps at SS, every sink within 80 ps of its
  schedule, worst 59.2 ps at SS and 66.8 ps at FF, ``clk_play`` 232.3 ps at FF). The offset table had not ended when
  this record was written; it is expected to fail, since doc/clock_offsets.rst holds release-1.2b's table.
  ``make handoff`` on release-1.2c ended with handoff-check PASS (every view written and read back).
- doc/integration.rst keeps release-1.1's figures and doc/clock_offsets.rst release-1.2b's table, since no later
  layout is signed off.
