Clean-checkout pass with the clock tree rebuild (pass-4)
========================================================

One ``make signoff`` in a fresh clone of commit 3bdb417, with build/ linked to an empty folder and
``FLOW_THREADS=8``. It carries the fixes of run pass-3 and the clock tree changes judged on pass-3's placement:
the small gated subtrees rebuilt one level deep, the balancing buffers at the root of the register tree taken out,
and macro clock chains that start at their tree point (runs/closure.rst). Before the run reached the sign-off step
the clone was brought to commit 3041249, which changed only the sign-off configuration, the pending list, the CI
targets and the picture script, none of them an input of a flow stage, so nothing was rebuilt. The flow reached the
GDS in 1 hour 44 minutes (07:55 to 09:39 UTC, detailed routing 50 minutes at a 34.3 GB peak); the sign-off run, the
rtl check on the synthesized netlist and the own scripts followed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - Clock trees and repair, ``func``
     - +16.7
     - +0.1
     - 21 gated subtrees rebuilt on 96 leaf buffers, 2 balancing buffers taken out, hang-up settled in two rounds;
       ``clk_core`` register arrival 194.9 / 293.6 / 340.6 ps at SS (min / mean / max, macros included); 5,042 hold
       buffers
   * - Hold repair in ``scan_shift``
     -
     - +6.5
     - 377 hold buffers; every ``scan_in`` path at +50.7 ps or more
   * - Clock pin slew at TT after the trees
     -
     -
     - worst 62.8 ps, 20 pins over 60 ps (placement parasitics)
   * - Global route, after repair
     - +14.7
     - +14.7
     - 2,436 hold buffers (-17.5 and -33.0 ps before the repair)
   * - Detailed route
     -
     -
     - 0 violations

Sign-off
--------

``SIGNOFF FAIL``: failed electrical; open slack, clocks and rtl. The other 23 checks passed, the routing check with
no marker. ``make rtl-synth`` passed (7 of 7 items). The own scripts pass but the offset table, which still held the
pass-2 figures and was rewritten from this run's database (``make offset-table-update RUN=pass-4``; the check then
passed on the same database).

.. list-table::
   :header-rows: 1

   * - Item
     - pass-3
     - pass-4
   * - ``func`` setup at SS / TT / FF
     - -1.9 / +145.7 / +225.8 ps
     - +23.5 / +155.3 / +230.3 ps
   * - ``func`` hold at SS / TT / FF
     - +13.6 / +6.3 / -4.7 ps
     - +20.4 / +15.7 / +2.6 ps
   * - ``scan_shift`` setup at SS
     - +5,420 ps
     - +5,441 ps
   * - ``scan_shift`` hold at SS / TT / FF
     - -13.0 / -4.6 / -4.7 ps
     - -7.5 / -4.9 / -2.1 ps (6, 1 and 1 endpoints, the playback FIFO's reset-handshake synchronizers)
   * - ``clk_core`` latest arrival at SS (own script)
     - 357.3 ps
     - 314.5 ps
   * - Sinks against their schedule, worst at SS / FF
     - 60.6 / 55.2 ps
     - 52.8 / 59.4 ps
   * - ``clk_play`` insertion at FF
     - 233.2 ps
     - 234.6 ps
   * - Host port skew
     - 52.4 ps at SS (over 44.4 ps)
     - met
   * - Clock pin slew at TT
     - 72.2 ps, 26 pins
     - 140.5 ps, 24 pins (one leaf net, ``clknet_leaf_208_clk_core_regs``)
   * - Slew
     - 321.4 ps on 6 pins
     - 337.4 ps at FF on 41 pins, all on one net of 119 loads
   * - Placed cells, cell area, utilization
     - 95,385, 13,469 um2, 54.6%
     - 94,515, 13,363 um2, 54.4%
   * - Hold buffers, SLVT share
     - 4.65%, 19.54%
     - 4.29%, 19.60%
   * - Power, IR drop
     - 146.7 mW, 0.88%
     - 146.7 mW, 0.92%
   * - Mutants, coverage
     - 100% and 90% (control), lines 100%, branches 99.3%
     - the same

What is still open
------------------

The three remaining timing and slew misses are small and local, and are what the post-route ECO is for: the
shift-mode hold on six synchronizer paths, and the one data net over the slew limit. The ECO stage (make eco) has
not yet finished a detailed route (runs/closure.rst), so neither was repaired. The clock pin slew at TT is the one
that grew: one leaf net of the register tree with 30 registers over 58 um reads 140.5 ps after routing where the
tree stage estimated at most 62.8 ps for any pin; its routed wires were not traced in this session.
