# Floorplan, macros, keep-out, pins and taps
import math
import os
import sys
import tomllib

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import macros  # noqa: E402
import pins  # noqa: E402

build = os.environ["FLOW_BUILD"]
results = os.environ["FLOW_RESULTS"]
tech = Tech()
design = Design(tech)
design.readDb(f"{results}/2_scan.odb")
block = design.getBlock()
scale = block.getDbUnitsPerMicron()
site = None
for lib in tech.getDB().getLibs():
    site = site or lib.findSite(os.environ["PLACE_SITE"])
site_width = site.getWidth() / scale
row_height = site.getHeight() / scale

# size the core from cell and macro area
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / scale ** 2
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area
utilization = float(os.environ["CORE_UTIL"])
aspect = float(os.environ["CORE_ASPECT"])
core_area = (cell_area + macro_area) / utilization
height = math.sqrt(core_area / aspect)
height = round(height / (2 * row_height)) * 2 * row_height
width = round(core_area / height / site_width) * site_width
print(f"floorplan: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
      f"{100 * utilization:.0f}% would give a core of {width:.3f} x {height:.3f} um")

# Take the outline frozen with the RTL, so that a later RTL change keeps the
# die that the limits hold.
with open(os.environ["FROZEN_OUTLINE"], "rb") as handle:
    outline = tomllib.load(handle)
width = outline["core"]["width"]
height = outline["core"]["height"]
margin = outline["core"]["x"]
if abs(outline["core"]["y"] - margin) > 1e-6 or abs(outline["die"]["width"] - width - 2 * margin) > 1e-3 \
        or abs(outline["die"]["height"] - height - 2 * margin) > 1e-3:
    raise SystemExit(f"floorplan: {os.environ['FROZEN_OUTLINE']} is not a core centred in its die")
print(f"floorplan: frozen core {width:.3f} x {height:.3f} um, starting utilization "
      f"{100 * (cell_area + macro_area) / (width * height):.2f}%")

# make the die, rows and tracks
core = (margin, margin, margin + width, margin + height)
design.evalTclString(
    f"initialize_floorplan -site {os.environ['PLACE_SITE']} "
    f"-die_area {{0 0 {width + 2 * margin:.3f} {height + 2 * margin:.3f}}} "
    f"-core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}")
design.evalTclString(f"source {os.environ['PLATFORM_DIR']}/openRoad/make_tracks.tcl")

# keep-out for the playback PLL in the northeast corner
side = float(os.environ["KEEPOUT_FRACTION"]) * height
side = math.ceil(side / row_height) * row_height
keepout = (core[2] - side, core[3] - side, core[2], core[3])
die = block.getDieArea()
x1, y1 = int(round(keepout[0] * scale)), int(round(keepout[1] * scale))
odb.dbBlockage_create(block, x1, y1, int(round(keepout[2] * scale)), int(round(keepout[3] * scale)))
for layer_name in ("M1", "M2", "M3", "M4"):
    layer = tech.getDB().getTech().findLayer(layer_name)
    odb.dbObstruction_create(block, layer, x1, y1, die.xMax(), die.yMax())
print(f"floorplan: keep-out {side:.3f} um square at {keepout[0]:.3f} {keepout[1]:.3f}")

# Shorten the rows near the keep-out, so that no cell, tap or rail lands
# there. The halo keeps rails clear of the routing blockage, where pdngen
# would leave them without vias.
halo = 4 * site.getHeight()
for row in list(block.getRows()):
    box = row.getBBox()
    if box.yMax() <= y1 - halo:
        continue
    name, origin, orient = row.getName(), row.getOrigin(), row.getOrient()
    sites = (x1 - halo - origin[0]) // site.getWidth()
    odb.dbRow_destroy(row)
    odb.dbRow_create(block, name, site, origin[0], origin[1], orient, "HORIZONTAL", sites, site.getWidth())

# place macros by master, in zones from west to east
targets = int(os.environ["TARGETS"])
channel = float(os.environ["MACRO_CHANNEL"])
regfile = tech.getDB().findMaster("fakeregfile_64x64").getWidth() / scale
west_zone = max(0.14 * width, 2 * channel + regfile)
zones = (core[0] + west_zone, keepout[0])
placed = macros.place_all(design, core, zones, targets, channel)
tables = sorted((box for (box, _), name in zip(placed.values(), placed)
                 if block.findInst(name).getMaster().getName() == "fakeram7_64x256"),
                key=lambda box: box[0])
middle = targets // 2
gap = (tables[middle - 1][2], tables[middle][0])
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        inst.setPlacementStatus("FIRM")

# place pins by interface side
constraints = f"{results}/3_pins.tcl"
pins.write_constraints(block, constraints, core, keepout, gap,
                       (os.environ["PIN_LAYER_H"], os.environ["PIN_LAYER_V"]),
                       os.environ.get("FROZEN_PINS") or None)
design.evalTclString(f"source {constraints}")

# insert taps and end caps, with a halo around macros
halo = float(os.environ["MACRO_HALO"])
design.evalTclString(
    f"tapcell -distance {os.environ['TAP_DISTANCE']} -tapcell_master {os.environ['TAP_CELL']} "
    f"-endcap_master {os.environ['TAP_CELL']} -halo_width_x {halo} -halo_width_y {halo}")

design.writeDb(f"{results}/3_floorplan.odb")
