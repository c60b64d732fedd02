# Echo emulator

The echo emulator is a TDM-MIMO radar target emulator block: it takes the transmit-monitor samples of the radar
under test, delays them by each target's range, rotates them by each target's Doppler phase, virtual-array phase
and phase code, and sums the targets into four receive channels for the playback converter. Four instances on one
tester ASIC serve the 16 receive channels. It is one flat level, `echo_emulator`, in ASAP7 at 1.125 GHz
(888.9 ps) at SS, 0.63 V, 100 C, with three asynchronous clocks (`clk_core`, `clk_cap`, `clk_play`), 4 targets
and 19 SRAM macros.

<img src="runs/routed_pass_2.png" width="420" alt="Routed layout of run pass-2, M2 to M7">

The specification is in [doc/plan.rst](doc/plan.rst) (function, clocks, resets, memories, latency, floorplan and
clock trees) and [doc/interface.rst](doc/interface.rst) (ports, host packets, registers). The review of the plan is
in [doc/design_review.rst](doc/design_review.rst).

**Status: not signed off.** One `make signoff` from a clean checkout of the frozen RTL (run pass-2,
runs/pass_2.rst) reached the GDS and a full sign-off run in both modes at every corner. Every check passes but
slack, clocks, routing and rtl, which are open with their figures in signoff/pending, and the own clock-figures
script misses the insertion target.

**RTL freeze** is declared at commit bb92557, after the reset handshake change of the
design review's DR-18. Synthesis gives 85,207 cells (Yosys count; 11,456.6 um2 of standard cells, 12,361.4 um2
after the scan swap) and 19 macros of 13,715.0 um2. At the 52% starting utilization that gives a die of
287.442 x 181.440 um (52,153 um2) and a core of 283.122 x 177.120 um, frozen in checks/outline.toml. A later RTL
change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from the runs named, recorded in runs/runs.csv with a record for each. pass-2 is runs/pass_2.rst
(sign-off figures also in runs/signoff.csv); its mutant, coverage, cycle and latency figures come from the bench
runs inside that sign-off run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `clk_core` period at SS 0.63 V 100 C | 888.9 ps | setup -7.1 ps at SS (1 endpoint, an input path), +156.5 ps at FF | pass-2 |
| Hold, `func` | 0 | +5.9 ps at SS, +0.5 ps at FF | pass-2 |
| `scan_shift` | 10 ns | setup +5,414 ps at SS; hold -74.5 ps at SS on 13 `scan_in` paths | pass-2 |
| Standard cells | about 50,000 (ceiling 100,000) | 85,188 after synthesis at `TARGETS = 4`; 95,098 placed | pass-2 |
| Starting utilization | 52% | 52.00%; die 287.442 x 181.440 um | pass-2 |
| Cycles per sample | at most 2.0 | 2.000 (`FIGURE cycles_per_sample`) | pass-2, +test=throughput |
| Latency, capture FIFO read to playback FIFO write | at most 16 core cycles | 14 (`FIGURE latency_cycles`) | pass-2, +test=latency |
| `clk_core` insertion | at most 350 ps at SS | 382.6 ps latest arrival, offsets included (missed) | pass-2 |
| Arrivals against schedule, offsets | within 80 ps, at most 120 ps | worst 43.8 ps at SS, 42.6 ps at FF; offsets -80 and -60 ps | pass-2 |
| `clk_play` insertion at FF | at least 160 ps | 234.8 ps | pass-2 |
| Clock pin slew at TT | at most 60 ps | 99.3 ps, 38 pins over (missed) | pass-2 |
| Hold buffers | under 10% of cell area | 4.82% (645.6 um2) | pass-2 |
| SLVT share of cells | at most 35% | 18.96% | pass-2 |
| Static IR drop | 2% per rail | 0.84% (macro power as the specification assumes) | pass-2 |
| Mutants, coverage | bars of the sign-off command, 90% | 47 of 50 caught; 100% of lines, 99.3% of branches | pass-2 |

The memory macros have abstract and typical-only views, so every figure that involves them (timing through them,
power, IR drop) is an estimate.

## Tools

The project needs, on PATH: `signoff` (the sign-off command of this machine; only its `SIGNOFF PASS` is sign-off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and Python 3. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`; none of its files are copied here.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command (about 32 minutes in a clean clone of bb92557): model self-check and case check, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement and scan stitching with its checks, and `signoff run --early` on the stitched database |
| `make bench` | The testbench, its mutants and coverage on the RTL, through `signoff` |
| `make cases` | Regenerates tests/cases from the reference model |
| `make flow` | Synthesis, scan swap, floorplan, power grid, placement, scan stitching and timing reports in build/flow |
| `make gds` | Also the clock trees, the scan-shift hold repair, routing, fill and the GDS |
| `make route-image` | The routed picture from the GDS (`ROUTE_IMAGE=runs/NAME.png`) |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run --record` and `make own-checks` (about 2.5 hours on 8 threads in run pass-2) |
| `make own-checks` | The project's own scripts: scan shift and four-state simulations, SLVT share and hold buffers, utilization and outline, clock insertion and schedule, offset table |
| `make flow-image` | The placement picture |

build/ holds every result and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; the top is `echo_emulator` |
| macros/ | behavioural models of the four SRAM macros |
| tb/ | the self-checking testbench |
| model/ | the bit-exact reference model and the case generator |
| tests/cases/ | generated test cases |
| constraints/ | `func.sdc` and `scan_shift.sdc` |
| flow/ | the flow stages (Yosys, OpenROAD Tcl and Python on OpenDB) and their settings |
| signoff/ | the sign-off configuration, the specification's limits and the pending list |
| checks/ | the project's own sign-off scripts |
| runs/ | the run table, run records and pictures |
| doc/ | the specification and the design review |
