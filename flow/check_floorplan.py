# Floorplan and scan targets on a placed database
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import macros as macro_placement  # noqa: E402
import scan_chains  # noqa: E402

TOLERANCE = 0.1
failures = []


def check(condition, message):
    print(f"check_floorplan: {'pass' if condition else 'FAIL'}  {message}")
    if not condition:
        failures.append(message)


def um(value):
    return value / scale


def report_chain(number, clocks, length, inversions, end):
    print(f"check_floorplan: info  chain {number:2d}  {' '.join(clocks) or '-':9s}  {length:5d} flops  "
          f"{inversions:5d} inversions  reaches {end}")


path = sys.argv[1]
tech = Tech()
design = Design(tech)
design.readDb(path)
block = design.getBlock()
scale = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
core_box = (um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax()))
width = core_box[2] - core_box[0]
height = core_box[3] - core_box[1]
print(f"check_floorplan: {path}, core {width:.3f} x {height:.3f} um")

# flow settings
check(os.environ.get("CORE_UTIL") == "0.52", f"CORE_UTIL is 0.52 (is {os.environ.get('CORE_UTIL')})")
check(os.environ.get("CORE_ASPECT") == "1.6", f"CORE_ASPECT is 1.6 (is {os.environ.get('CORE_ASPECT')})")
check(os.environ.get("MAX_ROUTING_LAYER") == "M7",
      f"MAX_ROUTING_LAYER is M7 (is {os.environ.get('MAX_ROUTING_LAYER')})")
check(abs(width / height - 1.6) < 0.01, f"core aspect {width / height:.3f} within 0.01 of 1.6")

# starting utilization, from the floorplan database of the same run
floorplan = os.path.join(os.path.dirname(path), "3_floorplan.odb")
start = odb.dbDatabase.create()
odb.read_db(start, floorplan)
used = 0.0
for inst in start.getChip().getBlock().getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
        continue
    used += master.getWidth() * master.getHeight() / scale ** 2
utilization = used / (width * height)
check(abs(utilization - 0.52) < 0.005, f"starting utilization {100 * utilization:.2f}% within 0.5 of 52%")

# placement now, macros and taps included
placed = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
             for inst in block.getInsts()) / scale ** 2
print(f"check_floorplan: info  utilization now {100 * placed / (width * height):.2f}%")

# keep-out square in the northeast corner
side = float(os.environ.get("KEEPOUT_FRACTION", "0.2")) * height
keepout = (core_box[2] - side, core_box[3] - side, core_box[2], core_box[3])


def overlaps(box, area=keepout):
    return box[0] < area[2] - 1e-3 and box[2] > area[0] + 1e-3 and box[1] < area[3] - 1e-3 and box[3] > area[1] + 1e-3


def box_of(rect):
    return (um(rect.xMin()), um(rect.yMin()), um(rect.xMax()), um(rect.yMax()))


blocked = [box_of(blockage.getBBox()) for blockage in block.getBlockages()]
check(any(box[0] <= keepout[0] + 0.3 and box[1] <= keepout[1] + 0.3 and box[2] >= keepout[2] - TOLERANCE
          and box[3] >= keepout[3] - TOLERANCE for box in blocked),
      f"placement blockage covers the keep-out {side:.2f} um square")
for layer in ("M1", "M2", "M3", "M4"):
    covered = [box_of(obstruction.getBBox()) for obstruction in block.getObstructions()
               if obstruction.getBBox().getTechLayer().getName() == layer]
    check(any(box[0] <= keepout[0] + 0.3 and box[1] <= keepout[1] + 0.3 and box[2] >= keepout[2] - TOLERANCE
              and box[3] >= keepout[3] - TOLERANCE for box in covered),
          f"routing blockage on {layer} covers the keep-out")
inside = [inst.getName() for inst in block.getInsts() if overlaps(box_of(inst.getBBox()))]
check(not inside, f"no cell or macro in the keep-out ({len(inside)} found{': ' + inside[0] if inside else ''})")
low_wires = 0
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                continue
            if shape.getTechLayer().getRoutingLevel() < 5 and overlaps(box_of(shape)):
                low_wires += 1
check(low_wires == 0, f"no supply wire below M5 in the keep-out ({low_wires} found)")
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            if shape.getTechLayer().getRoutingLevel() < 5 and overlaps(box_of(shape)):
                failures.append(f"pin {bterm.getName()} in the keep-out")

# pin sides by interface
sides = {"cap_": "west", "clk_cap": "west", "rst_cap_n": "west",
         "play_": "east", "clk_play": "east", "rst_play_n": "east",
         "host_": "south", "clk_core": "south", "rst_core_n": "south", "scan_": "south"}
wrong = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    expected = next((side_name for prefix, side_name in sides.items() if name.startswith(prefix)), None)
    boxes = [box_of(shape) for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
    if expected is None or not boxes:
        wrong.append(f"{name} unplaced or without a side")
        continue
    x = (boxes[0][0] + boxes[0][2]) / 2
    y = (boxes[0][1] + boxes[0][3]) / 2
    actual = {abs(x - um(die.xMin())): "west", abs(x - um(die.xMax())): "east",
              abs(y - um(die.yMin())): "south", abs(y - um(die.yMax())): "north"}[
        min(abs(x - um(die.xMin())), abs(x - um(die.xMax())), abs(y - um(die.yMin())), abs(y - um(die.yMax())))]
    if actual != expected:
        wrong.append(f"{name} on the {actual} side, not the {expected}")
    elif expected == "east" and y > keepout[1]:
        wrong.append(f"{name} beside the keep-out")
    elif name.startswith(("host_", "clk_core", "rst_core_n")) and not (
            um(die.xMin()) + 0.3 * um(die.xMax() - die.xMin()) < x < um(die.xMin()) + 0.7 * um(die.xMax() - die.xMin())):
        wrong.append(f"{name} outside the centre of the south side")
check(not wrong, f"every pin on its interface's side ({len(wrong)} wrong{': ' + wrong[0] if wrong else ''})")

# macros: orientation, inside the core, flush or with a channel
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
channel = float(os.environ.get("MACRO_CHANNEL", "10"))
boxes = {inst.getName(): box_of(inst.getBBox()) for inst in macros}
for inst in macros:
    name = inst.getName()
    box = boxes[name]
    check(inst.getOrient() in ("R0", "MY"), f"{name} orientation {inst.getOrient()} is R0 or MY")
    check(box[0] >= core_box[0] - 1e-3 and box[1] >= core_box[1] - 1e-3 and box[2] <= core_box[2] + 1e-3
          and box[3] <= core_box[3] + 1e-3, f"{name} inside the core")
    others = [other for other_name, other in boxes.items() if other_name != name]
    check(not any(overlaps(box, other) for other in others), f"{name} overlaps no macro")
    gaps = {
        "west": min([box[0] - other[2] for other in others if other[2] <= box[0] + 1e-3
                     and other[1] < box[3] and other[3] > box[1]] + [box[0] - core_box[0]]),
        "east": min([other[0] - box[2] for other in others if other[0] >= box[2] - 1e-3
                     and other[1] < box[3] and other[3] > box[1]] + [core_box[2] - box[2]]),
        "south": min([box[1] - other[3] for other in others if other[3] <= box[1] + 1e-3
                      and other[0] < box[2] and other[2] > box[0]] + [box[1] - core_box[1]]),
        "north": min([other[1] - box[3] for other in others if other[1] >= box[3] - 1e-3
                      and other[0] < box[2] and other[2] > box[0]] + [core_box[3] - box[3]]),
    }
    pin_side = "west" if inst.getOrient() == "R0" else "east"
    bad = [f"{side_name} {gap:.2f}" for side_name, gap in gaps.items()
           if TOLERANCE < gap < channel - 1e-3 or (side_name == pin_side and gap < channel - 1e-3)]
    check(not bad, f"{name} flush or {channel:g} um clear, pins {pin_side} in a channel"
          f"{' (' + ', '.join(bad) + ')' if bad else ''}")

# Stacked macros: every signal pin clear of the other macro's obstruction by
# the spacing to wide metal, or the router cannot reach it without a fault.
spacing = macro_placement.wide_spacing(block.getTech())
for upper in macros:
    for lower in macros:
        upper_box, lower_box = boxes[upper.getName()], boxes[lower.getName()]
        gap = upper_box[1] - lower_box[3]
        if upper is lower or not -1e-3 < gap <= TOLERANCE or upper_box[0] >= lower_box[2] or upper_box[2] <= lower_box[0]:
            continue
        clearance = gap + min(macro_placement.edge_clearance(upper.getMaster(), "bottom"),
                              macro_placement.edge_clearance(lower.getMaster(), "top"))
        check(clearance >= spacing - 1e-4, f"{upper.getName()} above {lower.getName()}: pins {clearance:.3f} um "
              f"from the other's edge, at least {spacing:.3f}")

# scan flops
unscanned = set(os.environ.get("SCAN_EXCLUDE_MODULES", "").split())
excluded = []
with open(os.path.join(os.path.dirname(path), "1_units.tsv")) as handle:
    for line in handle:
        instance, module = line.rstrip("\n").split("\t")
        if module in unscanned:
            excluded.append(instance + ".")
plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")
         and not inst.getName().replace("\\", "").startswith(tuple(excluded))]
check(not plain, f"every DFFHQN outside {' '.join(sorted(unscanned))} swapped for a scan flop ({len(plain)} left)")
scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
unconnected = [inst.getName() for inst in scan_flops
               if inst.findITerm("SE").getNet() is None or inst.findITerm("SI").getNet() is None]
check(scan_flops and not unconnected, f"{len(scan_flops)} scan flops with SE and SI connected")

# scan chains, read back SI by SI from each scan_in port
try:
    chain_failures = scan_chains.verify(block, report=report_chain)
except (OSError, ValueError, KeyError) as error:
    chain_failures = [f"chains not read: {error}"]
for failure in chain_failures:
    check(False, failure)
if not chain_failures:
    check(True, f"{scan_chains.CHAIN_COUNT} chains from scan_in[k] to scan_out[k], each on its own clock, "
          f"none ending on a synchronizer first stage, every scan flop on one")

if failures:
    print(f"check_floorplan: {len(failures)} failed")
    sys.exit(1)
print("check_floorplan: all passed")
