# Clock arrivals and group slacks in one corner
import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_common  # noqa: E402
from openroad import Design, Tech, Timing  # noqa: E402

CHECKS_DIR = os.path.dirname(os.path.abspath(__file__))
PASS_THROUGH = {"A": "Y"}
GATE_PINS = {"CLK": "GCLK"}


def say(message):
    print(f"clock_session: {message}", flush=True)


parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--corner", required=True, choices=("ss", "ff"))
parser.add_argument("--output", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--extract", action="store_true")
parser.add_argument("--schedule")
parser.add_argument("--slacks", action="store_true")
args = parser.parse_args()
started = time.time()

tech = Tech()
design = Design(tech)
design.readDb(args.database)
block = design.getBlock()


def tcl(command):
    # Catch Tcl errors here, because an uncaught one ends the session without its message.
    result = design.evalTclString(f"set check_status [catch {{{command}}} check_result]; set check_result")
    if design.evalTclString("set check_status") not in ("0", "2"):
        raise SystemExit(f"Tcl error in '{command.strip().splitlines()[0]}': {result}")
    return result


# load one corner and the functional constraints with propagated clocks
tcl(f"set check_corner {args.corner}")
tcl("if {![info exists ::env(FLOW_DIR)]} { set ::env(FLOW_DIR) flow }")
tcl(f"source {CHECKS_DIR}/one_corner.tcl")
timing = Timing(design)
corners = tcl("sta::scenes").split()
if corners != [args.corner]:
    raise SystemExit(f"expected the corner {args.corner} alone, found {corners}")
if not tcl("get_libs *").strip():
    raise SystemExit(f"no Liberty library was read for {args.corner}")
tcl("set ::clock_tree_built 1")

# Extract parasitics on a routed database, else estimate them from placement.
# Cut resistances are the kit's via values from setRC.tcl, as in the
# sign-off's extraction and flow/eco_extract.tcl.
CUT_OHMS = {"V0": 0.0, "V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2,
            "V8": 6.3, "V9": 6.3}
routed = any(net.getWire() is not None for net in block.getNets() if net.getSigType() == "SIGNAL")
if routed:
    if args.extract:
        for layer, ohms in CUT_OHMS.items():
            tcl(f"[[ord::get_db_tech] findLayer {layer}] setResistance {ohms}")
        rules = os.path.join(os.environ["PLATFORM_DIR"], "rcx_patterns.rules")
        tcl("define_process_corner -ext_model_index 0 X")
        tcl(f"extract_parasitics -ext_model_file {rules}")
        tcl(f"write_spef {args.spef}")
    if not os.path.isfile(args.spef):
        raise SystemExit(f"no parasitics file {args.spef}")
    load_parasitics = f"read_spef {args.spef}"
    parasitics = "extracted"
else:
    # The clock trees route on M5 and M6, so their wires are estimated on M5.
    tcl("set_wire_rc -clock -layer M5")
    load_parasitics = "estimate_parasitics -placement"
    parasitics = "estimated"

# Read the wires again once the SDC has measured the mean clock arrival that
# the port budgets refer to, as the sign-off does.
tcl(load_parasitics)
tcl(f"read_sdc {args.sdc}")
tcl(load_parasitics)
say(f"{args.corner} loaded in {time.time() - started:.0f} s, parasitics {parasitics}")

output = open(args.output + ".part", "w")
output.write(f"database\t{os.path.basename(args.database)}\n")
output.write(f"parasitics\t{parasitics}\n")


# Trace each clock from its port through buffers, inverters and clock gates
# to the clock pins of registers and macros.
def trace(clock, net, sinks, others):
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            name = master.getName()
            full_name = f"{inst.getName()}/{pin}"
            if master.isBlock():
                sinks.append((clock, "macro", iterm, full_name, inversions))
            elif re.match(r"(BUF|HB)", name) and pin in PASS_THROUGH:
                pending.append((inst.findITerm(PASS_THROUGH[pin]).getNet(), inversions))
            elif re.match(r"INV", name) and pin in PASS_THROUGH:
                pending.append((inst.findITerm(PASS_THROUGH[pin]).getNet(), inversions + 1))
            elif re.match(r"ICG", name) and pin in GATE_PINS:
                pending.append((inst.findITerm(GATE_PINS[pin]).getNet(), inversions))
            elif pin == "CLK" and re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", name):
                sinks.append((clock, "register", iterm, full_name, inversions))
            else:
                others.append((clock, full_name, name))
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                others.append((clock, bterm.getName(), "port"))


clocks = tcl("join [lmap clock [all_clocks] "
             "{list [get_name $clock] [get_full_name [get_property $clock sources]]}] \\n")
sinks = []
others = []
for line in clocks.splitlines():
    clock, source = line.split(" ", 1)
    output.write(f"clock\t{clock}\t{source}\n")
    bterm = block.findBTerm(source)
    if bterm is None:
        others.append((clock, source, "source"))
        continue
    trace(clock, bterm.getNet(), sinks, others)
for clock, pin, master in others:
    output.write(f"other\t{clock}\t{clock_common.unescape(pin)}\t{master}\n")

# Take each sink's early and late arrival from the timer's pin properties,
# because the Python timing API returns the late arrival for Min as well.
tcl("""
proc rise_arrivals {names} {
  set times {}
  foreach name $names {
    set pin [get_pins $name]
    lappend times [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
  }
  return $times
}
""")
TIME_UNIT_PS = 1.0 / float(tcl("sta::time_sta_ui 1e-12"))


def picoseconds(text):
    try:
        value = float(text) * TIME_UNIT_PS
    except ValueError:
        return 1e9
    return 1e9 if abs(value) > 1e6 else value


# arrival of the rising edge at each sink, in ps
upright = []
for clock, kind, iterm, full_name, inversions in sinks:
    if inversions % 2:
        others.append((clock, full_name, "inverted"))
        output.write(f"other\t{clock}\t{clock_common.unescape(full_name)}\tinverted\n")
    else:
        upright.append((clock, kind, iterm, full_name))
times = tcl(f"rise_arrivals {{{' '.join('{' + full_name + '}' for _, _, _, full_name in upright)}}}").split()
if len(times) != 2 * len(upright):
    raise SystemExit(f"expected {2 * len(upright)} arrivals, found {len(times)}")
for index, (clock, kind, iterm, full_name) in enumerate(upright):
    late, early = picoseconds(times[2 * index]), picoseconds(times[2 * index + 1])
    api_late = timing.getPinArrival(iterm, Timing.Rise, Timing.Max)
    if not timing.isTimeInf(api_late) and abs(api_late * 1e12 - late) > 0.01:
        raise SystemExit(f"{clock_common.unescape(full_name)}: late arrival {late:.3f} ps from the pin property but "
                         f"{api_late * 1e12:.3f} ps from the timing API")
    output.write(f"sink\t{clock}\t{kind}\t{clock_common.unescape(full_name)}\t{late:.3f}\t{early:.3f}\n")
say(f"{len(sinks)} clock sinks, {len(others)} other loads on clock nets")

# Worst slack over the paths that start at a group's clock pins, or end at
# data pins that those clock pins capture.
tcl("""
proc group_worst_slack {pin_names delay} {
  set clock_pins [get_pins $pin_names]
  set worst none
  foreach path [find_timing_paths -from $clock_pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} { set worst $slack }
  }
  set names [dict create]
  foreach pin $clock_pins { dict set names [get_full_name $pin] 1 }
  set data_pins {}
  foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pins] -filter "direction == input"] {
    if {![dict exists $names [get_full_name $pin]]} { lappend data_pins $pin }
  }
  foreach path [find_timing_paths -to $data_pins -path_delay $delay -group_path_count 1000000 \\
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock_pin [get_property $path endpoint_clock_pin]
    if {$clock_pin eq "" || ![dict exists $names [get_full_name $clock_pin]]} { continue }
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
""")
if args.slacks:
    groups = clock_common.read_schedule(args.schedule)
    records = [{"clock": clock, "kind": kind, "pin": clock_common.unescape(full_name), "raw": full_name}
               for clock, kind, iterm, full_name, inversions in sinks]
    assigned, errors = clock_common.assign_groups(records, groups)
    if errors:
        raise SystemExit("; ".join(errors))
    members = {group.name: [] for group in groups}
    members[clock_common.REFERENCE] = []
    for record in records:
        if record["clock"] != "clk_core":
            continue
        if record["pin"] in assigned:
            members[assigned[record["pin"]]].append(record["raw"])
        elif record["kind"] == "register":
            members[clock_common.REFERENCE].append(record["raw"])
    for delay, check in (("max", "setup"), ("min", "hold")):
        for name, pins in members.items():
            worst = tcl(f"group_worst_slack {{{' '.join(pins)}}} {delay}").strip() if pins else "none"
            output.write(f"slack\t{name}\t{check}\t{worst}\n")
            say(f"group {name}: {len(pins)} pins, worst {check} slack {worst}")

output.write("end\n")
output.close()
os.replace(args.output + ".part", args.output)
say(f"done in {time.time() - started:.0f} s")
