# Macro placement from the data flow
import math
import re

SITE_WIDTH = 0.054
M4_PITCH = 0.048


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def find_macros(block, master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: natural_key(inst.getName()))


def clock_source(net, depth=8):
    """Name the port that drives a clock net, through buffers and clock gates."""
    for _ in range(depth):
        if net is None:
            return None
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inputs = [iterm for iterm in drivers[0].getInst().getITerms()
                  if iterm.isInputSignal() and iterm.getMTerm().getName() in ("A", "CLK")]
        net = inputs[0].getNet() if inputs else None
    return None


def edge_clearance(master, edge, layer_name="M4"):
    """Distance in um from a master's bottom or top edge to its nearest signal pin on a layer."""
    scale = master.getLib().getTech().getDbUnitsPerMicron()
    nearest = math.inf
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                layer = shape.getTechLayer()
                if layer is None or layer.getName() != layer_name:
                    continue
                distance = shape.yMin() if edge == "bottom" else master.getHeight() - shape.yMax()
                nearest = min(nearest, distance)
    return nearest / scale


def wide_spacing(tech, layer_name="M4"):
    """Spacing in um that a layer needs next to wide metal, such as a macro's obstruction."""
    layer = tech.findLayer(layer_name)
    scale = tech.getDbUnitsPerMicron()
    return layer.getSpacing(10 * scale, 0) / scale


def stack_gap(upper, lower, spacing):
    """Gap in um that keeps the pins of two stacked macros clear of each other's obstruction."""
    return max(0.0, spacing - min(edge_clearance(upper.getMaster(), "bottom"),
                                  edge_clearance(lower.getMaster(), "top")))


def place(design, name, x, y, orientation, x_round=math.floor):
    """Place one macro with its pins on the routing tracks, return its box in um."""
    scale = design.getBlock().getDbUnitsPerMicron()

    # Snap inward to the site grid in x and the M4 pitch in y, so that
    # place_macro keeps the position and stacked macros don't overlap.
    core = design.getBlock().getCoreArea()
    left = core.xMin() / scale
    x = left + x_round((x - left) / SITE_WIDTH + (1e-6 if x_round is math.floor else -1e-6)) * SITE_WIDTH
    y = math.floor(y / M4_PITCH + 1e-6) * M4_PITCH
    design.evalTclString(
        f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}")
    inst = design.getBlock().findInst(name)
    box = inst.getBBox()
    return [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]


def place_all(design, core, zones, targets, channel):
    """Place every macro by master and return {instance: (box, orientation)}."""
    block = design.getBlock()
    left, bottom, right, top = core
    west_end, east_start = zones
    placed = {}

    def put(inst, x, y, orientation, x_round=math.floor):
        master = inst.getMaster()
        width = master.getWidth() / block.getDbUnitsPerMicron()
        height = master.getHeight() / block.getDbUnitsPerMicron()
        box = place(design, inst.getName(), x, y, orientation, x_round)
        placed[inst.getName()] = (box, orientation)
        print(f"macro: {inst.getName():60s} {orientation:3s} at {box[0]:8.3f} {box[1]:8.3f}"
              f" ({width:.2f} x {height:.2f})")
        return box

    # Stacked macros stand apart where a pin lies closer to the shared edge
    # than the spacing to wide metal: the tracker history RAMs have read pins
    # 48 nm from their bottom edge, which broke M4 spacing when flush.
    spacing = wide_spacing(block.getTech())

    # tracker history at the north edge of the west zone, pins east
    history = find_macros(block, "fakeram7_256x32")
    x = left + channel
    y = top
    above = None
    for inst in history:
        height = inst.getMaster().getHeight() / block.getDbUnitsPerMicron()
        gap = stack_gap(above, inst, spacing) if above else 0.0
        y = put(inst, x, y - gap - height, "MY", math.ceil)[1]
        above = inst

    # capture FIFO below them, a channel in from the west pins, pins east
    capture = find_macros(block, "fakeregfile_64x64")
    playback = []
    capture_rams = []
    for inst in capture:
        if clock_source(inst.findITerm("wclk").getNet()) == "clk_cap":
            capture_rams.append(inst)
        else:
            playback.append(inst)
    if len(capture_rams) != 2 or len(playback) != 3:
        raise SystemExit(f"macros: {len(capture_rams)} capture and {len(playback)} playback register files")
    for inst in capture_rams:
        height = inst.getMaster().getHeight() / block.getDbUnitsPerMicron()
        gap = stack_gap(above, inst, spacing)
        y = put(inst, x, y - gap - height, "MY", math.ceil)[1]
        above = inst
    if y < bottom + channel:
        raise SystemExit(f"macros: west column ends at {y:.2f}, inside the south channel")

    # one column per target: banks at the north edge facing each other,
    # the table at the south edge facing the centre of the block
    banks = find_macros(block, "fakeram_256x64")
    tables = find_macros(block, "fakeram7_64x256")
    if len(banks) != 2 * targets or len(tables) != targets:
        raise SystemExit(f"macros: {len(banks)} banks and {len(tables)} tables for {targets} targets")
    column = (east_start - west_end) / targets
    for index in range(targets):
        column_left = left + math.floor((west_end + index * column - left) / SITE_WIDTH) * SITE_WIDTH
        column_right = left + math.floor((west_end + (index + 1) * column - left) / SITE_WIDTH) * SITE_WIDTH
        bank_a, bank_b = banks[2 * index], banks[2 * index + 1]
        bank_height = bank_a.getMaster().getHeight() / block.getDbUnitsPerMicron()
        bank_width = bank_b.getMaster().getWidth() / block.getDbUnitsPerMicron()
        put(bank_a, column_left, top - bank_height, "MY")
        put(bank_b, column_right - bank_width, top - bank_height, "R0")
        if column - 2 * bank_width < channel:
            raise SystemExit(f"macros: bank channel {column - 2 * bank_width:.2f} um is under {channel}")
        table = tables[index]
        table_width = table.getMaster().getWidth() / block.getDbUnitsPerMicron()
        if index < targets / 2:
            put(table, column_left, bottom, "MY")
        else:
            put(table, column_right - table_width, bottom, "R0")

    # playback FIFO on the east side below the keep-out, a channel in from
    # the playback pins, pins west
    y = bottom + channel
    width = playback[0].getMaster().getWidth() / block.getDbUnitsPerMicron()
    for inst in playback:
        y = math.ceil(y / M4_PITCH - 1e-6) * M4_PITCH
        box = put(inst, right - channel - width, y, "R0")
        y = box[3]
    return placed
