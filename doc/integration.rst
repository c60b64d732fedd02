Echo emulator integration notes
===============================

The echo emulator is a hard block, ``echo_emulator``, of 287.442 x 181.440 um in ASAP7. Each instance takes the
four transmit-monitor channels on its west side, serves four of the tester's receive channels on its east side
and is configured by the host on its south side. You place four instances on the chip, one for each group of
four receive channels. The block runs at 1.125 GHz (888.9 ps) at SS, 0.63 V, 100 C, with three asynchronous
clocks and a 100 MHz scan shift mode.

The figures here come from run release-1.3, the routed database of a clean checkout (runs/release_1_3.rst). Its
sign-off ends with ``SIGNOFF OPEN``, because the sign-off command finds no miss but in the check against the RTL,
which stays open as a fault of the check itself. The block is therefore not signed off (section *Limitations*).
``make handoff`` writes the views into build/handoff and lists them in its manifest.

Placing the block
-----------------

The abstract is the block outline with its pins on the edges and the obstructions of each layer. The pins are
on M4 on the west and east edges and on M5 on the south edge, as the table gives them (pin centres, block in R0).
Nothing is pinned on the north edge.
The pins are frozen at release 1.1's positions, and all 399 pins of release 1.3, in its abstract and in its final
DEF, have the layer, centre and size that the frozen pin table gives them.

.. list-table:: Pins by side (run release-1.3)
   :header-rows: 1

   * - Side
     - Ports
     - Pins
     - Layer
     - Span (um)
   * - west
     - ``clk_cap``, ``rst_cap_n``, ``cap_valid``, ``cap_sync``, ``cap_data[127:0]``
     - 132
     - M4
     - y 43.8 to 92.8
   * - east
     - ``clk_play``, ``rst_play_n``, ``play_sync``, ``play_valid``, ``play_data[159:0]``
     - 164
     - M4
     - y 11.9 to 72.3
   * - south
     - ``clk_core``, ``rst_core_n``, ``host_in_*``, ``host_out_*``
     - 70
     - M5
     - x 139.5 to 151.3
   * - south, west of the host
     - ``scan_en``, ``scan_in[15:0]``
     - 17
     - M5
     - x 127.5 to 129.1
   * - south, east of the host
     - ``scan_out[15:0]``
     - 16
     - M5
     - x 151.9 to 153.4

The block routes signals on M2 to M7, and the abstract obstructs the metal that it uses on each layer. Route
chip wires across the block on M8 and above.

Keep-out for the playback PLL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The northeast corner of the core is kept free for the playback PLL: a square of 35.64 um (a fifth of the core
height, rounded up to whole rows) from (249.642, 143.640) to the core corner at (285.282, 179.280). It holds no
cell, tap or rail of the block, and no wire or via below M5. Only the block's M5 and M6 supply straps and their
vias cross it. The abstract obstructs M1 to M4 over the square out to the block edge, so that your router keeps
out of it below M5 as well. The playback pins stand below the square.

Port timing
-----------

Every input is assumed to be driven by ``BUFx4_ASAP7_75t_R`` and every output to load 4 fF. The converter ports
are timed against their own clock pin, because the converter data travels with its clock. The host ports are
timed against the ``clk_core`` mean arrival, which is the mean over every ``clk_core`` register of its arrival
midway between early and late. You balance the host-side neighbours to that arrival (section *Clocks*).

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Reference
     - Budget
   * - ``cap_valid``, ``cap_sync``, ``cap_data``
     - ``clk_cap``
     - ``clk_cap`` pin
     - input delay 1.8 ns max, 0.4 ns min
   * - ``play_sync``
     - ``clk_play``
     - ``clk_play`` pin
     - input delay 1.8 ns max, 0.4 ns min
   * - ``play_valid``, ``play_data``
     - ``clk_play``
     - ``clk_play`` pin
     - output delay 1.6 ns max, -0.2 ns min (0.2 ns hold)
   * - ``host_in_valid``, ``host_in_data``, ``host_out_ready``
     - ``clk_core``
     - ``clk_core`` mean arrival
     - input delay 400 ps max, 0 ps min
   * - ``host_in_ready``, ``host_out_valid``, ``host_out_data``
     - ``clk_core``
     - ``clk_core`` mean arrival
     - output delay 360 ps max, 0 ps min
   * - ``rst_core_n``, ``rst_cap_n``, ``rst_play_n``
     - none
     -
     - asynchronous, at most 888.9 ps to the synchronizer, no hold check
   * - ``scan_in``, ``scan_out``
     - none
     -
     - at most 888.9 ps, no hold check, timed in ``scan_shift``
   * - ``scan_en``
     - none
     -
     - held at 0

The integrator's constraints state the host budgets as numbers against the ``clk_core`` pin. A budget counts from
the host reference register, the register nearest the ``clk_core`` mean arrival at that corner, at its late
arrival for setup and its early arrival for hold, as the block's own constraints do with a reference pin.

.. list-table:: Host budgets against the ``clk_core`` pin (ps, run release-1.3)
   :header-rows: 1

   * - Corner
     - ``clk_core`` mean arrival
     - Host reference register, early and late
     - Input ``-max``
     - Input ``-min``
     - Output ``-max``
     - Output ``-min``
   * - SS
     - 240.4
     - 222.7, 258.3
     - 658.3
     - 222.7
     - 101.7
     - -222.7
   * - TT
     - 189.4
     - 174.9, 203.8
     - 603.8
     - 174.9
     - 156.2
     - -174.9
   * - FF
     - 164.9
     - 152.0, 177.8
     - 577.8
     - 152.0
     - 182.2
     - -152.0

Clocks
------

.. list-table:: Mean arrival of each clock over its registers, from the clock pin (ps, run release-1.3)
   :header-rows: 1

   * - Clock
     - Period
     - Registers
     - Mean at SS
     - Mean at TT
     - Mean at FF
     - Range of registers at SS, midway
   * - ``clk_core``
     - 888.9 ps
     - 12,103
     - 240.4
     - 189.4
     - 164.9
     - 211.9 to 293.7
   * - ``clk_cap``
     - 4.0 ns
     - 178
     - 93.7
     - 72.4
     - 62.3
     - 87.4 to 99.0
   * - ``clk_play``
     - 4.0 ns
     - 212
     - 367.7
     - 267.0
     - 213.0
     - 363.6 to 370.8

``clk_core`` comes from the chip PLL to the south pin, with 27 ps of setup and 8 ps of hold uncertainty. The
published insertion is the ``clk_core`` mean arrival: 240.4 ps at SS, 189.4 ps at TT and 164.9 ps at FF. Balance
your registers that drive and take the host ports to that arrival at each corner. Inside the block, the memory
macros are clocked up to 80 ps before the schedule reference arrival, which is the mean late arrival of the
registers and so lies later than the ``clk_core`` mean arrival (doc/clock_offsets.rst). The host ports do not see
these offsets.

``clk_cap`` is forwarded with the capture data, so route it beside ``cap_data``: at the block's pins the data
must change no earlier than 0.4 ns and settle no later than 1.8 ns after the ``clk_cap`` edge. ``clk_play`` comes
from the playback converter PLL. Its tree inside the block starts with a chain of delay cells, so that the
playback outputs hold 0.2 ns after the ``clk_play`` edge at the pin (they change from 244.1 ps at FF), and the
1.6 ns output budget absorbs that insertion. Give ``clk_cap`` and ``clk_play`` one frequency
reference, because the FIFOs absorb only a small drift between them. Each slip either drops a beat or stops
playback until the start fill is reached again, and is counted in the status registers.

Resets
------

Each clock domain has its own active-low reset. Each reset enters the block through a synchronizer of its own
domain, which asserts and releases on its clock, so the clocks must run while a reset is held. You can release
the three resets in any order, because each two-clock FIFO is reset as a whole by a handshake, and neither of its
sides resumes while the other is in reset.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum low time
     - Effect
   * - ``rst_core_n``
     - ``clk_core``
     - 24 ``clk_core`` cycles (21.3 ns)
     - Clears the core, its registers and both FIFOs. Table rows are kept
   * - ``rst_cap_n``
     - ``clk_cap``
     - 3 ``clk_cap`` cycles
     - Resets the capture port and the capture FIFO
   * - ``rst_play_n``
     - ``clk_play``
     - 3 ``clk_play`` cycles
     - Resets the playback reader and the playback FIFO

The minimum lengths assume the 4.0 ns converter clocks. A converter clock faster than 3.6 ns needs a fourth cycle
of its own reset, and a slower one a longer ``rst_core_n``. While ``rst_core_n`` is low, ``host_in_ready`` is
low, and a packet in progress is lost without a response.

Start strobes across the four instances
---------------------------------------

``cap_sync`` and ``play_sync`` align the four instances, so that they present the same sample index on the same
``clk_play`` cycle. Drive each from one source and fan it out to the four instances as you route ``cap_data`` and
``play_data``: ``cap_sync`` is sampled on ``clk_cap`` and ``play_sync`` on ``clk_play``, each within the 0.4 to
1.8 ns window at every instance.

1. Release the resets, then wait until the last of ``rst_core_n``, ``rst_cap_n`` and ``rst_play_n`` has been high
   for 8 ``clk_cap`` cycles (32 ns) in every instance.
2. Send the first beat of the stream with ``cap_valid`` and ``cap_sync`` high, in the same ``clk_cap`` cycle at
   all four instances. Every instance flags that beat.
3. Pulse ``play_sync`` high for one ``clk_play`` cycle between 100 ns and 256 ns after that beat. Every instance
   registers the pulse and starts playback at the next edge, at the flagged beat. At the reset values the start
   fill takes under 60 ns from the ``cap_sync`` beat.

To realign the instances later, send a marked beat: ``cap_sync`` high on one beat after a beat with ``cap_sync``
low, at least 64 beats after the previous one, and pulse ``play_sync`` in the same window after it. An idle reader
waits at the marked beat, and a running reader plays on through it. The events that need a new start are:

.. list-table::
   :header-rows: 1

   * - Event
     - What to send
   * - ``rst_core_n`` or ``rst_cap_n``, with or without ``rst_play_n``
     - Steps 1 to 3. The readers stop within 10 ``clk_play`` cycles of the capture reset and play nothing of the
       old stream after that
   * - ``rst_play_n`` alone
     - A marked beat at least 4 ``clk_play`` cycles after ``rst_play_n`` has ended in every instance, then
       ``play_sync``
   * - A capture pause after which every reader has run dry
     - A marked beat on the first beat after the pause, then ``play_sync``
   * - A slip: ``PLAY_UNDERRUN`` or ``PLAY_OVERFLOW`` in any instance, or ``play_valid`` low in one instance while
       another plays
     - ``rst_play_n`` in every instance, then as after ``rst_play_n`` alone

A reset of one instance alone needs the recovery of a slip. If you tie ``play_sync`` high, each instance starts on
its own and the four are no longer aligned.

Scan
----

The block has 16 scan chains, stitched by placement, that you shift at 100 MHz. In ``scan_shift`` the tester
drives the shift clock onto ``clk_core``, ``clk_cap`` and ``clk_play``, holds ``scan_en`` high and every reset
high. ``scan_en`` also opens every clock gate. The scan flops have an inverting output, so a chain of odd length
returns its input inverted.

.. list-table:: Scan chains (run release-1.3)
   :header-rows: 1

   * - Chains
     - Clock in ``func``
     - Flops
     - ``scan_out`` after the last flop
   * - 0
     - ``clk_cap``
     - 175
     - inverted
   * - 1
     - ``clk_play``
     - 209
     - inverted
   * - 2, 4, 6 to 11, 14, 15
     - ``clk_core``
     - 864 each
     - as shifted in
   * - 3, 5, 12, 13
     - ``clk_core``
     - 865 each
     - inverted

The longest chain takes 865 shift cycles (8.65 us). The scan ports and the functional ports have 4 ns each way
against the mean arrival of the shift clock, taken as for ``clk_core`` midway between early and late over every
register, which is 240.5 ps at SS, 189.0 ps at TT and 164.2 ps at FF. Reset
synchronizers are not scanned.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Its grid has M1 and M2 rails of 0.018 um on every
row, M5 straps of 0.12 um and M6 straps of 0.288 um, each net at a pitch of 5.4 um, and M4 to M5 vias over the
supply pins of every memory macro. The supply pins are the M6 straps: 33 for each net, running east to west over
the whole core from x 2.16 to 285.282 um. Connect the chip grid to every M6 strap from M7 or above. The M5 and M6
straps cross the keep-out, while the rails stop at its edge.

The static IR drop inside the block, fed at its M6 pins, was 0.92% (6.42 mV) on ``VDD`` and 0.84% (5.86 mV) on
``VSS`` in run release-1.3, against the block's share of 2% per rail. Your grid's drop down to the M6 straps adds
to it. That run took 147.2 mW at the typical corner from the bench workload, of which 104.0 mW is in the memory
macros: 63.5 mW from their timing views and 40.5 mW of assumed power (2.5 mW for each 256x64 and 64x256, 1.5 mW
for each other).

Views
-----

``make handoff`` writes every view from the final database into build/handoff, reads each one back and then
writes MANIFEST.tsv with the file, view, corner, mode, size and the command that wrote it. The final database
includes the flow's post-route ECO on the routed database, and so does every view. In run release-1.3 the ECO
ran once, first in ``scan_shift`` and then in ``func``. It added 118 delay cells for hold, 106 of them in
``scan_shift``, and resized 1 cell and split 1 net for slew. For clock pin slew it moved 17 clock pins to nearer
leaves of the ``clk_core`` tree and split 7 leaf nets, putting 72 registers that lie together behind 9 new
buffers.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Use
   * - ``echo_emulator.gds``
     - layout
     - The flow's GDS. The memory macros are empty cells, because the kit has abstracts only for them
   * - ``echo_emulator.lef``
     - abstract
     - Pins, supply straps and each layer's obstructions, keep-out included
   * - ``echo_emulator_ss_late.lib``, ``_tt_late``, ``_ff_late``
     - late timing models
     - ``func`` at one corner each, for setup (max) analysis
   * - ``echo_emulator_ss_early.lib``, ``_tt_early``, ``_ff_early``
     - early timing models
     - ``func`` at one corner each, for hold (min) analysis
   * - ``echo_emulator.v``
     - netlist
     - Without fill and tap cells, for timing and simulation
   * - ``echo_emulator_physical.v``
     - netlist
     - With fill and tap cells and supply connections, for LVS
   * - ``echo_emulator_ss.spef``, ``_tt``, ``_ff``
     - parasitics
     - One extraction each, with the kit's rules
   * - ``echo_emulator_func_ss.sdc`` and the rest
     - constraints
     - Both modes at each corner, with the arrivals as numbers

The models are at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), two for each corner. Read the late
model as the corner's max library and the early model as its min library (``read_liberty -max`` and
``read_liberty -min`` in OpenSTA), so that setup is timed on the late one and hold on the early one. Both have
the same pins, clock tree arcs and input setup and hold constraints, and differ in the clock-to-output arcs.

The writer gives each clock-to-output arc the latest path to its output and times every port with ideal input
edges, while a real driver slows the block's first stages, the clock tree included. Each model is therefore fitted
to flat timing of the netlist and its parasitics, once with ideal inputs and once with every input driven by
``BUFx4_ASAP7_75t_R``, at the 4 fF load. A late clock-to-output table is raised where it falls short of the latest
path under either drive, an early one is put on the earliest path under either drive, and a setup or hold
constraint is raised where the model would show more slack than the netlist. Under the other drive a model is then
pessimistic. At other loads a table keeps the writer's slope, and behind a driver slower than ``BUFx4_ASAP7_75t_R``
the block's first stages are slower than either model allows for, which costs setup on the inputs and delays the
outputs. Do not time hold on a late model alone: in run release-1.3 the writer's model was up to 167.4 ps
optimistic for output hold at SS (on ``host_in_ready``).

Both models of a corner come from one database session with only that corner loaded, because with several
corners loaded the writer gives the fast model the slow corner's clock-to-output, which would hide hold at the
top. They were written from constraints without ``set_driving_cell``, because the writer counts the clock port's
driver into every arc. They contain no on-chip variation, because the writer sets the derates aside, so apply
your derates to the instances, or time the block flat with its netlist and parasitics, which the block's own
constraints derate by 5% (10% on the memory macros). A model counts the block's clock latency into every arc, so
the bounds on the resets and scan ports, which leave that latency out, cannot be timed on it. Time those ports
flat. The kit has one extraction model, so the three parasitics files hold the same RC.

The read-back times every port but the clocks on the pair of models and on the netlist with its parasitics at
the same corner, without derates and under both drives. It fails if a late clock-to-output is more than 0.1 ps
earlier than the latest path, an early one more than 0.1 ps later than the earliest path, or a setup or hold
slack more than 0.1 ps larger than the netlist's. The table below gives the clock-to-output with the block's derates.

.. list-table:: Clock-to-output from the clock pin, with the block's derates (ps, run release-1.3)
   :header-rows: 1

   * - Outputs
     - Clock
     - Corner
     - Earliest
     - Latest
   * - ``host_in_ready``, ``host_out_valid``, ``host_out_data``
     - ``clk_core``
     - SS
     - 339.4
     - 608.3
   * - 
     - 
     - TT
     - 257.5
     - 436.0
   * - 
     - 
     - FF
     - 214.3
     - 342.4
   * - ``play_valid``, ``play_data``
     - ``clk_play``
     - SS
     - 431.3
     - 571.2
   * - 
     - 
     - TT
     - 310.7
     - 404.9
   * - 
     - 
     - FF
     - 244.1
     - 313.0

Read back
~~~~~~~~~

Each view is read back before the manifest is written, and ``make handoff`` fails on any miss.

.. list-table:: Read-back of the views (run release-1.3)
   :header-rows: 1

   * - View
     - Read back by
     - Result
   * - abstract, slow model
     - OpenROAD. Four instances link in one top netlist with every signal pin connected, and their host outputs
       time alike. Every pin is on the edge and none in the keep-out, and M1 to M4 are obstructed over it
     - pass, 11 checks
   * - constraints, parasitics
     - sta with the netlist, at every corner in both modes. The constraints read without a warning, every loaded
       driver is annotated, and ``check_setup`` and the worst setup and hold slack of each port group are as
       under the block's own constraints
     - pass, 78 port groups within 0.05 ps
   * - late and early models
     - sta. Each corner's pair of models against the netlist with its parasitics, without derates, with ideal
       inputs and with inputs driven by ``BUFx4_ASAP7_75t_R``. Every port but the clocks is compared, by its
       earliest and latest clock-to-output of both edges and by its setup and hold slack
     - pass, 4,856 figures at each corner, none more than 0.1 ps optimistic
   * - all files
     - The abstract, the models and both netlists have the same pins, and the models declare the supplies as
       supply pins. Clock-to-output falls from SS to TT to FF. The GDS has one top cell inside the outline and no
       cell or metal below M5 in the keep-out
     - pass, 55 checks

The unannotated drivers are the 31 unused outputs of one playback FIFO macro, whose nets have no load and no
wire. The same checks fail on a copy of the views that holds the fast model as the slow one and an abstract
without its M3 obstructions over the keep-out.

Not checked: the GDS against the kit's DRC and LVS decks (sign-off runs them on the same layout), the physical
netlist in an LVS run, and the abstract's obstructions against the GDS outside the keep-out.

Limitations
-----------

The memory macros have abstract views and one typical timing view each, so the GDS holds them as empty cells and
every figure that involves them (timing through them, power, IR drop) is an estimate. The block's constraints
derate them by 10% to allow for it.

The sign-off of release-1.3 ends with ``SIGNOFF OPEN`` (not signed off): 26 checks pass, 7 do not apply to this
block, and the check against the RTL stays open, with the check on the synthesized netlist standing in for it.
This open row of the sign-off pending list bears on integration:

.. list-table::
   :header-rows: 1

   * - Row
     - Figure
     - What it means for you
   * - rtl
     - the check against the RTL loses its register pairing on the resized netlist and lists 651 of the 10,394
       registers of the final netlist (run release-1.3). The row lists this as a fault of the check, not of the
       design
     - The final netlist is proven equal to the synthesized one, and the synthesized one passes the check against
       the RTL (7 of 7 items in run release-1.3), with 20 of 40,745 points resting on random cycles rather than
       a proof
