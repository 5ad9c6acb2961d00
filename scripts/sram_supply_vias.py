#!/usr/bin/env python3
"""Check that the supply vias that a level's grid drops onto its SRAMs add no
metal to the SRAMs' pin layer beyond the SRAMs' own supply pins, and that
none ends near an SRAM signal pin, where the router's wire on that pin would
break the layer's end-to-end spacing.

Reads the level's routed DEF, the technology LEF's via definitions and the
SRAM's LEF. For every via of a supply net whose bottom layer is the SRAM's
pin layer and which lies over an SRAM, the via's enclosure on that layer must
lie wholly inside one of that SRAM's pin shapes of the same net. Prints each
via that does not, and each via whose enclosure comes within --clearance (x)
of a signal pin that lies within --reach (y) of it, and fails if there is
any, or if no via was found."""
import argparse
import re
import sys


def lef_vias(path):
    text = open(path).read()
    vias = {}
    for match in re.finditer(r"^VIA (\S+)(?: DEFAULT| Default)?\s*$(.*?)^END \1", text, re.S | re.M):
        shapes = {}
        layer = None
        for line in match.group(2).splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT (\S+) (\S+) (\S+) (\S+) ;", line)
            if found and layer:
                shapes[layer] = tuple(float(value) for value in found.groups())
        vias[match.group(1)] = shapes
    return vias


def macro_pins(path, macro, layer):
    text = open(path).read()
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}", text, re.S | re.M).group(1)
    size = [float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", body).groups()]
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1", body, re.S | re.M):
        current = None
        for line in pin.group(2).splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                current = found.group(1)
            found = re.match(r"\s*RECT (\S+) (\S+) (\S+) (\S+) ;", line)
            if found and current == layer:
                pins.setdefault(pin.group(1), []).append(tuple(float(value) for value in found.groups()))
    return size, pins


def place(rect, origin, orient, size):
    """A macro-relative rectangle in the design, for DEF's origin and orientation."""
    x1, y1, x2, y2 = rect
    width, height = size
    if orient in ("FN", "MY"):
        x1, x2 = width - x2, width - x1
    elif orient in ("FS", "MX"):
        y1, y2 = height - y2, height - y1
    elif orient in ("S", "R180"):
        x1, x2, y1, y2 = width - x2, width - x1, height - y2, height - y1
    elif orient not in ("N", "R0"):
        sys.exit(f"FAIL sram supply vias: orientation {orient} not handled")
    return (x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--clearance", type=float, required=True, help="um, along the layer's direction")
    parser.add_argument("--reach", type=float, required=True, help="um, across it")
    options = parser.parse_args()

    text = open(options.layout).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = lef_vias(options.tech)
    # vias that the layout defines by their shapes (pdngen's arrays)
    block = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", block.group(1) if block else "", re.M):
        shapes = {}
        for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            rect = tuple(int(value) / units for value in (x1, y1, x2, y2))
            if layer in shapes:
                old = shapes[layer]
                rect = (min(old[0], rect[0]), min(old[1], rect[1]), max(old[2], rect[2]), max(old[3], rect[3]))
            shapes[layer] = rect
        if shapes:
            vias[name] = shapes
    size, pins = macro_pins(options.sram_lef, options.sram, options.layer)
    missing = [net for net in options.nets if net not in pins]
    if missing:
        sys.exit(f"FAIL sram supply vias: {options.sram} has no {options.layer} pins of {missing}")

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    srams = []
    pattern = rf"- (\S+) {re.escape(options.sram)}(?: \+ \S+)* \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)"
    for name, x, y, orient in re.findall(pattern, components):
        origin = (int(x) / units, int(y) / units)
        footprint = place((0.0, 0.0, size[0], size[1]), origin, orient, size)
        placed = {net: [place(rect, origin, orient, size) for rect in pins[net]] for net in options.nets}
        signals = [place(rect, origin, orient, size) for pin, rects in pins.items() if pin not in options.nets for rect in rects]
        srams.append((name, footprint, placed, signals))
    if not srams:
        sys.exit(f"FAIL sram supply vias: no {options.sram} in {options.layout}")

    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    checked = 0
    outside = []
    beside = []
    for record in re.split(r";\s*\n", special):
        net = re.match(r"\s*-\s+(\S+)", record)
        if not net or net.group(1) not in options.nets:
            continue
        for x, y, via in re.findall(r"\( (-?\d+) (-?\d+) \) (\S+)\s*$", record, re.M):
            shapes = vias.get(via)
            if not shapes or options.layer not in shapes:
                continue
            cx, cy = int(x) / units, int(y) / units
            box = shapes[options.layer]
            rect = (cx + box[0], cy + box[1], cx + box[2], cy + box[3])
            for name, footprint, placed, signals in srams:
                if not (footprint[0] <= cx <= footprint[2] and footprint[1] <= cy <= footprint[3]):
                    continue
                checked += 1
                if not any(p[0] - 1e-6 <= rect[0] and rect[2] <= p[2] + 1e-6 and p[1] - 1e-6 <= rect[1] and rect[3] <= p[3] + 1e-6
                           for p in placed[net.group(1)]):
                    outside.append(f"{net.group(1)} {via} at ({cx:.3f}, {cy:.3f}) over {name}")
                for p in signals:
                    if p[3] + options.reach <= rect[1] or p[1] - options.reach >= rect[3]:
                        continue
                    gap = max(p[0] - rect[2], rect[0] - p[2])
                    if gap < options.clearance - 1e-6:
                        beside.append(f"{net.group(1)} {via} at ({cx:.3f}, {cy:.3f}) over {name}, {gap * 1000:.0f} nm from a signal pin")
                        break
    if checked == 0:
        sys.exit("FAIL sram supply vias: no supply via over an SRAM was found")
    for line in outside[:20]:
        print(f"outside the SRAM's own {options.layer} pins: {line}")
    for line in beside[:20]:
        print(f"beside a signal pin: {line}")
    verdict = "FAIL" if outside or beside else "PASS"
    print(f"{verdict} sram supply vias: {checked} supply vias over {len(srams)} SRAMs, "
          f"{len(outside)} with {options.layer} metal outside the SRAM's own pins of their net, "
          f"{len(beside)} within {options.clearance * 1000:.0f} nm of a signal pin")
    sys.exit(1 if outside or beside else 0)


if __name__ == "__main__":
    main()
