Closure of the misses of run pass-2
===================================

Run pass-2 (``make signoff`` from a clean checkout of the frozen RTL, commit bb92557, runs/pass_2.rst) left
slack, clocks, routing and rtl open, and the own clock-figures script missed the insertion target. Each class
below was traced to its cause in the reports, fixed there, and judged at the stage where it shows (clock trees or
floorplan) on the pass-2 and pass-3 databases before the next full run. The figures after the fix come from run
pass-4 (``make signoff`` from a clean checkout of commit 3bdb417, runs/pass_4.rst); run pass-3 (commit 890dd2c)
carried the first round of fixes.

.. list-table::
   :header-rows: 1

   * - Class
     - Before (pass-2)
     - Cause
     - Fix
     - Stage trial
     - After (pass-4)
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
     - no ``scan_in`` path fails; -7.5 ps at SS on 6 playback FIFO synchronizer paths (pass-3: -13.0 ps)
   * - Clock pin slew at TT
     - 99.3 ps on 38 pins
     - leaf clusters of 40 registers within 80 um
     - clusters of 30 within 60 um, macro chains end at the macro, TT report after the trees
     - worst 52.2 ps (placement parasitics)
     - 140.5 ps on 24 pins of one leaf net (pass-3: 72.2 ps on 26 pins): not closed
   * - ``clk_core`` insertion
     - 382.6 ps latest arrival at SS
     - gated subtrees up to four levels deep, balanced by two delay buffers on the ungated tree; LVT buffers;
       macro chains loading the tree nets
     - SLVT clock gates and tree buffers; small gated subtrees rebuilt one level deep; chains start at their point
     - 407.6 to 330.7 ps at the tree stage (placement parasitics)
     - 314.5 ps latest arrival at SS (pass-3: 357.3 ps)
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
     - final database: open as a tool fault; synthesized netlist: PASS (pass-4)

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

The ECO stage (``make eco``, ``flow/eco.tcl``) times the routed database as the sign-off does: it extracts with the
sign-off's rules and cut resistances, and reads clock-gate views without the condition on the gate's falling arc
that makes OpenSTA pass no clock while ``scan_en`` holds the test enable at 1. On the pass-2 database its timing
equalled the sign-off's (scan_shift hold -74.54 ps at SS, -52.23 ps at FF). It placed 15 delay cells with every
other cell locked, and the incremental global route left the wires of 97,192 of 97,206 nets as they were. The
detailed route (trial eco-4) did not finish: in its first two passes it routes only the nets without wires, but
from its third it rips up every net around a violation, and it stopped there with DRT-1231 on an untouched net and
220 violations left; a second try was killed for memory beside a full route. So a detailed ECO route costs about a
full route here (35 GB, about 50 minutes) and leaves untouched nets rerouted near violations. The stage stays out
of the GDS chain until one route has been seen through; the remaining shift-mode hold and slew misses of pass-4
are its first work.

What is still open
------------------

- The clock pin slew at TT (three attempts, runs pass-2 to pass-4 and trial C20).
- The shift-mode hold on six synchronizer paths and one data net over the slew limit, for the ECO.
- The rtl check on the final database, as a fault of the check, with the check on the synthesized netlist and equiv
  standing in.
