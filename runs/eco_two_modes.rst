Post-route ECO in both modes (run eco-trial-1.2)
================================================

The post-route ECO of release 1.1 timed ``scan_shift`` alone, kept no capacitance margin, and routed the whole
block again after its edits (2 h 12 min in a clean-checkout run of commit cc6888e on a slower machine). It now runs
one session a mode on the routed database's own extraction, each at SS, TT and FF, and routes only the nets that it
touches. This record is its first trial.

Database
--------

Run eco-trial-1.2 is a fresh clone of commit cc6888e (the RTL and flow of release 1.1, frozen pins), laid out with
``make gds FLOW_THREADS=8`` and stopped once ``9_route.odb`` was written. It is not a release: its RTL predates the
kept Gray pointer registers (design review DR-27). Synthesis to global route took 13:51 to 15:02 and the detailed
route 69 min (15:02 to 16:11, 0 violations). The ECO stages of the flow of commit 98a2c0e then ran on that database
from a copy of the flow files, and its second trial with the flow of commit 4a1c9e5. The first trial overwrote no database that the
second needed: both start from the same ``9_route.odb``.

How the ECO works now
---------------------

The ``scan_shift`` session sizes drivers up (and splits a net once its driver is the strongest of its kind) where a
pin's slew is over 288 ps or its capacitance over 95% of its limit at any corner, moves or splits clock pins over
58 ps, and puts delay cells in front of hold misses under 10 ps (20 ps behind a moved clock pin). The ``func``
session does the same electrical repair, sizes up the slowest cell on each path under 10 ps of setup, and repairs
hold the same way, but takes a delay cell out again where it would leave setup under its margin. The margins are
printed at the top of each session's log. New and resized cells are placed with two free sites on either side,
the incremental global route takes the touched nets, and only those lose their wires.

Both modes are timed at each corner in sessions of their own before and after the ECO, and
``flow/eco_table.py`` holds the result to the sign-off's limits (no negative setup or hold, slew and capacitance
within each pin's limit, clock pin slew at TT within 60 ps) before the fill stage may start. Shown failing on
this run's first trial below, where it stopped the flow on the clock pin slew.

Trial 1 (flow of commit 98a2c0e)
--------------------------------

.. list-table:: ECO edits
   :header-rows: 1

   * - Session
     - Edits
   * - ``scan_shift``
     - 5 drivers sized and 1 net split for slew, 10 clock pins moved, 7 clock buffers on 6 leaves, 159 delay cells
   * - ``func``
     - 1 register sized for slew, 1 buffer sized for setup (``host.row_wdata_reg[0]/D`` from 7.8 to 27.5 ps at
       SS), 2 delay cells, no setup conflict
   * - placement
     - 173 changed cells, none abutting a routed cell; 350 touched nets, the only nets without wires

The detailed route kept the wires of every other net. It took 45.9 min at a 32.8 GB peak (pin access 4.8 min),
with 804, 189, 181, 4 and 0 violations after its passes, and stopped on no DRT-1231. The first two passes,
in which the kept wires stay fixed, took 17 and 20 minutes: the router visits every region of the block in
each pass, however few nets it routes. From the third pass the router rips up nets near its violations, and the
wire comparison (``make eco-wires``) found 74 nets outside the touched list with new wires, most of them clock
trunks (``clknet_0_*``) that cross many regions. That check fails, so it stays out of the fill stage and is
listed as open.

.. list-table:: Worst figures before and after trial 1 (ps, fF; build/flow/reports/9_eco_timing.rpt)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Slew
     - Capacitance (limit 23.04)
     - Clock pin slew
   * - ``func`` SS
     - +24.3 to +24.2
     - +6.5 to +26.6
     - 332.6 to 275.7
     - 18.38
     - 212.3 to 82.6
   * - ``func`` TT
     - +164.3 to +164.2
     - +6.6 to +18.2
     - 295.5 to 258.8
     - 19.39
     - 211.8 to 80.5
   * - ``func`` FF
     - +230.7 to +231.0
     - -0.3 to +4.9
     - 310.5 to 268.7
     - 20.91
     - 216.1 to 82.0
   * - ``scan_shift`` SS
     - +5,442.3 to +5,442.2
     - -1.1 to +10.1
     - 332.6 to 275.7
     - 18.38
     -
   * - ``scan_shift`` TT
     - +5,581.6 to +5,583.2
     - +4.2 to +12.1
     - 295.5 to 258.8
     - 19.39
     -
   * - ``scan_shift`` FF
     - +5,650.0 to +5,650.0
     - -0.3 to +4.9
     - 310.5 to 268.7
     - 20.91
     -

The table failed on one item: ``MISS func TT: clock pin slew 80.5 ps``, 14 pins over 60 ps. Nine of them hang on
``gated_leaf_6_clk``, a leaf that the clock tree script builds behind a clock gate, whose name the ECO did not
take for a leaf, so it never looked at them. The other five are registers that stayed on ``clknet_leaf_210``
after its far pins went behind their own buffer; the net was routed again without those pins and came out slower
at them than the ECO had read from the old wire (up to 70.5 ps). Commit 4a1c9e5 takes the gated leaves in. The
second case has no fix yet: the ECO reads a touched leaf's slew from its wire before the edit.

Other figures from this database
--------------------------------

- Clock arrival references on ``9_route.odb`` (``make clock-figures``): schedule reference arrival 254.3 ps at SS
  and 173.7 ps at FF, ``clk_core`` mean arrival 236.2 ps and 161.6 ps; the SDC's own mean at SS, 236.17 ps. Before
  the ECO the clock figures failed on the same slow clock pins (latest arrival 352.7 ps, 16 sinks out of their
  window at SS).
- Hand-off models on ``9_route.odb``: the model writer's clock-to-output tables were up to 157.5 ps too late for
  hold at SS, 98.5 ps at TT and 64.5 ps at FF, most on ``host_in_ready``; the fitted early models read back
  within 0.1 ps of flat timing at all three corners.

Trial 2 (flow of commit 4a1c9e5)
--------------------------------

With the gated leaves taken in, the ``scan_shift`` session found 442 leaf nets instead of 346, split 7 leaves
behind 9 buffers, moved the same 10 clock pins and added 161 delay cells; the ``func`` session made the same
three changes as in trial 1. 177 changed cells were placed, none abutting a routed cell, and 357 touched nets were
routed with every other wire kept in 31.0 min (26.2 min of passes at a 33.2 GB peak; 787, 186, 182, 2 and 0
violations, no DRT-1231). The repair passes again routed 74 untouched nets again, 50 of them clock nets.

.. list-table:: After trial 2 (ps, fF)
   :header-rows: 1

   * - Mode
     - Setup SS, TT, FF
     - Hold SS, TT, FF
     - Worst slew
     - Capacitance
     - Clock pin slew SS, TT, FF
   * - ``func``
     - +24.2, +164.2, +231.0
     - +26.6, +18.2, +4.9
     - 275.7 (SS)
     - 20.91 (FF, limit 23.04)
     - 73.2, 70.5, 70.2
   * - ``scan_shift``
     - +5,442.2, +5,583.2, +5,650.0
     - +10.2, +12.1, +4.9
     - 275.7 (SS)
     - 20.91 (FF)
     -

The table failed again on clock pin slew, now 70.5 ps at TT on 6 pins, all on ``clknet_leaf_210``
(``host.do_reg_read_reg`` and five ``host.row_wdata_reg`` bits), which is the case that has no fix yet. Setup,
hold, slew and capacitance meet the sign-off's limits in both modes at every corner. Hold at FF ends at +4.9 ps,
under the ECO's 10 ps margin, and the ``scan_shift`` session's own log already gives +4.9 ps at FF after its
repair without naming an end pin that stayed under the margin. Which end pin that is, and why the repair loop left
it, was not looked into.

Not run
-------

Fill, GDS, the sign-off command and ``make handoff`` were not run on this database, since its RTL is not the
release's.
