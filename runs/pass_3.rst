Clean-checkout pass with the first closure fixes (pass-3)
=========================================================

One ``make signoff`` in a fresh clone of commit 890dd2c, with build/ linked to an empty folder and
``FLOW_THREADS=8``: the host response change of the design review's DR-19, the scan-shift hold session that times
the gated registers, SLVT clock trees with smaller leaf clusters, the stacked-macro gap and the frozen outline
(runs/closure.rst). The flow reached the GDS in 1 hour 40 minutes (06:49 to 08:29 UTC, detailed routing 49
minutes at a 34.0 GB peak), and the sign-off run and the own scripts took another 28 minutes.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - Synthesis
     -
     -
     - 85,648 cells (85,629 by the sign-off's count), 440 more than at RTL freeze for the response word index
   * - Clock trees and repair, ``func``
     - +10.9
     - +7.5
     - 5,248 hold buffers; ``clk_core`` register arrival 207.3 / 329.4 / 367.6 ps (min / mean / max at SS); the macro
       hang-up had not settled after five rounds
   * - Hold repair in ``scan_shift``
     -
     - +7.4 (was -199.5)
     - 377 hold buffers; every ``scan_in`` path at +47.9 ps or more
   * - Clock pin slew at TT after the trees
     -
     -
     - worst 59.4 ps, none over 60 ps (placement parasitics)
   * - Global route, after repair
     - +15.7
     - +13.8
     - 2,961 hold buffers (-60.6 and -37.4 ps before the repair)
   * - Detailed route
     -
     -
     - 0 violations

Sign-off
--------

``SIGNOFF FAIL``: failed routing (only because the pending row for the router marker had nothing under it any more;
the row is removed) and electrical; open rtl, slack and clocks. Every other check passed, mutants 100% of the drawn
set and 90% of the control set, lines 100%, branches 99.3%.

.. list-table::
   :header-rows: 1

   * - Item
     - pass-2
     - pass-3
   * - ``func`` setup at SS
     - -7.1 ps (``host_out_ready``)
     - -1.9 ps, 1 endpoint (``gen_target[1].delay.sample1_reg[0]`` to a cosine register)
   * - ``func`` hold at FF
     - +0.5 ps
     - -4.7 ps, 19 endpoints (writes into a playback FIFO macro)
   * - ``scan_shift`` hold at SS
     - -74.5 ps, 13 endpoints (``scan_in``)
     - -13.0 ps, 8 endpoints (``play_sync`` to ``playback_port.sync_reg``); no ``scan_in`` path fails
   * - Clock pin slew at TT
     - 99.3 ps, 38 pins
     - 72.2 ps, 26 pins (``gen_target[3].synth.phases_b_reg[104]``, a gated leaf of the tree builder)
   * - Host port skew at SS
     - 31.3 ps
     - 52.4 ps against 44.4 ps (``host.in_word_reg[1]`` 52 ps after the mean)
   * - Slew
     - met
     - 321.4 ps against 320 ps on 6 pins of ``host.row_wdata[5]``, which now also feeds the response word mux
   * - Router markers
     - 1
     - 0
   * - Power, IR drop
     - 143.8 mW, 0.84%
     - 146.7 mW, 0.88%
   * - Placed cells, cell area, utilization
     - 95,098, 13,403 um2, 54.5%
     - 95,385, 13,469 um2, 54.6%

The own scripts: the scan shift simulation, the four-state simulation, the cell mix (SLVT 19.54%, hold buffers
4.65%) and the floorplan figures pass. The clock figures miss the insertion target, with the latest ``clk_core``
arrival 357.3 ps at SS against 350 ps (every sink within 80 ps of its schedule, worst 60.6 ps). The offset table
failed because doc/clock_offsets.rst still held the pass-2 figures; it is rewritten only from the run whose
database is released.

What followed
-------------

The tree stage showed why the insertion was still high (runs/closure.rst): the small gated subtrees stayed four
levels deep and the macro chains loaded the tree nets. Both were fixed in commit 3bdb417 and judged on this run's
placement before run pass-4. The remaining slack, slew and skew misses are small and are for the post-route ECO.
