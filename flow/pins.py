# Pin regions by interface side


def write_constraints(block, path, core, keepout, gap, layers, frozen=None):
    """Write place_pins constraints for each interface and return their text."""
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die_bottom = die.yMin() / scale
    names = [bterm.getName() for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND")]

    def select(*prefixes):
        return sorted(name for name in names if name.startswith(prefixes))

    groups = {
        "capture": select("clk_cap", "rst_cap_n", "cap_"),
        "playback": select("clk_play", "rst_play_n", "play_"),
        "host": select("clk_core", "rst_core_n", "host_"),
        "scan_in": select("scan_en", "scan_in"),
        "scan_out": select("scan_out"),
    }
    placed = sum(len(group) for group in groups.values())
    if placed != len(names):
        missing = sorted(set(names) - {name for group in groups.values() for name in group})
        raise SystemExit(f"pins: no side for {missing}")

    # Split the south gap between the tables: host in the middle third,
    # scan on either side.
    gap_left, gap_right = gap
    third = (gap_right - gap_left) / 3
    keepout_bottom = keepout[1]
    regions = {
        "capture": f"left:{core[1] + 1:.3f}-{core[3] - 1:.3f}",
        "playback": f"right:{core[1] + 1:.3f}-{keepout_bottom - 1:.3f}",
        "host": f"bottom:{gap_left + third:.3f}-{gap_right - third:.3f}",
        "scan_in": f"bottom:{gap_left + 0.5:.3f}-{gap_left + third:.3f}",
        "scan_out": f"bottom:{gap_right - third:.3f}-{gap_right - 0.5:.3f}",
    }
    lines = ["# Pin constraints, written by flow/pins.py from the floorplan"]
    if frozen:
        lines += frozen_pins(frozen, groups, regions, block)
    else:
        for group, pins in groups.items():
            names_text = " ".join(pins)
            lines.append(f"set_io_pin_constraint -region {regions[group]} -pin_names {{{names_text}}}")
        horizontal, vertical = layers
        lines.append(f"place_pins -hor_layers {horizontal} -ver_layers {vertical} -min_distance 2 "
                     f"-min_distance_in_tracks -corner_avoidance 1")
    text = "\n".join(lines) + "\n"
    with open(path, "w") as handle:
        handle.write(text)
    for group, pins in groups.items():
        print(f"pins: {len(pins):4d} {group:9s} {regions[group]}")
    return text


def frozen_pins(path, groups, regions, block):
    """Return place_pin commands for the positions of a pin table, each checked against its side's region."""
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    left, bottom, right = die.xMin() / scale, die.yMin() / scale, die.xMax() / scale
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("pin\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"pins: unparsed line in {path}: {line.rstrip()}")
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
    wanted = {name for pins in groups.values() for name in pins}
    if set(rows) != wanted:
        missing = sorted(wanted - set(rows))[:5]
        extra = sorted(set(rows) - wanted)[:5]
        raise SystemExit(f"pins: {path} does not match the design's pins (missing {missing}, extra {extra}); "
                         "write the table again from a layout of this netlist")

    # keep each pin on its own side and within its range
    lines = []
    for group, pins in groups.items():
        side, span = regions[group].split(":")
        low, high = map(float, span.split("-"))
        for name in pins:
            layer, x, y, pin_width, pin_height = rows[name]
            edge, along = {"left": (x - left, y), "right": (right - x, y), "bottom": (y - bottom, x)}[side]
            if edge > 1.0 or not low <= along <= high:
                raise SystemExit(f"pins: {name} at ({x}, {y}) lies outside the {group} region {regions[group]}")
            lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}} "
                         f"-pin_size {{{pin_width} {pin_height}}}")
    print(f"pins: {len(lines)} pins placed from {path}")
    return lines
