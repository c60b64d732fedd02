Clock tree trials on the placement of commit 96ada47 (cts-trials)
=================================================================

These trials decided how ``flow/cts.tcl`` builds the trees and hangs the macros. Each started from the same
detailed placement (RTL of commit 96ada47 before scan stitching), with every macro clock pin taken off its net,
clock wires estimated on M5, and placement parasitics. Arrivals are at SS, from the ``clk_core`` pin, and
include the input port's driving cell (41 ps). The trial databases were scratch files and are not kept.

Tree builder settings
---------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Register arrival min / median / max (ps)
     - Note
   * - first
     - BUFx4/x8/x12f, root BUFx16f, default clusters
     - about 340 mean
     - 7 buffer levels, 815 leaf buffers
   * - A
     - BUFx8/x12f/x16f, root BUFx24, clusters of 30 within 60 um
     - 310 / 354 / 392
     - 227 leaf buffers
   * - B
     - BUFx12f/x16f/x24, root BUFx24, clusters of 40 within 80 um, 100 um between buffers
     - 325 / 354 / 388
     - 170 leaf buffers, 4 levels to ungated registers
   * - C
     - B with ``-delay_buffer_derate 0``
     - same as B
     - no effect
   * - D
     - A with ``-no_insertion_delay``
     - 250 / 276 / 465
     - gated registers late

In B the ungated registers go through two balancing buffers (62 ps) so that they meet the registers behind the
29 clock gates. A gate with 512 registers (the detector's window gates) needs three buffer levels below it, and
those subtrees set the insertion delay. In D the tree builder treats the gates as leaves, so the ungated registers
arrive near 270 ps but the gated ones up to 465 ps.

Hanging gates and macros
------------------------

On top of D, each clock gate was moved to a tree point early by its subtree's delay, with one buffer beside the
point. The gates landed 0 to 170 ps late: a gate whose subtree takes 150 ps would need its clock at about 120 ps,
earlier than any tree net but the port's own, so the target was out of reach. Starting chains on the port's net
loaded the external driver and moved every register 300 ps later. The gate hang-up was dropped.

For the macros, one buffer beside the tree point with a long wire to the macro missed by up to 200 ps, because the
wire's delay grows with its square. A chain of BUFx12f, one every 50 um or less, made the delay nearly linear in
distance (35 ps a stage at SS), and the tap choice then converged in five rounds. On the B tree the scheduled
macros landed within 15 ps of their targets at SS:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Target (ps)
     - Arrival at SS (ps)
   * - Tracker history RAMs
     - 273.7
     - 273.5, 274.6
   * - Delay-line banks
     - 273.7
     - 270.5 to 285.2
   * - Target table RAMs
     - 273.7
     - 271.9 to 286.8
   * - Capture FIFO read clocks
     - 293.7
     - 295.3, 302.8

After setup and hold repair the trial had 6.1 ps of setup and 8.5 ps of hold slack, with 1,118 hold buffers.

Outcome
-------

``flow/cts.tcl`` builds the trees with the settings of B and hangs the macros by chains. The latest register
arrival is about 410 ps at SS, over the 350 ps target. The cause is the depth of the large gated subtrees. The
next step is to clone the clock gates that drive more than about 100 registers, one clone for each placement
cluster, so that each subtree loses a level and the balancing buffers go.

Trials on the frozen RTL (cts-trials-2)
---------------------------------------

Two more settings were tried on the detailed placement of run pass-2 (RTL of commit bb92557), each a copy of
``flow/cts.tcl`` with one option changed, in scratch folders. Figures are the script's own report after the trees,
at SS with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - ``clk_core`` register arrival min / mean / max (ps)
   * - pass-2 (the flow)
     - none
     - 265.3 / 372.0 / 407.6
   * - T1
     - 200 um between buffers (was 100)
     - 258.9 / 367.8 / 427.7
   * - T3
     - sink buffers derated to half their maximum load (``-sink_buffer_max_cap_derate 0.5``)
     - 254.7 / 364.6 / 406.9

Neither moves the latest arrival. The tree report of pass-2 shows why: the gates of the echo synthesis phase
registers (192 registers each) and the tracker ring (144) get four levels below the gate, because their registers
are spread over much of the die, while the detector's window gates (512 registers each, close together) get one.
The ungated registers then take two balancing buffers (85 ps at SS) to meet them. The latest register's clock path at SS
in the clock-tree database of run first-pass (placement parasitics, 413.2 ps in all) was: port 37.7 ps, two
balancing buffers 84.8 ps, five tree buffers 280.6 ps (the leaf buffer 66.2 ps of it), leaf wire 10.1 ps. What would shorten it: a root buffer at the pin (the port delay comes from the 15 fF port net), and fewer
levels below the widely spread gates, by cloning those gates by placement cluster or by placing their registers
closer together.
