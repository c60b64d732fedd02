#!/usr/bin/env python3
# Four-state reset simulation of a netlist
import argparse
import os
import re
import sys

import netlist_sim
from check_common import Reporter

NAME = "four_state_sim"
report = Reporter(NAME)
say, fail = report.say, report.fail


parser = argparse.ArgumentParser(description="Four-state simulation of a netlist, judging the control outputs")
netlist_sim.add_netlist_argument(parser)
parser.add_argument("--build", default="build/checks/four_state_sim")
parser.add_argument("--config", default="signoff/echo_emulator.toml", help="configuration naming the macro models")
parser.add_argument("--cycles", type=int, default=4000, help="clk_core cycles after the core reset")
parser.add_argument("--reset-cycles", type=int, nargs=3, metavar=("CORE", "CAP", "PLAY"), default=(24, 3, 3),
                    help="rising edges of each clock with its reset held (default the minimum lengths 24 3 3)")
parser.add_argument("--start", choices=("unknown", "zero"), default="unknown",
                    help="state of every flip-flop and latch at time 0; zero is a diagnostic run, not the check")
parser.add_argument("--vcd", help="write every net of the netlist to this VCD file")
parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool")
args = parser.parse_args()

os.makedirs(args.build, exist_ok=True)
cell_source = netlist_sim.cell_source(report)
testbench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "four_state_tb.sv")
if not os.path.isfile(testbench):
    fail(f"no testbench {testbench}")
if not os.path.isfile(args.netlist):
    fail(f"no netlist or database {args.netlist}")

# write the netlist from a database
netlist = netlist_sim.write_netlist(report, args.netlist, args.build, args.timeout)

# read the cell types
with open(netlist) as handle:
    text = handle.read()
if not re.search(r"^\s*module\s+echo_emulator\b", text, re.M):
    fail(f"{netlist} holds no module echo_emulator")
cells_used = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", text, re.M))
del text
say(f"netlist {netlist}: {len(cells_used)} cell types")

# cell and macro models
cell_files = netlist_sim.write_cell_models(report, cell_source, args.build, cells_used,
                                           zero_start=args.start == "zero")
macro_files = netlist_sim.macro_models(report, args.config)

# compile
image = os.path.join(args.build, "four_state.vvp")
netlist_sim.compile_image(report, "four_state_tb", image, [testbench] + macro_files + cell_files + [netlist],
                          os.path.join(args.build, "compile.log"), args.timeout)

# simulate
plusargs = [f"+core_cycles={args.cycles}", f"+core_reset_cycles={args.reset_cycles[0]}",
            f"+cap_reset_cycles={args.reset_cycles[1]}", f"+play_reset_cycles={args.reset_cycles[2]}"]
if args.vcd:
    plusargs.append(f"+vcd={args.vcd}")
code, lines, seconds = netlist_sim.run_logged(report, ["vvp", "-n", image] + plusargs,
                                              os.path.join(args.build, "simulate.log"), args.timeout,
                                              echo_prefix="four_state_tb:")
say(f"simulated in {seconds:.0f} s")
verdicts = [line for line in lines if line in ("four_state_tb: PASS", "four_state_tb: FAIL")]
if code != 0 or len(verdicts) != 1:
    fail(f"the simulation ended without a verdict (exit {code})")
if args.start == "zero":
    say(f"diagnostic run with every register started at 0: {verdicts[0].split()[-1]}, "
        "which is not the four-state check")
    say("FAIL")
    sys.exit(1)
if verdicts[0].endswith("FAIL"):
    fail("a control output was unknown after reset")
say("PASS")
