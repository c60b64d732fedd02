# Routed layout picture from the DEF
import os

import pya

ports = clock_ports.split()

# Read the die, the rows and the clock nets with their pins from the DEF
# text. The layout reader drops the backslash escapes from names, so they are
# dropped here as well.
die = None
rows = []
nets = {}
with open(def_path) as handle:
    in_nets = False
    pins = None
    for line in handle:
        if line.startswith("DIEAREA "):
            numbers = [int(word) for word in line.replace("(", " ").replace(")", " ").split()[1:-1]]
            die = pya.Box(*numbers)
        elif line.startswith("ROW "):
            words = line.split()
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append((x, y, x + count * step))
        elif line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            if line.startswith("    - "):
                name = line.split()[1].replace("\\", "")
                line = line.split(None, 2)[2] if len(line.split()) > 2 else ""
                pins = []
                clock = False
                collecting = True
            if pins is None:
                continue
            if collecting:
                connections, plus, _ = line.partition("+")
                words = connections.replace("(", " ").replace(")", " ").replace(";", " ").replace("\\", "").split()
                pins.extend(zip(words[0::2], words[1::2]))
                collecting = not plus
            clock = clock or "+ USE CLOCK" in line
            if line.rstrip().endswith(";"):
                if clock:
                    nets[name] = pins
                pins = None
if die is None or not rows or not nets:
    raise RuntimeError(f"route_image: no die area, rows or clock nets in {def_path}")
print(f"route_image: {len(nets)} clock nets in {def_path}")

# Walk each clock tree down from its port. A net that drives tree cells is
# drawn as trunk, one that drives only sinks as leaves.
driven = {}
for net, pins in nets.items():
    for instance, pin in pins:
        if pin in ("Y", "GCLK"):
            driven[instance] = net
domain = {}
trunks = set()
for port in ports:
    stack = [port]
    while stack:
        net = stack.pop()
        if net not in nets or net in domain:
            continue
        domain[net] = port
        below = [driven[instance] for instance, pin in nets[net] if pin in ("A", "CLK") and instance in driven]
        if below:
            trunks.add(net)
        stack.extend(below)
for net in nets:
    domain.setdefault(net, "other")
clock_cells = set(driven)
for port in ports + ["other"]:
    count = sum(1 for net in nets if domain[net] == port)
    trunk_count = sum(1 for net in trunks if domain[net] == port)
    print(f"route_image: {port}: {count} nets, {trunk_count} of them trunks")

# read the layout with net and instance names
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
config.macro_resolution_mode = 1
config.net_property_name = "net"
config.instance_property_name = "instance"
config.produce_cell_outlines = True
config.produce_placement_blockages = True
for switch in ("special_routing", "lef_pins", "obstructions", "via_geometry", "pins", "labels", "lef_labels",
               "fills", "blockages"):
    setattr(config, f"produce_{switch}", False)
source = pya.Layout()
source.read(def_path, options)
top = source.top_cell()

# set up the picture layers in drawing order
tones = {
    "clk_core": (0xb2182b, 0xf4a582),
    "clk_cap": (0x2166ac, 0x92c5de),
    "clk_play": (0x1b7837, 0x7fbf7b),
    "other": (0x762a83, 0xc2a5cf),
}
styles = [
    ("die", 0xffffff, 0x606060, 1, 1),
    ("core", 0xffffff, 0xb0b0b0, 1, 1),
    ("standard cells", 0xe2e2e2, 0xe2e2e2, 0, 0),
    ("macros", 0xbccad8, 0x2c3e50, 0, 1),
    ("keep-out", 0xe08214, 0xe08214, 7, 2),
]
styles += [(f"{port} leaves", tones[port][1], tones[port][1], 0, 1) for port in tones]
styles += [(f"{port} trunk", tones[port][0], tones[port][0], 0, 2) for port in tones]
styles += [("clock buffers", 0x000000, 0x000000, 0, 1), ("legend", 0x202020, 0x202020, 0, 0)]
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
layers = {label: picture.layer(number, 0) for number, (label, *_) in enumerate(styles, 1)}

# draw the die and core outlines
levels = sorted({y for _, y, _ in rows})
row_height = min(upper - lower for lower, upper in zip(levels, levels[1:]))
core = pya.Box(min(x for x, _, _ in rows), levels[0], max(end for _, _, end in rows), levels[-1] + row_height)
canvas.shapes(layers["die"]).insert(die)
canvas.shapes(layers["core"]).insert(core)

# sort the cells
cells = pya.Region()
for instance in top.each_inst():
    master = instance.cell.name
    if master.startswith(("VIA", "FILLER", "TAPCELL")):
        continue
    box = instance.bbox()
    if master.startswith("fake"):
        canvas.shapes(layers["macros"]).insert(box)
    elif instance.property("instance") in clock_cells:
        canvas.shapes(layers["clock buffers"]).insert(box)
    else:
        cells.insert(box)

# Close the gaps between neighbouring cells, which are finer than a pixel and
# would otherwise draw as noise.
gap = 2 * row_height
canvas.shapes(layers["standard cells"]).insert(cells.merged().sized(gap).sized(-gap))

# copy the keep-out
for index in source.layer_indexes():
    if source.get_info(index).name == "PLACEMENT_BLK":
        canvas.shapes(layers["keep-out"]).insert(top.shapes(index))

# copy the clock wires
names = {}
seen = set()
for index in source.layer_indexes():
    info = source.get_info(index)
    if not info.name.startswith("M") or info.datatype != 0:
        continue
    for shape in top.shapes(index).each():
        key = shape.prop_id
        if key not in names:
            names[key] = dict(source.properties(key)).get("net") if key else None
        net = names[key]
        if net in nets:
            seen.add(net)
            level = "trunk" if net in trunks else "leaves"
            canvas.shapes(layers[f"{domain[net]} {level}"]).insert(shape)
missing = [net for net in nets if net not in seen]
print(f"route_image: wires of {len(seen)} clock nets drawn, none found for {len(missing)}"
      + (f" ({missing[0]} ...)" if missing else ""))

# Put the legend below the die, a swatch and a name each (a clock's swatch
# is half trunk, half leaves), with the names as polygons scaled to fit.
entries = [("macros", "macro"), ("keep-out", "keep-out"), ("standard cells", "cells")]
entries += [(f"{port} trunk", port) for port in ports]
entries += [("clock buffers", "clock cells")]
if "other" in domain.values():
    entries.insert(-1, ("other trunk", "other clocks"))
font = pya.TextGenerator.default_generator()
glyphs = [font.text(text, picture.dbu, 1.0) for _, text in entries]
natural = sum(glyph.bbox().width() for glyph in glyphs) + len(entries) * 5000
scale = min(die.height() / 30000, die.width() / natural)
swatch = round(1000 * scale)
baseline = die.bottom - 3 * swatch
left = die.left
for (label, _), glyph in zip(entries, glyphs):
    if label.endswith(" trunk"):
        canvas.shapes(layers[label]).insert(pya.Box(left, baseline, left + swatch, baseline + swatch))
        leaves = label.replace(" trunk", " leaves")
        canvas.shapes(layers[leaves]).insert(pya.Box(left + swatch, baseline, left + 2 * swatch, baseline + swatch))
    else:
        canvas.shapes(layers[label]).insert(pya.Box(left, baseline, left + 2 * swatch, baseline + swatch))
    glyph = glyph.transformed(pya.ICplxTrans(scale, 0, False, left + 3 * swatch, baseline))
    canvas.shapes(layers["legend"]).insert(glyph)
    left = glyph.bbox().right + 2 * swatch

# render
view = pya.LayoutView()
view.show_layout(picture, False)
view.select_cell(canvas.cell_index(), 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for label, fill, frame, dither, line in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layers[label]).layer}/0@1"
    properties.name = label
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = line
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
frame = die.enlarged(swatch, swatch) + pya.Point(die.left, baseline - swatch)
view.zoom_box(frame.to_dtype(picture.dbu))
view.save_image(image_path, int(image_width), round(int(image_width) * frame.height() / frame.width()))
print(f"route_image: {image_path}")
