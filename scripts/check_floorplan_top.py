#!/usr/bin/env python3
import argparse
import re
import sys

from check_floorplan import LAYERS, Checker, Layout, read_settings, read_sizes, records, section

# the slice outline check allows 1.2 +- 0.1, a twelfth either way; the top's
# 6:1 gets the same share
ASPECT_TARGET = 6.0
ASPECT_TOLERANCE = ASPECT_TARGET / 12
PLAIN_CHANNEL_LIMIT = 12.0
EPSILON = 0.0005
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

NORTH_PORTS = re.compile(r"^(ring_valid|ring_header|ring_data|clk$|rst_n$)")
WEST_PORTS = re.compile(r"^(desc_|credit_|cfg_|reg_clk$|reg_rst_n$|scan_)")
SOUTH_PORTS = re.compile(r"^array_(valid|data)")
SUPPLY = ("POWER", "GROUND")


def index_of(name):
    match = re.search(r"\[(\d+)\\?\]", name)
    return int(match.group(1)) if match else None


def read_via_shapes(lef_paths, text, layer):
    """Extent of each via on one metal layer, as (x1, y1, x2, y2) about its origin, in um."""
    shapes = {}
    for path in lef_paths:
        for match in re.finditer(r"^VIA\s+(\S+)(.*?)^END\s+\1", open(path).read(), re.S | re.M):
            found = re.search(rf"LAYER\s+{layer}\s*;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", match.group(2))
            if found:
                shapes[match.group(1)] = tuple(float(value) for value in found.groups())
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for record in records(section(text, "VIAS")):
        name = record.split()[1]
        rects = re.findall(rf"\+ RECT {layer} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        if rects:
            values = [[int(value) / units for value in rect] for rect in rects]
            shapes[name] = (min(v[0] for v in values), min(v[1] for v in values),
                            max(v[2] for v in values), max(v[3] for v in values))
            continue
        rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", record)
        if not rule or layer not in (rule.group(1), rule.group(3)):
            continue
        cut = [int(value) / units for value in re.search(r"\+ CUTSIZE (\d+) (\d+)", record).groups()]
        spacing = [int(value) / units for value in re.search(r"\+ CUTSPACING (\d+) (\d+)", record).groups()]
        enclosure = [int(value) / units for value in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", record).groups()]
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", record)
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        x_enclosure, y_enclosure = enclosure[0:2] if layer == rule.group(1) else enclosure[2:4]
        half_width = (columns * cut[0] + (columns - 1) * spacing[0]) / 2 + x_enclosure
        half_height = (rows * cut[1] + (rows - 1) * spacing[1]) / 2 + y_enclosure
        shapes[name] = (-half_width, -half_height, half_width, half_height)
    return shapes


def layer_width(lef_paths, layer):
    for path in lef_paths:
        match = re.search(rf"^LAYER\s+{layer}\s*$(.*?)^END\s+{layer}", open(path).read(), re.S | re.M)
        if match:
            width = re.search(r"^\s*WIDTH\s+(\S+)\s*;", match.group(1), re.M)
            if width:
                return float(width.group(1))
    raise ValueError(f"no width of {layer} in the LEF files")


def layer_shapes(text, name, layer, width, vias, units):
    """Shapes on one layer in a DEF section of routed nets: (net, use, x1, y1, x2, y2) in um."""
    shapes = []
    half = width / 2
    for record in records(section(text, name)):
        net = record.split()[1]
        use = re.search(r"\+ USE (\S+)", record)
        use = use.group(1) if use else "SIGNAL"
        for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", record)[1:]:
            words = statement.split()
            if not words or words[0] != layer:
                continue
            drawn = half
            if len(words) > 1 and words[1].isdigit():
                drawn = int(words[1]) / units / 2 or half
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", statement)
            xy = []
            for x, y in points:
                x = xy[-1][0] if x == "*" else int(x) / units
                y = xy[-1][1] if y == "*" else int(y) / units
                xy.append((x, y))
            if not xy:
                continue
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", statement)
            if rect:
                x1, y1, x2, y2 = (int(value) / units for value in rect.groups())
                shapes.append((net, use, xy[0][0] + x1, xy[0][1] + y1, xy[0][0] + x2, xy[0][1] + y2))
            for start, end in zip(xy, xy[1:]):
                shapes.append((net, use, min(start[0], end[0]) - drawn, min(start[1], end[1]) - drawn,
                               max(start[0], end[0]) + drawn, max(start[1], end[1]) + drawn))
            via = statement.split(")")[-1].split()
            if via and via[0] in vias:
                x1, y1, x2, y2 = vias[via[0]]
                shapes.append((net, use, xy[-1][0] + x1, xy[-1][1] + y1, xy[-1][0] + x2, xy[-1][1] + y2))
    return shapes


def special_uses(text):
    uses = {}
    for record in records(section(text, "SPECIALNETS")):
        use = re.search(r"\+ USE (\S+)", record)
        layers = set(re.findall(r"(?:ROUTED|NEW) (M\d|Pad) ", record))
        uses[record.split()[1]] = (use.group(1) if use else "SIGNAL", layers)
    return uses


def core_box(text, units, row_height):
    boxes = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        x, y, count, step = match.groups()
        x, y = int(x) / units, int(y) / units
        boxes.append((x, y, x + int(count) * int(step) / units, y + row_height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def read_list(path, name):
    match = re.search(rf"^\s*set\s+{name}\s+\{{([^}}]*)\}}", open(path).read(), re.M)
    if not match:
        raise ValueError(f"{path}: no list {name}")
    return match.group(1).split()


def starting_utilization(netlist, sizes, core_area):
    area = 0.0
    unknown = set()
    for master in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", open(netlist).read(), re.M):
        if master == "module":
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        if not master.startswith(PHYSICAL):
            area += sizes[master][0] * sizes[master][1]
    return area / core_area, area, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True, help="the top level's layout settings")
    parser.add_argument("--slice-settings", required=True, help="the slice's layout settings")
    parser.add_argument("--def", dest="layout", required=True, help="the top level's DEF")
    parser.add_argument("--slice-def", required=True, help="the slice's DEF, for its M6 bands and tracks")
    parser.add_argument("--synth", required=True, help="the top level's synthesized netlist")
    parser.add_argument("--slice-synth", required=True, help="the slice's synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cells, macros and the slice's abstract")
    options = parser.parse_args()

    settings = read_settings(options.settings)
    slice_settings = read_settings(options.slice_settings)
    sizes = read_sizes(options.lef)
    text = open(options.layout).read()
    layout = Layout(options.layout)
    slice_text = open(options.slice_def).read()
    units = layout.units
    result = Checker()

    die_x1, die_y1, die_x2, die_y2 = layout.die
    die_width = die_x2 - die_x1
    die_height = die_y2 - die_y1
    band_layer = settings["result_bus_layer"]
    pin_depth = settings["pin_depth"]

    # outline
    ratio = die_width / die_height
    result.check("outline", abs(ratio - ASPECT_TARGET) <= ASPECT_TOLERANCE,
                 f"{die_width:.3f} x {die_height:.3f} um, width over height {ratio:.3f}, "
                 f"allowed {ASPECT_TARGET - ASPECT_TOLERANCE:.1f} to {ASPECT_TARGET + ASPECT_TOLERANCE:.1f} "
                 "(a twelfth either way, as the slice's 1.1 to 1.3)")

    # slices in one row along the south edge, in index order
    master = settings["slice_master"]
    slice_width, slice_height = sizes[master]
    slices = {index_of(name): value for name, value in layout.components.items() if value[0] == master}
    count = int(settings["slice_count"])
    result.check("slice count", sorted(slices) == list(range(count)),
                 f"{len(slices)} instances of {master}, indices {sorted(k for k in slices if k is not None)}")
    if sorted(slices) != list(range(count)):
        print(f"{result.failed} checks failed")
        sys.exit(1)
    row = [slices[index] for index in range(count)]
    heights = {value[2] for value in row}
    orientations = {value[3] for value in row}
    ordered = all(row[index + 1][1] >= row[index][1] + slice_width for index in range(count - 1))
    south_gap = min(heights) - die_y1
    row_height = settings["row_height"]
    result.check("slice row", len(heights) == 1 and orientations == {"N"} and ordered
                 and south_gap <= settings["south_margin"] + row_height,
                 f"y {', '.join(f'{height:.3f}' for height in sorted(heights))} um, {south_gap:.3f} um above the south edge, "
                 f"orientations {sorted(orientations)}, west to east in index order: {ordered}")

    # channels between the slices: plain ones at most 12 um, others hold logic
    slice_y = min(heights)
    cells = [(name, value) for name, value in layout.components.items() if value[0] != master and value[1] is not None]
    unknown = sorted({cell for _, (cell, _, _, _) in cells if cell not in sizes})
    result.check("cell sizes", not unknown, f"masters without a LEF size: {', '.join(unknown[:5]) or 'none'}")
    cells = [(name, value) for name, value in cells if value[0] in sizes]
    end_margins = (row[0][1] - die_x1, die_x2 - (row[-1][1] + slice_width))
    print(f"      end margins {end_margins[0]:.3f} and {end_margins[1]:.3f} um")
    for index in range(count - 1):
        left = row[index][1] + slice_width
        right = row[index + 1][1]
        width = right - left
        logic = 0
        physical = 0
        for name, (cell, x, y, _) in cells:
            cell_width, cell_height = sizes[cell]
            if x < right and x + cell_width > left and y < slice_y + slice_height and y + cell_height > slice_y:
                if cell.startswith(PHYSICAL):
                    physical += 1
                else:
                    logic += 1
        label = f"channel {index}-{index + 1}"
        if logic:
            result.check(label, True, f"{width:.3f} um, holds logic: {logic} cells and {physical} tap and fill cells")
        else:
            result.check(label, width <= PLAIN_CHANNEL_LIMIT,
                         f"{width:.3f} um, plain ({physical} tap and fill cells), limit {PLAIN_CHANNEL_LIMIT:.0f} um")

    # pins by edge
    strip_bottom = slice_y + slice_height
    west_layers = read_list(options.settings, "west_pin_layers")
    misplaced = []
    counts = {"north": 0, "west": 0, "south": 0}
    uses = special_uses(text)
    for name, (layer, place, net) in layout.pins.items():
        if uses.get(net, ("SIGNAL",))[0] in SUPPLY:
            continue
        if place is None:
            misplaced.append(f"{name} (unplaced)")
            continue
        x, y = place
        if NORTH_PORTS.match(name):
            counts["north"] += 1
            good = abs(y - die_y2) <= pin_depth and layer == settings["pin_layer"]
            if good and name.startswith("ring_data"):
                column = slices[index_of(name) // 64]
                good = column[1] <= x <= column[1] + slice_width
        elif WEST_PORTS.match(name):
            counts["west"] += 1
            good = abs(x - die_x1) <= pin_depth and y >= strip_bottom and layer in west_layers
        elif SOUTH_PORTS.match(name):
            counts["south"] += 1
            good = abs(y - die_y1) <= pin_depth and layer == settings["pin_layer"]
        else:
            good = False
        if not good:
            misplaced.append(name)
    result.check("pin edges", not misplaced,
                 f"{counts['north']} north (ring data above its slice), {counts['west']} west within the strip, "
                 f"{counts['south']} south; misplaced: {', '.join(misplaced[:5]) or 'none'}{' ...' if len(misplaced) > 5 else ''}")

    # routing layers: signals on M1 to M7, supply alone on M8 and M9
    top_index = LAYERS.index(settings["max_routing_layer"])
    signal_above = sorted(layer for layer in layout.wire_layers if LAYERS.index(layer) > top_index)
    pins_above = sorted(name for name, (layer, _, net) in layout.pins.items()
                        if layer and LAYERS.index(layer) > top_index and uses.get(net, ("SIGNAL",))[0] not in SUPPLY)
    upper = [LAYERS[index] for index in range(top_index + 1, LAYERS.index("Pad"))]
    not_supply = sorted(net for net, (use, layers) in uses.items() if layers & set(upper) and use not in SUPPLY)
    bare = [layer for layer in upper if not any(layer in layers for _, layers in uses.values())]
    result.check("routing layers", settings["max_routing_layer"] == "M7" and not signal_above and not pins_above
                 and not not_supply and not bare,
                 f"signal wires on {', '.join(sorted(layout.wire_layers, key=LAYERS.index))}, signal pins above "
                 f"{settings['max_routing_layer']}: {len(pins_above)}, on {' and '.join(upper)}: "
                 f"{', '.join(f'{net} ({use})' for net, (use, layers) in sorted(uses.items()) if layers & set(upper))}, "
                 f"layers without supply: {', '.join(bare) or 'none'}")

    # result bands at the slices' heights, across the whole width
    slice_units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", slice_text).group(1))
    slice_die = [int(value) / slice_units for value in
                 re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", slice_text).groups()]
    slice_bands = sorted((int(y1) / slice_units - slice_die[1], int(y2) / slice_units - slice_die[1])
                         for layer, y1, y2 in re.findall(r"- LAYER (\S+) RECT \( -?\d+ (-?\d+) \) \( -?\d+ (-?\d+) \)",
                                                         section(slice_text, "BLOCKAGES")) if layer == band_layer)
    slice_tracks = re.search(rf"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER {band_layer}\b", slice_text, re.M)
    slice_start = int(slice_tracks.group(1)) / slice_units
    slice_count = int(slice_tracks.group(2))
    slice_step = int(slice_tracks.group(3)) / slice_units
    slice_held = [sum(1 for track in range(slice_count) if low <= slice_start + track * slice_step - slice_die[1] <= high)
                  for low, high in slice_bands]
    bands = sorted((block[2], block[4]) for block in layout.blockages if block[0] == band_layer)
    across = all(block[1] <= die_x1 and block[3] >= die_x2 for block in layout.blockages if block[0] == band_layer)
    start, track_count, step = layout.tracks[(band_layer, "Y")]
    held = [sum(1 for track in range(track_count) if low <= start + track * step <= high) for low, high in bands]
    expected = [(slice_y + low, slice_y + high) for low, high in slice_bands]
    level = len(bands) == len(expected) and all(band[0] <= want[0] + EPSILON and band[1] >= want[1] - EPSILON
                                               for band, want in zip(bands, expected))
    share = sum(held) / slice_count if slice_count else 0.0
    result.check(f"{band_layer} result bands", len(slice_bands) == 2 and level and across
                 and all(high - low >= settings["result_band_height"] for low, high in bands)
                 and all(top >= own for top, own in zip(held, slice_held)) and 3 * sum(held) >= slice_count,
                 f"{len(bands)} bands at " + ", ".join(f"{low:.3f} to {high:.3f}" for low, high in bands)
                 + " um, over the slice's at " + ", ".join(f"{low:.3f} to {high:.3f}" for low, high in expected)
                 + f", whole width: {across}, {sum(held)} tracks ({held} against the slice's {slice_held}), "
                 f"{100 * share:.1f}% of the slice's {slice_count}")

    offset = (slice_y + slice_start - slice_die[1] - start) / step
    result.check(f"{band_layer} tracks line up", abs(offset - round(offset)) * step < EPSILON,
                 f"slice tracks from {slice_y + slice_start - slice_die[1]:.3f} um, the top's from {start:.3f} um "
                 f"every {step:.3f} um, {(offset - int(offset)) * step:.3f} um apart")

    vias = read_via_shapes(options.lef, text, band_layer)
    width = layer_width(options.lef, band_layer)
    intruders = []
    for name in ("NETS", "SPECIALNETS"):
        for shape in layer_shapes(text, name, band_layer, width, vias, units):
            if any(shape[3] < high - EPSILON and shape[5] > low + EPSILON for low, high in bands):
                intruders.append((name, shape))
    signal = [shape for name, shape in intruders if name == "NETS"]
    special = [shape for name, shape in intruders if name == "SPECIALNETS"]
    result.check(f"{band_layer} bands kept clear", not intruders,
                 f"{len(signal)} signal shapes and {len(special)} supply shapes enter the bands"
                 + (f", first {intruders[0][1][0]} at ({intruders[0][1][2]:.3f}, {intruders[0][1][3]:.3f})" if intruders else ""))

    # starting utilization of each level: synthesized cells and macros over the core
    core = core_box(text, units, row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    top_share, top_area, top_unknown = starting_utilization(options.synth, sizes, core_area)
    slice_area_all = count * slice_width * slice_height
    strip_share = (top_area - slice_area_all) / (core_area - slice_area_all)
    margin = slice_settings["core_margin"]
    slice_core = (slice_die[2] - slice_die[0] - 2 * margin) * (slice_die[3] - slice_die[1] - 2 * margin)
    slice_share, _, slice_unknown = starting_utilization(options.slice_synth, sizes, slice_core)
    requirement = slice_settings["core_utilization"]
    result.check("starting utilization", not top_unknown and not slice_unknown and requirement == 0.52
                 and abs(slice_share - requirement) <= 0.01,
                 f"slice {100 * slice_share:.1f}% with its SRAMs (required {100 * requirement:.0f}%), "
                 f"top {100 * top_share:.1f}% with the slices, {100 * strip_share:.1f}% of the core outside the slices"
                 + (f"; cells without a size: {', '.join(sorted(top_unknown | slice_unknown))}" if top_unknown or slice_unknown else ""))

    print(f"{result.failed} checks failed" if result.failed else "top floorplan targets met")
    sys.exit(1 if result.failed else 0)


if __name__ == "__main__":
    main()
