Release 1.1 (run release-1.1)
=============================

One ``make gds``, ``make signoff`` and ``make handoff`` in a fresh clone of commit 8bd2ef8, with build/ linked to an
empty folder and ``FLOW_THREADS=8``. The RTL is that of release 1.0 with the playback realignment at marked beats
(design review DR-14 and DR-20 to DR-26). The post-route ECO stopped once on a fault of its own (below), and the
clone was brought to commit 2e86bc3, which changes only flow/eco.tcl; the content stamps showed no earlier stage
rebuilt, so the release's flow is that of commit 2e86bc3.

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
   * - ``make handoff``
     - 00:42 to 00:59
     - beside the sign-off run, 4 threads; every view read back

Post-route ECO
--------------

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

Sign-off
--------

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

Causes
------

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
wires, misses by 0.08 ps at FF. The fix is not written yet: the split must take only pins that lie together, and
the hold repair must time paths through moved or split clock pins with margin for their wires.

Own scripts
-----------

``make rtl-synth`` passed, 7 of 7 items. Every own script passed except the offset table. The offset table still
holds release-1.0's figures (``doc/clock_offsets.rst differs from the table of build/flow/results/final.odb``) and
is not rewritten from a run that is not a release.

.. list-table::
   :header-rows: 1

   * - Script
     - Figure
   * - cell mix
     - SLVT 22.33% of standard cells (at most 35%); 7,921 hold buffers, 4.30% of cell area (under 10%)
   * - floorplan figures
     - starting utilization 52.13%, die and core equal to the frozen outline
   * - clock figures
     - ``clk_core`` latest arrival 311.2 ps at SS (at most 350); every sink within 80 ps of its schedule (worst
       55.9 ps at SS, 60.6 ps at FF); ``clk_play`` insertion 229.8 ps at FF; ``clk_cap`` 70.7 ps
   * - scan shift and four-state simulations
     - pass

What failed or went unchecked
-----------------------------

- Four checks of the sign-off fail, listed above and in signoff/pending. The ECO must run again (about an hour with
  its detailed route) with both fixes, then the sign-off.
- rtl stays open as a fault of the check (signoff/pending).
- The offset table and the integration guide still hold release-1.0's figures; they are refreshed only from a
  release that passes.
- ``make handoff`` wrote and read back every view of this database; the views are not a release.
