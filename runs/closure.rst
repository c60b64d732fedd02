Closure of the misses of run pass-2
===================================

Run pass-2 (``make signoff`` from a clean checkout of the frozen RTL, commit bb92557, runs/pass_2.rst) left
slack, clocks, routing and rtl open, and the own clock-figures script missed the insertion target. Each class
below was traced to its cause in the reports, fixed there, and judged at the stage where it shows (clock trees or
floorplan) on the pass-2 and pass-3 databases before the next full run. The figures after the fix come from run
pass-4 (``make signoff`` from a clean checkout of commit 3bdb417, runs/pass_4.rst) for the classes closed before
routing, and from run release-1.0 (runs/release_1_0.rst) for those that the post-route ECO closed; run pass-3
(commit 890dd2c) carried the first round of fixes.

.. list-table::
   :header-rows: 1

   * - Class
     - Before (pass-2)
     - Cause
     - Fix
     - Stage trial
     - After
   * - Setup in ``func``
     - -7.1 ps at SS, 1 endpoint (``host_out_ready`` to ``host.row_wdata_reg[18]``)
     - the ready input, 400 ps into the cycle, steered the enable of the 256-bit staging register
     - RTL: response words sent in place by a word index (design review DR-19)
     - bench 17 of 17
     - met: +23.5 ps at SS, +230.3 ps at FF (pass-3: -1.9 ps on an internal path)
   * - Hold in ``scan_shift``
     - -74.5 ps at SS on 13 paths (9 from ``scan_in`` ports, ``play_sync`` and three playback FIFO synchronizers),
       -52.2 ps at FF
     - gated chain heads untimed in the flow's shift session
     - ``scan_en`` free in that session, SDC read after the wire estimate, 40 ps margin on the scan inputs
     - flow view -71.3 ps on pass-2 with the sign-off's parasitics; trial: every ``scan_in`` at +41 ps or more
     - pass-4: no ``scan_in`` path fails, -7.5 ps at SS on 6 playback FIFO synchronizer paths (pass-3: -13.0 ps);
       release-1.0 after the post-route ECO's delay cells: met, +9.0 / +12.0 / +3.8 ps at SS / TT / FF
   * - Clock pin slew at TT
     - 99.3 ps on 38 pins
     - leaf clusters of 40 registers within 80 um
     - clusters of 30 within 60 um, macro chains end at the macro, TT report after the trees
     - worst 52.2 ps (placement parasitics)
     - pass-4: 140.5 ps on 24 pins of one leaf net (pass-3: 72.2 ps on 26 pins); release-1.0 after the
       post-route ECO moved or buffered the far registers of four leaves: met, 58.0 ps, none over
   * - ``clk_core`` insertion
     - 382.6 ps latest arrival at SS
     - gated subtrees up to four levels deep, balanced by two delay buffers on the ungated tree; LVT buffers;
       macro chains loading the tree nets
     - SLVT clock gates and tree buffers; small gated subtrees rebuilt one level deep; chains start at their point
     - 407.6 to 330.7 ps at the tree stage (placement parasitics)
     - 314.5 ps latest arrival at SS in pass-4 (pass-3: 357.3 ps), 312.1 ps in release-1.0
   * - Router marker
     - 1 (M4 spacing between the tracker history RAMs)
     - a read pin 48 nm from the edge of a macro stacked flush on another, where M4 needs 72 nm beside wide metal
     - a 48 nm gap where pins need it; the floorplan check holds the rule
     - the check fails on the pass-2 floorplan and passes on the new one
     - 0 markers (pass-3 and pass-4)
   * - rtl
     - 2 registers differ, 735 unmatched, 115 undecided
     - a fault of the check: it loses its register pairing once the resizer has edited the netlist
     - the check also runs on the synthesized netlist (make rtl-synth); equiv carries the proof to the final one
     - passes on 1_synth.v, 2_scan and 3_floorplan of pass-2; fails from 5_global_place on
     - final database: open as a tool fault; synthesized netlist: PASS (pass-4 and release-1.0)
   * - Slew (new in pass-4)
     - pass-3: 321.4 ps on 6 pins; pass-4: 337.4 ps at FF on 41 pins of one net
     - a BUFx10 driving 119 loads, where the slew comes from the wire and the loads, so even a BUFx24 leaves
       325 ps at FF
     - post-route ECO: drivers sized up a step at a time, then the far half of the loads behind a second buffer
     - on pass-4's routed database: net6453 sized to BUFx24 and split, 0 drivers over 288 ps (placement step)
     - met in release-1.0: worst 275.7 ps at SS

Setup on the host ready input
-----------------------------

The failing path in pass-2 ran from the input port through the response sequencer to the enable of every bit of
``host.row_wdata``, which both collects request words and shifted response words out. The port's budget leaves
488.9 ps of the cycle, and the fanout tree to 256 flops and their enable muxes used all of it. Response words are
now taken from the staging register in place, selected by a 3-bit word index, and only request words shift it. The
ready input loads the 32-bit output word, the index, the word count and the state, and nothing else. The other host
inputs already load only a register (``host_in_data``) or a handful of control flops (``host_in_valid``). The
ports behave exactly as before, cycle for cycle, so the interface, the model and the bench did not change.

Scan input hold
---------------

The sign-off times the path from ``scan_in[8]`` to the first flop of its chain with a clock that arrives 72 ps after
the register that the input budget refers to, through a clock gate:

.. code-block:: text

      234.9 ^ gen_target[1].table_ram.gate.icg/GCLK (ICGx2_ASAP7_75t_R)
      361.2 ^ gen_target[1].table_ram.pending_phases_reg[0]/CLK (SDFHx1_ASAP7_75t_L)
      -74.5   slack (VIOLATED)

The flow's shift-mode session read the same path as unconstrained. In ``scan_shift`` the SDC holds ``scan_en`` at 1
by case analysis, and OpenSTA passes no clock edge through a clock gate whose test enable is constant, so every
register behind a gate had no clock in that session and its hold repair never saw these paths:

.. code-block:: text

   Endpoint: gen_target[1].table_ram.pending_phases_reg[0]
             (rising edge-triggered flip-flop)
   Path Group: unconstrained

With ``scan_en`` left free in the flow's session, the pass-2 routed database and the sign-off's own parasitics give
-71.3 ps on the same path, 3.2 ps from the sign-off. The SDC is also read after the wires are estimated now, so
that the budget's reference register is chosen with its clock wires (it was chosen on a timing without them).
The scan inputs keep 40 ps of hold margin, made of delay cells ahead of the chain heads, since the clock arrivals
still move after routing and shift setup has more than 4 ns to spare. On the pass-2 clock-tree database the stage
placed 411 hold buffers and one delay cell on 13 of the 16 scan inputs, and every ``scan_in`` path ended at +41.1 ps
or more.

Clock pin slew and insertion
----------------------------

The tree builder clusters the sinks of a net only when it has more than 200, so the gates of the echo-synthesis
phase registers (192 each), the tracker ring (144) and the delay lines (34 to 42) got H-trees with leaves of at most
15 registers, up to four buffer levels below the gate. The ungated register tree then took two balancing buffers
at its root (85 ps at SS) to meet them. The clock gates were RVT and the tree buffers LVT. Trials on the pass-2
placement (T4 to T6) and the pass-3 placement (R1, R2), each a copy of ``flow/cts.tcl`` or the flow's own:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - ``clk_core`` register arrival at SS, min / mean / max (ps)
     - Setup before repair (ps)
   * - pass-2
     - none
     - 265.3 / 372.0 / 407.6
     - -43.6
   * - T4
     - SLVT gates and buffers, clusters of 30 within 60 um
     - 206.5 / 312.8 / 349.0
     - +14.9
   * - T5
     - SLVT gates and buffers, clusters of 40 within 80 um
     - 199.3 / 315.2 / 348.1
     - +14.6
   * - T6
     - T4, with each macro chain's last buffer at the macro
     - 202.8 / 320.4 / 352.5
     - +6.1
   * - pass-3
     - T6 on the pass-3 placement (the flow of commit 890dd2c)
     - 207.3 / 329.4 / 367.6
     - -13.7
   * - L30
     - pass-3 with H-tree leaves of up to 30 sinks (``setNumMaxLeafSinks``)
     - 176.9 / 328.8 / 379.5
     - -25.6
   * - R1
     - pass-3 with the small gated subtrees rebuilt one level deep and the balancing buffers taken out
     - 187.7 / 298.7 / 342.1
     - -11.8
   * - R2 (the flow)
     - R1, with each macro chain starting at its tree point and settling on its best point
     - 191.7 / 286.7 / 330.7
     - -10.2
   * - C20
     - R2 with leaf clusters of 20 within 40 um, for the gated rebuild too
     - 194.1 / 304.0 / 375.6
     - -34.2

The minimum of each row is a memory clock pin, since the report counts the macros. T4 left four macro clock pins at
60 to 65 ps at TT, at the end of chain wires up to 50 um long; with the last buffer at the macro (T6) the worst
clock pin slew at TT was 52.2 ps. In pass-3 the register mean rose from 300.4 ps before the macros were hung to
329.4 ps after: each chain's first buffer stood up to 50 um from its tree point, and that wire loaded a tree net
above thousands of registers. In R2 a chain starts with a buffer at the tree point and ends with one at the macro,
and the mean moves by 6 ps. The hang-up rounds of pass-3 had not settled (13 chains moved in the fifth round); R2's
settled in three and took six chains back to their best point. R2's worst clock pin slew at TT is 57.4 ps
(placement parasitics). The far delay-line banks still arrive up to 69 ps after their target of 80 ps early, since
a chain of two buffers or more from the earliest usable tree point cannot reach them sooner; every sink stays
within 80 ps of its schedule.

Smaller leaf clusters trade insertion for slew. C20 on the pass-4 placement put every clock pin but one under 60 ps
at TT (one at 136.0 ps, at a leaf buffer that legalization moved away from its registers), but the extra leaves
raised the latest arrival to 375.6 ps. The flow keeps clusters of 30 within 60 um. Routed clock wires read higher
than the placement estimate: in pass-3 the worst TT clock pin slew rose from 59.4 ps at the tree stage to 72.2 ps
at sign-off.

The pass-4 miss was traced on its routed database with the sign-off's TT parasitics. Four leaf nets of the
ungated ``clk_core`` tree have pins over 60 ps, and each has a few registers far from the rest of its cluster:

.. list-table::
   :header-rows: 1

   * - Leaf net
     - Far registers
     - Distance from the leaf buffer
     - Routed wire
     - Worst pin at TT
   * - ``clknet_leaf_208_clk_core_regs``
     - 3 echo-synthesis registers of target 3
     - 45 um
     - 41 um M2, 73 um M3, 33 um M4
     - 140.5 ps (the 27 near pins 45 to 66 ps)
   * - ``clknet_leaf_224_clk_core_regs``
     - ``host.row_wdata_reg[5]``, ``[7]``
     - 50 um
     - 38 um M2, 69 um M3, 31 um M4, 28 um M5 and M6
     - 132.7 ps
   * - ``clknet_leaf_222_clk_core_regs``
     - 9 bits of ``host.row_wdata``
     - 42 to 50 um
     - 15 um M2, 62 um M3, 58 um M4
     - 113.4 ps
   * - ``clknet_leaf_209_clk_core_regs``
     - 7 host control registers
     - 35 to 39 um
     - 49 um M2, 43 um M3, 28 um M4
     - 59.2 ps

The flow gives the clock nets M5 and M6, and in the routed database the trunk nets use them (4.2 of the 5.1 mm of
the 84 trunk nets). The leaf nets, which reach an M1 pin on every register, run on M2 and M3 (3.4 of 3.6 mm on
the first 100 leaves), while the tree stage estimates every clock wire on M5. On
leaf 208 the far registers' clock arrives 47 ps after the leaf buffer's output (303.1 ps against 256.1 ps at SS),
and the estimate at the tree stage gave the same pins 62.8 ps. The fix is in the post-route ECO below, which sees
the routed slews. The flow's TT report after the trees still uses the M5 estimate and so reads low on leaves.

Router marker
-------------

The marker of pass-2 lay between the M4 pin ``read_data[0]`` of one tracker history RAM and the obstruction of the
RAM stacked flush below it. The pin's shape starts 48 nm above the macro's bottom edge, and the technology asks
72 nm between minimum-width M4 and wide metal such as a macro obstruction. ``flow/macros.py`` now leaves a gap
between stacked macros where a pin needs it (48 nm for the history RAMs, on the M4 pitch), and
``flow/check_floorplan.py`` checks every pair of stacked macros for it. The check fails on the pass-2 floorplan
(``pins 0.048 um from the other's edge, at least 0.072``) and passes on the new one.

Post-route ECO
--------------

The ECO stage (``flow/eco.tcl``, ``make eco``) times the routed database as the sign-off does: it extracts with the
sign-off's rules and cut resistances, loads SS, TT and FF, and reads clock-gate views without the condition on the
gate's falling arc that makes OpenSTA pass no clock while ``scan_en`` holds the test enable at 1. On the pass-2
database its timing equalled the sign-off's (``scan_shift`` hold -74.54 ps at SS, -52.23 ps at FF). In one session
it then makes three kinds of change, with every other cell locked:

- Slew. The driver of each net with a pin over 288 ps (10% under the limit) at any corner is sized up one step at a
  time. On pass-4's net6453 even a BUFx24 left 325 ps at FF, since the slew there comes from the wire and the 119
  loads, so a net whose driver is already the strongest of its kind gives the far half of its loads a second
  buffer.
- Clock pin slew. On each leaf with a pin over 60 ps (read over all corners, which is the SS figure), a pin moves to
  a leaf of the same tree at least 10 um nearer whose sinks arrive within 10 ps of it, so no path gains or loses
  more than that. Pins over the limit more than 20 um from their leaf buffer that can't move get a BUFx4f SLVT
  buffer of their own at their centre.
- Hold in ``scan_shift``. Delay cells go ahead of every end pin under 10 ps, up to four a pin.

Two trials on pass-4's routed database kept the wires of every net the ECO had not touched, as eco-4 had on
pass-2. Trial eco-5 (an earlier draft of the clock move, 35 pins moved, 21 delay cells, 496 nets without wires)
routed 14 minutes for each of the router's first two passes (1,642 and 228 violations, 32.2 GB) and stopped at
the start of the third with DRT-1231 on ``gen_target[2].synth.phases_a_reg[39]/D``, a pin of a net it had not
touched, after 32 minutes. The stage's retry removes that net's wires and starts again, which costs the same half
hour for each such stop, and the retry was stopped. The router reads the kept wires as its own and rips them up near each violation
from its third pass, so keeping them saves little here. The detailed route of the ECO now removes every signal
wire and routes the whole block again from the global route guides, updated for the changed nets by the
incremental global route. That is a full detailed route (about 50 minutes, 34 GB). With ``ECO_KEEP_WIRES=1`` the
stage still keeps them and retries after each DRT-1231 stop.

In run release-1.0 the stage found ``scan_shift`` hold at -18.0 ps at SS and -12.0 ps at FF on that run's routed
database, sized 6 cells and split one net for slew, moved 1 clock pin and put the far registers of 4 leaves (35
pins) behind their own buffers, and added 126 delay cells. Its detailed route took 45 min 45 s at a 32.8 GB peak
and ended with no violation. The sign-off then passed slack, clocks and electrical (runs/release_1_0.rst).

What is still open
------------------

Run release-1.0 closed every class above but one. The rtl check on the final database stays open as a fault of
the check, with the check on the synthesized netlist and equiv standing in (signoff/pending). The flow's TT clock
pin slew report after the trees still estimates leaf wires on M5, so it reads low on leaves; the ECO repairs what
routing shows.

Run release-1.1 laid out the RTL with the playback realignment. Its second post-route ECO left a hold miss of 0.08
ps at FF, a port skew of 48.7 ps and one slew of 361.2 ps, all from where the ECO put new cells: one clock buffer
at the centre of eight spread registers, and a delay cell at a macro's origin. The third ECO groups a leaf's far
pins before it splits them, gives registers on moved clock pins a hold margin of 20 ps, and places delay cells at
their end pin. After it the sign-off passed every check but rtl, which stays open as above (``SIGNOFF OPEN``,
runs/release_1_1.rst).
