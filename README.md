# Echo emulator

The echo emulator is a TDM-MIMO radar target emulator block: it takes the transmit-monitor samples of the radar
under test, delays them by each target's range, rotates them by each target's Doppler phase, virtual-array phase
and phase code, and sums the targets into four receive channels for the playback converter. Four instances on one
tester ASIC serve the 16 receive channels. It is one flat level, `echo_emulator`, in ASAP7 at 1.125 GHz
(888.9 ps) at SS, 0.63 V, 100 C, with three asynchronous clocks (`clk_core`, `clk_cap`, `clk_play`), 4 targets
and 19 SRAM macros.

<img src="runs/routed_release_1_3.png" width="800" alt="Routed layout of run release-1.3: macros, keep-out, cells and the three clock trees">

The specification is in [doc/plan.rst](doc/plan.rst) (function, clocks, resets, memories, latency, floorplan and
clock trees) and [doc/interface.rst](doc/interface.rst) (ports, host packets, registers). The review of the plan is
in [doc/design_review.rst](doc/design_review.rst), and [doc/integration.rst](doc/integration.rst) is the guide for
the chip team that places four instances.

**Status: not signed off. The latest layout, run release-1.3, ends in `SIGNOFF OPEN` with only the rtl check
open, as a fault of the check.** Run release-1.3 is one `make signoff` of a clean checkout of commit 8199615, with
build/ linked to an empty folder and `FLOW_THREADS=8`, continued at commit 078b7c2 in the same clone from the
post-route ECO's detailed route, and one `make handoff` of the result (runs/release_1_3.rst). Between the two
commits only the testbench, the ECO route and the documents changed, so by the content stamps only the ECO route
and the stages after it ran again. It is the layout of the slot detector mend of design review DR-32 (one
comparison with `DET_GAP` decides each chirp start for the front end and the detector) and of the playback-start
mends of DR-28 to DR-31: the write gate that keeps unflagged beats out of the playback FIFO while its reader hunts,
the start fill clamp at 58, the handshake that carries the start fill into `clk_play`, and the window base
register that keeps the gate's path within the clock. The sign-off command gave `SIGNOFF OPEN`: 26 checks pass, at
SS, TT and FF in both modes, with setup +41.3 ps and hold +4.8 ps, and the `clk_core` port skew is 13.5 ps at SS
(at most 44.4). The rtl check loses its register pairing on the final database after the resizer's edits (651 of
10,394 registers), while equiv proves the final netlist equal to the synthesized one and the same check passes on
the synthesized netlist (`make rtl-synth`; signoff/pending). `make handoff` wrote every view and read each one
back (handoff-check PASS).

Earlier layouts: release 1.1 (runs/release_1_1.rst) is the RTL with the playback realignment at marked beats
(design review DR-14 and DR-20 to DR-26), before the playback-start mends; release 1.0 (runs/release_1_0.rst) is
the layout before the realignment, and the closure of the pass-2 misses is recorded in runs/closure.rst. Run
release-1.2 of commit 588cc54 failed the sign-off on 14 nets that its post-route ECO had left open, and run
release-1.2b (commit 9c1fb43) re-ran the mended ECO on its routed database (runs/release_1_2.rst). Run
play-start-1, the first layout of the playback-start mends, missed setup by 54.4 ps at global route on the
gate's path into the beat counters and was stopped (design review DR-31). Run release-1.2c (commit edb957f) failed
the `clk_core` port skew check by 2.9 ps, after its post-route ECO had put two host port registers behind a clock
buffer that it added for clock pin slew; the ECO now leaves port registers on their leaf.
Since release 1.1, synthesis gives the same netlist byte for byte from the same inputs (two syntheses of commit
588cc54 compared), every Gray pointer bit has a register of its own (design review DR-27), the hand-off has a late
and an early model at each corner, the plan defines one `clk_core` mean arrival (doc/plan.rst, *Clock arrival
references*), and the post-route ECO repairs both modes at three corners and keeps the wires of the nets it does
not touch, but for the scan enable nets and those that the router's repair passes take up.

No ECO script or metal patch outside the flow belongs to an earlier layout: the post-route ECO is a stage of the
flow (`make eco`) and runs in every layout.

**RTL freeze** was declared at commit bb92557, after the reset handshake change of the design review's DR-18.
Five changes followed, each with a review finding as its reason: the host response words are sent in place (DR-19,
commit ce37b55), which added about 440 cells, the playback readers realign at marked beats (DR-14, merged at
commit 8bd2ef8), the playback start is mended (DR-28 to DR-30: the write gate of a hunting reader, the start fill
clamp at 58 and its handshake into `clk_play`), the gate's window base is registered (DR-31, commit edb957f),
after run play-start-1 missed setup on the gate's path, and the slot detector decides each chirp start with one
comparison (DR-32, commit 8199615). Synthesis gives 86,005 cells by the sign-off's count for the RTL of
release-1.3, with 19 macros of 13,715.0 um2. The outline stays the one frozen at 52% starting
utilization: a die of 287.442 x 181.440 um (52,153 um2) and a core of 283.122 x 177.120 um (checks/outline.toml),
at 52.27% in release-1.3.

## Targets and results

Figures come from run release-1.3 unless another run is named; each run is in runs/runs.csv with a record. Its
own scripts (scan shift, four-state, cell mix, floorplan and clock figures, offset table) are run by `make signoff`
after the sign-off command; the figures of the first five are in the table, and the offset table is in
doc/clock_offsets.rst.
runs/signoff.csv holds the sign-off's own figures of release-1.3. The mutant, coverage, cycle and latency figures
come from the bench runs inside release-1.3's sign-off run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `clk_core` period at SS 0.63 V 100 C | 888.9 ps | setup +41.3 ps at SS, +174.6 ps at TT, +234.2 ps at FF | release-1.3 |
| Hold, `func` | 0 | +27.7 ps at SS, +15.7 ps at TT, +4.8 ps at FF | release-1.3 |
| `scan_shift` | 10 ns | setup +5,467 ps at SS; hold +9.9 ps at SS, +11.3 ps at TT, +4.8 ps at FF | release-1.3 |
| Standard cells | about 50,000 (ceiling 100,000) | 86,005 after synthesis at `TARGETS = 4` (doc/plan.rst, *Size*); 95,245 placed | release-1.3 |
| Starting utilization | 52% | 52.27% of the frozen outline; die 287.442 x 181.440 um | release-1.3 |
| Die area | at most 52,154 um2 | 52,153.5 um2 | release-1.3 |
| Cycles per sample | at most 2.0 | 2.000 (`FIGURE cycles_per_sample`) | release-1.3, +test=throughput |
| Latency, capture FIFO read to playback FIFO write | at most 16 core cycles | 14 (`FIGURE latency_cycles`) | release-1.3, +test=latency |
| `clk_core` insertion | at most 350 ps at SS | 316.8 ps latest arrival, offsets included | release-1.3 |
| Arrivals against schedule, offsets | within 80 ps, at most 120 ps | worst 60.5 ps at SS, 64.5 ps at FF; offsets -80 and -60 ps (doc/clock_offsets.rst) | release-1.3 |
| `clk_play` insertion at FF | at least 160 ps | 233.0 ps | release-1.3 |
| Clock pin slew at TT | at most 60 ps | 47.1 ps, none over | release-1.3 |
| Host port skew | the sign-off's bar | 13.5 ps at SS (at most 44.4), 10.5 ps at TT, 8.9 ps at FF, from the mean of the 83 host port registers; none over | release-1.3 |
| Slew, capacitance | at most 320 ps | 277.5 ps at SS; 21.34 fF at FF (at most 23.04) | release-1.3 |
| Routing | no marker | 0 violations, 0 opens and shorts on 97,353 nets | release-1.3 |
| Hold buffers | under 10% of cell area | 4.42% (596.8 um2, the ECO's 118 delay cells included) | release-1.3 |
| SLVT share of cells | at most 35% | 22.53% | release-1.3 |
| Static IR drop | 2% per rail | 0.92% on VDD, 0.84% on VSS (macro power as the specification assumes) | release-1.3 |
| Power at TT | estimate | 147.2 mW on the bench workload | release-1.3 |
| Mutants, coverage | bars of the sign-off command, 90% | all 100%, control 85% (95, 100 and 110 survive, signoff/pending); 100% of lines, 99.38% of branches | release-1.3 |
| Four instances on one beat | every channel on the same `clk_play` beat | met in the four-instance runs of the sign-off's bench: start, capture reset, playback reset, slip, late playback reset, a hunting reader's backlog (`+test=backlog`), start fill 63 with `play_sync` high (`+test=fill_limit`) and a start fill change at the `play_sync` edge (`+test=fill_change`); `make crossing-bench` passes `+test=fill_change` at seeds 1 to 8 with random synchronizer resolution | release-1.3 (bench 17 of 17); crossing-bench on commit edb957f |

The memory macros have abstract and typical-only views, so every figure that involves them (timing through them,
power, IR drop) is an estimate.

## Release 1.3

Release 1.3 is the layout of run release-1.3 and replaces release 1.1 as the released layout. The chip team
receives the views that `make handoff` wrote into build/handoff (GDS with the memory macros as abstracts, LEF
abstract, a late model for setup and an early model for hold at each of SS, TT and FF for `func`, each fitted to and
compared with flat timing of the routed netlist, the netlist with and without physical-only cells, SPEF at each
corner and the integrator's SDC of both modes), each read back before its manifest was written (handoff-check
PASS), and doc/integration.rst, the guide for placing four instances, whose figures come from this run. The offset
table in doc/clock_offsets.rst matches its routed database.

The release is not signed off: the sign-off command's rtl check stays open as a fault of the check, with the same
check on the synthesized netlist and equiv standing in. Its pins stand where release 1.1 put them: the flow places
every pin at the position of checks/pins.tsv (written by `make pins-freeze RUN=release-1.1`).

Release 1.1 (run release-1.1, RTL of commit 8bd2ef8, runs/release_1_1.rst) is the layout before the playback-start
and slot detector mends. Its models give each clock-to-output arc its latest path, so they are optimistic for
hold at the host-side neighbours (by up to 157.5 ps on `host_in_ready` at SS, measured on a later layout of the
same RTL); release 1.3 has the early models for that.

Release 1.0 (run release-1.0, flow of commit 81aa476, runs/release_1_0.rst) is the layout before the realignment,
whose instances return onto one beat only after a full restart.

## Tools

The project needs, on PATH: `signoff` (the sign-off command of this machine; only its `SIGNOFF PASS` is sign-off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and Python 3. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`; none of its files are copied here.

One check of the sign-off command can't serve this design as it stands: its rtl check loses its register pairing
once the resizer has edited the netlist, so on the final database it reports registers that equiv proves equal.
That item stays open in signoff/pending with a reason that starts with `tool:`, and the same check on the
synthesized netlist (`make rtl-synth`), with equiv from the synthesized to the final netlist, stands in.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command (the aim is 20 min; 23 min 40 s for `.ci/run` in a clean clone of commit 8b6dd48 with the machine nearly idle, 17 min of it in global placement; 32 min 23 s for commit ad3dda3 beside a detailed route on 8 threads, 20 min of it in global placement; 24 min 51 s in the CI run of the landing at commit 4148307, 28 min 42 s in that of commit 5a47238): model self-check and case check, `signoff run --only lock,design,bench,mutants,coverage`, `make internal-bench`, `make crossing-bench`, the flow through global placement and scan stitching with its checks, and `signoff run --early` on the stitched database |
| `make bench` | The testbench, its mutants and coverage on the RTL, through `signoff` |
| `make internal-bench` | The testbench's twelve runs on the RTL with its checks inside the design (`INTERNAL_CHECKS`), which the sign-off's builds leave out; `INTERNAL_SEED` and `INTERNAL_RESET` (Verilator's start, 2 for random) choose the start |
| `make crossing-bench` | The four-instance testbench with a synchronizer model whose bits, when they change within one clk_core period of a sampling edge, each take the old or the new value at random; `CROSSING_TESTS` and `CROSSING_SEEDS` choose the runs (default `+test=fill_change`, seeds 1 to 8) |
| `make cases` | Regenerates tests/cases from the reference model |
| `make flow` | Synthesis, scan swap, floorplan, power grid, placement, scan stitching and timing reports in build/flow |
| `make gds` | Also the clock trees, the scan-shift hold repair, routing, the post-route ECO, fill and the GDS |
| `make pins-freeze RUN=NAME` | Writes checks/pins.tsv, the pin positions of a release's final database, which the floorplan then keeps |
| `make route-image` | The routed picture from the final DEF: macros, keep-out, cells and clock trees (`ROUTE_IMAGE=runs/NAME.png`) |
| `make handoff` | The hand-off views in build/handoff, each read back, with MANIFEST.tsv |
| `make eco` | The post-route ECO alone, one session a mode: `scan_shift` (slew, capacitance, clock pin slew, hold), then `func` (slew, capacitance, setup, hold), each at SS, TT and FF on the routed database's extraction, then a detailed route of the touched nets with every other wire kept (`make eco-check` times both modes at each corner before and after, in build/flow/reports/9_eco_timing.rpt, and compares the wires) |
| `make rtl-synth` | The rtl check on the synthesized netlist, which stands in for it on the final database |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run --record`, `make rtl-synth` and `make own-checks` (the GDS after about 2 hours 20 minutes on 8 threads in run release-1.0, two detailed routes of 45 minutes each among them) |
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
