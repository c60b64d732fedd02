# Read-back of the hand-off files, and their manifest
import argparse
import hashlib
import os
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("views", help="folder of the hand-off views")
parser.add_argument("--manifest", help="write the manifest here once every check has passed")
parser.add_argument("--database", default="", help="final database the views come from, for the manifest")
arguments = parser.parse_args()

CORNERS = ["ss", "tt", "ff"]
MODES = ["func", "scan_shift"]
DESIGN = "echo_emulator"
failures = []


def check(condition, text):
    print(f"handoff-check: {'PASS' if condition else 'FAIL'} {text}", flush=True)
    if not condition:
        failures.append(text)


def view(name):
    return os.path.join(arguments.views, name)


# every view present
views = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_physical.v"]
ANALYSES = ["late", "early"]
views += [f"{DESIGN}_{corner}.spef" for corner in CORNERS]
views += [f"{DESIGN}_{corner}_{analysis}.lib" for corner in CORNERS for analysis in ANALYSES]
views += [f"{DESIGN}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
missing = [name for name in views if not os.path.isfile(view(name)) or os.path.getsize(view(name)) == 0]
check(not missing, f"every view present and not empty ({', '.join(missing) or 'all ' + str(len(views))})")
if missing:
    print(f"handoff-check: FAIL {len(failures)} checks")
    sys.exit(1)


# ports of a netlist's top module, as bit names
def netlist_ports(path):
    bits = {}
    instances = 0
    header_done = False
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    bits[name] = direction
                else:
                    for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        bits[f"{name}[{index}]"] = direction
                continue
            if re.match(r"\s*wire\s", line):
                header_done = True
            if header_done and re.match(r" [A-Za-z]\w* \S+\s+\(", line):
                instances += 1
    return bits, instances


logical_ports, logical_cells = netlist_ports(view(f"{DESIGN}.v"))
physical_ports, physical_cells = netlist_ports(view(f"{DESIGN}_physical.v"))
supplies = {name for name, direction in physical_ports.items() if name in ("VDD", "VSS")}
check(set(physical_ports) - supplies == set(logical_ports),
      f"both netlists have the same {len(logical_ports)} signal ports")
check(physical_cells > logical_cells,
      f"netlists hold {logical_cells} cells without and {physical_cells} with physical-only cells")
with open(view(f"{DESIGN}.v")) as netlist:
    text = netlist.read()
physical_only = len(re.findall(r"^ (?:FILLER|TAPCELL|DECAP)\w* ", text, re.M))
check(physical_only == 0, f"no fill, tap or decap cell in {DESIGN}.v ({physical_only})")
with open(view(f"{DESIGN}_physical.v")) as netlist:
    physical_only = len(re.findall(r"^ (?:FILLER|TAPCELL|DECAP)\w* ", netlist.read(), re.M))
check(physical_cells - logical_cells == physical_only,
      f"the netlists differ by the {physical_only} fill, tap and decap cells")

# pins, size and supplies of the abstract
with open(view(f"{DESIGN}.lef")) as lef:
    lef_text = lef.read()
lef_pins = dict(re.findall(r"^\s*PIN (\S+)\s*\n(?:.*\n)*?\s*USE (\w+) ;", lef_text, re.M))
signal_pins = {name for name, use in lef_pins.items() if use not in ("POWER", "GROUND")}
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", lef_text)
check(signal_pins == set(logical_ports),
      f"abstract pins equal the netlist ports ({len(signal_pins)} against {len(logical_ports)};"
      f" only in the abstract: {sorted(signal_pins - set(logical_ports))[:3]},"
      f" only in the netlist: {sorted(set(logical_ports) - signal_pins)[:3]})")
check(sorted(name for name, use in lef_pins.items() if use in ("POWER", "GROUND")) == ["VDD", "VSS"],
      "abstract has the supply pins VDD and VSS")
width, height = float(size.group(1)), float(size.group(2))


# pins and clock-to-output of each timing model
def liberty(path):
    with open(path) as model:
        text = model.read()
    library = re.search(r"^library \((\S+)\)", text, re.M).group(1)
    cell = re.search(r"^\s*cell \(\"?(\w+)\"?\)", text, re.M).group(1)
    pins = set(re.findall(r"^\s*pin\(\"([^\"]+)\"\)", text, re.M))
    output = re.search(r"pin\(\"host_out_data\[0\]\"\)[^}]*?related_pin : \"clk_core\";\s*timing_type : rising_edge;"
                       r"\s*cell_rise\(\w+\) \{\s*index_1\([^)]*\);\s*values\(\"([\d.]+)", text)
    voltage = float(re.search(r"nom_voltage\s*:\s*([\d.]+);", text).group(1))
    return library, cell, pins, float(output.group(1)) if output else None, voltage, text


clock_to_output = {}
for corner in CORNERS:
    for analysis in ANALYSES:
        name = f"{corner} {analysis}"
        library, cell, pins, delay, voltage, text = liberty(view(f"{DESIGN}_{corner}_{analysis}.lib"))
        check(library == f"{DESIGN}_{corner}_{analysis}" and cell == DESIGN,
              f"model {name}: library {library}, cell {cell}")
        check(pins == set(logical_ports), f"model {name}: pins equal the netlist ports ({len(pins)})")
        check(delay is not None, f"model {name}: clk_core to host_out_data[0] arc present ({delay} ps at the"
              " smallest load)")
        check(re.search(r"\n\s*area : [\d.]+;\n", text) is not None, f"model {name}: area attribute closed")
        supplies = re.findall(r"pg_pin\(\"(\w+)\"\) \{\s*voltage_name : \w+;\s*pg_type : (\w+);", text)
        check(sorted(supplies) == [("VDD", "primary_power"), ("VSS", "primary_ground")],
              f"model {name}: supplies VDD and VSS as supply pins ({supplies})")
        print(f"handoff-check: model {name} nominal voltage {voltage} V")
        clock_to_output[corner, analysis] = delay if delay is not None else 0.0
    check(clock_to_output[corner, "early"] <= clock_to_output[corner, "late"],
          f"model {corner}: early clock-to-output of host_out_data[0] not after the late one"
          f" ({clock_to_output[corner, 'early']:.1f} and {clock_to_output[corner, 'late']:.1f} ps)")
for analysis in ANALYSES:
    check(clock_to_output["ss", analysis] > clock_to_output["tt", analysis] > clock_to_output["ff", analysis],
          f"{analysis} clock-to-output falls from SS to TT to FF, so no model took another corner's: "
          + ", ".join(f"{corner} {clock_to_output[corner, analysis]:.1f} ps" for corner in CORNERS))


# parasitics: design name, and the same RC at every corner
def spef_digest(path):
    digest = hashlib.sha256()
    design = None
    with open(path, "rb") as spef:
        for line in spef:
            if line.startswith(b"*DATE"):
                continue
            if line.startswith(b"*DESIGN "):
                design = line.split(b'"')[1].decode()
            digest.update(line)
    return design, digest.hexdigest()


digests = {}
for corner in CORNERS:
    design, digests[corner] = spef_digest(view(f"{DESIGN}_{corner}.spef"))
    check(design == DESIGN, f"parasitics {corner}: design {design}")
print("handoff-check: parasitics " + ("equal at every corner, from the one ASAP7 extraction model"
                                     if len(set(digests.values())) == 1 else "differ between corners"))

# constraints written with numbers only
for mode in MODES:
    for corner in CORNERS:
        with open(view(f"{DESIGN}_{mode}_{corner}.sdc")) as sdc:
            text = sdc.read()
        machine = re.findall(r"/opt/signoff|at_mean_arrival|mean_clock_arrival|-reference_pin|clock_tree_built", text)
        check(not machine, f"constraints {mode} {corner}: stand alone, no arrival helper ({len(machine)})")

# GDS: one top cell of the block's size, keep-out empty below M5
layout = kdb.Layout()
layout.read(view(f"{DESIGN}.gds"))
tops = [cell.name for cell in layout.top_cells()]
check(tops == [DESIGN], f"GDS top cell {tops}")
top = layout.cell(DESIGN)
box = top.dbbox()
check(box.left >= -0.001 and box.bottom >= -0.001 and box.right <= width + 0.001 and box.top <= height + 0.001,
      f"GDS extent {box} inside the abstract's {width} x {height} um")
margin = float(os.environ["CORE_MARGIN"])
side = float(os.environ["KEEPOUT_FRACTION"]) * (height - 2 * margin)
keepout = kdb.DBox(width - margin - side, height - margin - side, width - margin, height - margin)
below_m5 = {"M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "V2": (25, 0), "M3": (30, 0), "V3": (35, 0),
            "M4": (40, 0), "V4": (45, 0)}
area = kdb.Region(keepout.to_itype(layout.dbu))
found = {}
for name, (layer, datatype) in below_m5.items():
    index = layout.find_layer(layer, datatype)
    if index is None:
        continue
    shapes = kdb.Region(top.begin_shapes_rec_touching(index, keepout.to_itype(layout.dbu))) & area
    if not shapes.is_empty():
        found[name] = shapes.count()
check(not found, f"no shape on M1 to M4 or their vias in the keep-out {keepout} ({found})")
inside = top.each_overlapping_inst(keepout.enlarged(-0.001, -0.001))
cells_inside = [layout.cell(inst.cell_index).name for inst in inside]
cells_inside = [name for name in cells_inside if not name.upper().startswith("VIA_")]
check(not cells_inside, f"no cell placed in the keep-out, vias aside ({len(cells_inside)}: {cells_inside[:3]})")
abstracts = sorted(cell.name for cell in layout.each_cell()
                   if cell.name.startswith("fake") and cell.bbox().empty())
print(f"handoff-check: memory macros without layout in the GDS: {', '.join(abstracts) or 'none'}")

if failures:
    print(f"handoff-check: FAIL {len(failures)} checks")
    sys.exit(1)
print("handoff-check: files read back")

# the manifest, once every file has passed
if arguments.manifest:
    commands = {
        "gds": ("GDS", "", "", "copy of the flow's final.gds (flow/handoff.mk)"),
        "lef": ("abstract", "", "", "write_abstract_lef (flow/handoff.tcl)"),
        "v": ("netlist without physical-only cells", "", "",
              "write_verilog -remove_cells (fill, tap, decap masters) (flow/handoff.tcl)"),
        "physical.v": ("netlist with physical-only cells and supplies", "", "",
                       "write_verilog -include_pwr_gnd (flow/handoff.tcl)"),
    }
    rows = []
    for name in views:
        suffix = name[len(DESIGN) + 1:] if name.startswith(DESIGN + "_") else name.split(".", 1)[1]
        corner_match = re.search(r"_(ss|tt|ff)[._]", name)
        corner = corner_match.group(1).upper() if corner_match else ""
        mode = next((mode for mode in MODES if f"_{mode}_" in name), "")
        if name.endswith("_late.lib"):
            entry = ("timing model for setup (max)", corner, "func",
                     "write_timing_model, one corner a session, fitted to the latest flat paths"
                     " (flow/handoff_model.tcl, flow/handoff_model_fit.tcl)")
        elif name.endswith("_early.lib"):
            entry = ("timing model for hold (min)", corner, "func",
                     "write_timing_model, one corner a session, fitted to the earliest flat paths"
                     " (flow/handoff_model.tcl, flow/handoff_model_fit.tcl)")
        elif name.endswith(".spef"):
            entry = ("parasitics", corner, "", "extract_parasitics with rcx_patterns.rules, write_spef"
                     " (flow/handoff_spef.tcl)")
        elif name.endswith(".sdc"):
            entry = ("constraints", corner, mode, f"flow/handoff_sdc.tcl from constraints/{mode}.sdc")
        else:
            entry = commands[suffix]
        rows.append([name, entry[0], entry[1] or "all", entry[2] or "all", str(os.path.getsize(view(name))), entry[3]])
    with open(arguments.manifest, "w") as manifest:
        manifest.write(f"# Generated by flow/handoff_check.py from {arguments.database},"
                       " after every view was read back (logs/check_*.log)\n")
        manifest.write("file\tview\tcorner\tmode\tbytes\tcommand\n")
        for row in rows:
            manifest.write("\t".join(row) + "\n")
    print(f"handoff-check: wrote {arguments.manifest}")
