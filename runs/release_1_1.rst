Release 1.1 (run release-1.1)
=============================

One ``make gds``, ``make signoff`` and ``make handoff`` in a fresh clone of commit 8bd2ef8, with build/ linked to an
empty folder and ``FLOW_THREADS=8``. The RTL is that of release 1.0 with the playback realignment at marked beats
(design review DR-14 and DR-20 to DR-26). The post-route ECO ran three times on the same routed database. The
first try stopped on a fault of its own, the second (commit 2e86bc3) left a hold miss, a port skew and a slew
behind, and the third (commit 57d4ef5) left none. The content stamps showed no earlier stage rebuilt, so the
release's flow is that of commit 57d4ef5, which changes only the ECO from 8bd2ef8. The last sign-off run read the
clone at commit c2d6ce6, whose tb/, signoff/pending and documents are newer, with the same database.

Release 1.1 ends with ``SIGNOFF OPEN``: every check of the sign-off command passes but rtl, which stays open as a
fault of the check, as in release 1.0.

Time
----

.. list-table::
   :header-rows: 1

   * - Step
     - UTC
     - Note
   * - synthesis to global route
     - 21:27 to 22:20
     - beside a CI run on 4 threads; global route with no overflow, setup +16.2 ps and hold +14.7 ps on its
       parasitics
   * - detailed route
     - 22:20 to 23:15
     - 54 min, 34.1 GB peak, 0 violations
   * - post-route ECO, first try
     - 23:15 to 23:19
     - stopped with ``RSZ-0211 CKINVDCx20_ASAP7_75t_SL is not a buffer``: sizing had taken an inverter that drives
       64 loads to the largest size, and the split step asked for a buffer of the driver's own cell
   * - post-route ECO
     - 23:24 to 00:27
     - commit 2e86bc3 splits behind a BUFx16f of the driver's threshold voltage when the driver is not a buffer;
       detailed route 55 min 28 s, 33.3 GB peak, 0 violations; fill and GDS
   * - sign-off run, ``make rtl-synth``, own scripts
     - 00:41 to 01:30
     - the sign-off run took 25 minutes, its rtl check 20 of them; ``make rtl-synth`` 16 minutes
   * - post-route ECO, third try (25 December)
     - 02:06 to 03:22
     - commit 57d4ef5 (clock-leaf split by groups, moved-pin hold margin, hold cells at the pin); ECO stage 3
       minutes, detailed route 51 min 55 s, 33.2 GB peak, 0 violations; fill and GDS
   * - ``make signoff`` (the flow's results up to date)
     - 03:25 to 04:18
     - ``SIGNOFF FAIL`` only on the three pending rows that the ECO had closed; ``make rtl-synth`` 7 of 7; own
       scripts pass but the offset table, which was then rewritten from this run
   * - ``make handoff``
     - 03:26 to 03:48
     - beside the sign-off run, 4 threads; every view read back
   * - sign-off run with the rows removed
     - 04:31 to 04:52
     - ``signoff run --record -v``, 12 cores: ``SIGNOFF OPEN``, 26 checks pass, rtl open

Post-route ECO, second try
--------------------------

.. code-block:: text

   before: ss hold -12.3 ps, scan_in hold 104.1 ps
   before: tt hold -3.6 ps, scan_in hold 70.9 ps
   before: ff hold -0.2 ps, scan_in hold 44.1 ps
   slew: 5 cells resized, 1 nets split, 0 drivers still over 288.0 ps
   split _0023_: 32 of 64 loads behind eco_split_17231 at 147.831 36.441
   clock pins moved: 20
   clock leaf clknet_leaf_226_clk_core_regs: 8 pins behind eco_clock_17232 at 96.808 22.511
   hold cells added: 85, cells resized: 5, nets split: 1, clock pins moved: 20, clock leaves split: 1

Most of the moved clock pins are host registers on two leaves of the ungated tree at the host ports
(``clknet_leaf_212`` and ``clknet_leaf_223``), 47 to 56 um from their leaf buffer, each moved to a leaf within 12
um whose arrival is within 10 ps.

Sign-off after the second try
-----------------------------

.. code-block:: text

   SIGNOFF FAIL echo_emulator-final (not signed off): 22 passed; failed: crossings, slack, clocks, electrical;
   open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   fail unlisted/func: 2 crossings with no [[crossing]] entry: capture_fifo.write_count_reg[6] (clk_cap) to
     capture_fifo.write_gray_to_read.stage1_reg[6] (clk_core), playback_fifo.write_count_reg[6] ...
   fail slew/func/SS: 1 pins over; worst eco_hold_17290/Y 0.3612 ns (at most 0.32)
   fail hold/func/FF: -7.9e-05 ns (at least 0), host.in_word_reg[6]/QN to host.host_out_data_reg[17]/SI
   fail port_skew/func/SS/clk_core: 0.048728 ns (at most 0.044445), host.host_out_data_reg[17]/CLK at 0.2866,
     mean 0.2378; 1 of 83 port registers over

.. list-table::
   :header-rows: 1

   * - Item
     - release-1.0
     - release-1.1
   * - ``func`` setup at SS / TT / FF
     - +11.3 / +144.7 / +218.2 ps
     - +25.5 / +158.6 / +220.8 ps
   * - ``func`` hold at SS / TT / FF
     - +17.0 / +13.6 / +3.8 ps
     - +14.6 / +7.4 / -0.08 ps (1 endpoint)
   * - ``scan_shift`` setup at SS, hold at SS / TT / FF
     - +5,430 ps; +9.0 / +12.0 / +3.8 ps
     - +5,444 ps; +10.2 / +7.4 / -0.08 ps (the same endpoint)
   * - ``clk_core`` port skew at SS
     - 12.3 ps
     - 48.7 ps (at most 44.4)
   * - Worst slew
     - 275.7 ps
     - 361.2 ps on one ECO hold cell (at most 320)
   * - Router markers, DRC
     - 0, 0
     - 0, 0
   * - Static IR drop, power at TT
     - 0.86% / 1.06%, 146.7 mW
     - 0.87%, 147.0 mW
   * - Synthesis cells, placed cells, cell area, utilization
     - 85,629, 94,917, 13,395.8 um2, 54.5%
     - 85,246, 94,477, 13,417.6 um2, 54.5%
   * - Mutants, coverage
     - all 100%, control 90%; lines 100%, branches 99.34%
     - all 100%, control 85% (95, 100 and 110 survive); lines 100%, branches 99.37%
   * - Bench, four-instance bench
     - 17 of 17; three realignment runs failing
     - 17 of 17, with every four-instance run among them
   * - rtl on the final database
     - open (730 registers)
     - open (691 registers and 5 FIFO macro write enables)

Causes of the second try's misses
---------------------------------

Crossings: the FIFOs now give their binary write count to the core (the marked beat's address), and the top bit of
a Gray pointer equals the top bit of the binary count, so synthesis kept one register for both and named it after
the count. The Gray pointer entry now lists these two registers; ``signoff run --only crossings`` on this database
then passed 9 of 9 items. A later synthesis may keep the other name, and the entry then names a register that is
not there.

Slew: the ECO put its delay cells at the end pin's instance location. For the delay line macros this is the macro
origin, 54 um from the data pin ``wd_in[63]``, so the cell drove a 54 um wire. Commit 66db25f places the cells at
the pin.

Hold and port skew: the clock pin repair split ``clknet_leaf_226_clk_core_regs`` and hung 8 registers behind one
BUFx4f at their centroid, (96.8, 22.5) um. They lie apart, and ``host.host_out_data_reg[17]`` at (140.0, 4.1) um
is 61 um from the new buffer. Its clock arrives about 49 ps after the other port registers, which breaks the port
skew, and the hold of its scan input, which the hold repair had seen above its 10 ps margin on unrouted clock
wires, misses by 0.08 ps at FF.

Third try
---------

Commit 57d4ef5 groups the stranded pins of a leaf, farthest from the leaf buffer first, each group holding the pins
within 20 um of its farthest pin. The farthest group gets a buffer at its centre, and a nearer one only if its
centre lies more than 40 um from the leaf buffer. End pins of registers whose clock pin moved or was split get a
hold margin of 20 ps in place of 10, because their clock wires are not routed when the repair times them. The hold
cells stand at the end pin (commit 66db25f).

.. code-block:: text

   clock leaf clknet_leaf_226_clk_core_regs: 1 pins 21.8 um from the leaf buffer stay on it: host.host_out_data_reg\[17\]
   clock leaf clknet_leaf_226_clk_core_regs: 7 pins behind eco_clock_17232 at 90.546 25.129, farthest 2.1 um from it: ...
   host.host_out_data_reg[17]/SI: 9.6 ps, added eco_hold_17307
   host.row_req_reg/SI: 18.6 ps, added eco_hold_17319
   host.host_out_data_reg[0]/SI: 20.0 ps, added eco_hold_17320
   after repair, new wires unrouted: ff hold 5.5 ps, scan_in hold 44.1 ps
   hold cells added: 88, cells resized: 5, nets split: 1, clock pins moved: 20, clock leaves split: 1

The sign-off run with the closed rows removed:

.. code-block:: text

   SIGNOFF OPEN echo_emulator-final (not signed off): 26 passed; open: rtl; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record
   pass hold/func/FF: 0.006166 ns (at least 0), host.in_word_reg[3]/QN to host.in_word_reg[2]/SI
   pass port_skew/func/SS/clk_core: 0.026886 ns (at most 0.044445), core_reset.stage2_reg/CLK at 0.2109, mean 0.2378
   pass slew/func/FF: 0 pins over; worst gen_target[2].delay.n7673/B 0.3049 ns (at most 0.32)
   pass slew/func/TT: 51.637 ps (at most 60), gen_target[1].table_ram.pending_phases_reg[128]/CLK; 0 of 12466 pins over

.. list-table::
   :header-rows: 1

   * - Item
     - release-1.0
     - release-1.1, second ECO
     - release-1.1, third ECO
   * - ``func`` setup at SS / TT / FF
     - +11.3 / +144.7 / +218.2 ps
     - +25.5 / +158.6 / +220.8 ps
     - +26.1 / +154.0 / +215.4 ps
   * - ``func`` hold at SS / TT / FF
     - +17.0 / +13.6 / +3.8 ps
     - +14.6 / +7.4 / -0.08 ps
     - +19.0 / +13.1 / +6.2 ps
   * - ``scan_shift`` setup at SS, hold at SS / TT / FF
     - +5,430 ps; +9.0 / +12.0 / +3.8 ps
     - +5,444 ps; +10.2 / +7.4 / -0.08 ps
     - +5,444 ps; +9.7 / +9.8 / +6.2 ps
   * - ``clk_core`` port skew at SS
     - 12.3 ps
     - 48.7 ps
     - 26.9 ps (at most 44.4)
   * - Clock pin slew at TT
     - 58.0 ps
     - not read
     - 51.6 ps (at most 60)
   * - Worst slew, capacitance
     - 275.7 ps, 21.3 fF
     - 361.2 ps
     - 304.9 ps at FF, 22.85 fF at FF (at most 320 ps, 23.04 fF)
   * - Static IR drop VDD / VSS, power at TT
     - 0.86% / 1.06%, 146.7 mW
     - 0.87%, 147.0 mW
     - 0.87% / 0.83%, 147.0 mW
   * - Placed cells, cell area
     - 94,917, 13,395.8 um2
     - 94,477, 13,417.6 um2
     - 94,480, 13,417.9 um2
   * - Routing
     - 0 violations
     - 0 violations
     - 0 opens and 0 shorts on 96,590 nets, 0 DRC markers judged

The port skew of 26.9 ps is now set by ``core_reset.stage2_reg``, which arrives early (210.9 ps against a mean of
237.8 ps), not by an ECO buffer. The reset synchronizer is a port register because it drives ``host_in_ready``.

Own scripts
-----------

On the third ECO's database ``make rtl-synth`` passed, 7 of 7 items, and every own script passed but the offset
table, which still held release-1.0's figures. ``make offset-table-update RUN=release-1.1`` then rewrote
doc/clock_offsets.rst from this database, and ``make offset-table`` passed. The cell mix below counts the ECO's
delay cells among the hold buffers (commit after c2d6ce6; the script of commit 57d4ef5 counted only the 7,921
``hold<N>`` buffers, 4.30%).

.. list-table::
   :header-rows: 1

   * - Script
     - Figure
   * - cell mix
     - SLVT 22.33% of standard cells (at most 35%); 7,921 hold buffers and 88 ECO delay cells, 586.4 um2, 4.37% of
       cell area (under 10%)
   * - floorplan figures
     - starting utilization 52.13%, die and core equal to the frozen outline
   * - clock figures
     - ``clk_core`` latest arrival 311.1 ps at SS (at most 350); every sink within 80 ps of its schedule (worst
       55.9 ps at SS, 60.7 ps at FF); ``clk_play`` insertion 229.6 ps at FF; ``clk_cap`` 71.1 ps
   * - scan shift and four-state simulations
     - pass

What failed or went unchecked
-----------------------------

- rtl stays open as a fault of the check (signoff/pending), with 691 registers and 5 FIFO macro write enables on
  the final database, and ``make rtl-synth`` stands in.
- The lock comparison does not apply in a clone outside the project's workspace (``N/A lock``).
- The release's flow is commit 57d4ef5. Commit 9af46ff later moved the ECO's pin-centre sums into one procedure; on
  this routed database its ECO stage gave the same log and the same list of touched nets, and it was not run
  through a detailed route.
- The third ECO's sign-off covers the testbench of commit c2d6ce6 (one port-rule monitor for both benches). The
  ``make signoff`` run before it used the two monitors of commit 57d4ef5; both gave bench 17 of 17 and mutants all
  100%, control 85%.
- Pin positions are not frozen. 337 of the 399 pins stand elsewhere than in release 1.0, all on the same side and
  by at most 7.7 um (``rst_core_n`` from x 151.8 to 144.2 um, final DEFs of both runs compared), because the flow
  runs place_pins within each side's region on every floorplan and the frozen outline holds only the die and core.
  A chip team that has wired to release 1.0 must move those wires. checks/pins.tsv now holds release 1.1's pin
  positions and the floorplan keeps them. That change came after this run. From release-1.1's scanned netlist it
  gave the same global placement figures as release-1.1 itself (worst slack -102.0 ps, TNS -3,213.5 ps, 53%
  utilization), and has not been taken further.
