#!/usr/bin/env python3
"""Redraw the obstructions of a block's abstract along its pin edges.

The router's abstract covers each pin edge of the slice with one obstruction
on the pin layer, pins included, so the top's wires into the pins break its
spacing rules. In the band that the edge pins span, and a little beyond it,
the obstruction on the pin layer is replaced by the block's exact shapes there, taken from an
abstract written without bloating. A shape there that touches a pin, edge to
edge, is the pin's own wire running on into the block: it joins the pin
rather than the obstructions, since as an obstruction its corners stand in
the end-of-line keep-out of every top wire that ends on the pin."""
import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")


def macro_text(text, name):
    match = re.search(rf"^MACRO {re.escape(name)}\s*$.*?^END {re.escape(name)}\s*$", text, re.S | re.M)
    if not match:
        sys.exit(f"abstract_pins: no MACRO {name}")
    return match


def obstruction_rects(body, layer):
    """Rectangles on one layer in the OBS section of a macro."""
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if not obs:
        sys.exit("abstract_pins: the macro has no OBS section")
    rects = []
    current = None
    for line in obs.group(1).splitlines():
        found = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
        if found:
            current = found.group(1)
            continue
        found = RECT.match(line)
        if found and current == layer:
            rects.append(tuple(float(value) for value in found.groups()[1:]))
    return rects


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--exact", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reach", type=float, default=1.0,
                        help="how far past the pins' inner ends the exact shapes reach, um")
    options = parser.parse_args()

    text = open(options.abstract).read()
    exact_text = open(options.exact).read()
    macro = macro_text(text, options.macro)
    body = macro.group(0)
    exact_body = macro_text(exact_text, options.macro).group(0)

    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    height = float(size.group(2))

    # the bands that the edge pins on the layer span
    bottom = 0.0
    top = height
    pins = []
    names = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        current = None
        for line in pin.group(2).splitlines():
            found = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
            if found:
                current = found.group(1)
            found = RECT.match(line)
            if found and current == options.layer:
                x1, y1, x2, y2 = (float(value) for value in found.groups()[1:])
                if y1 <= 0.0:
                    bottom = max(bottom, y2)
                    pins.append((x1, y1, x2, y2))
                    names.append(pin.group(1))
                if y2 >= height:
                    top = min(top, y1)
                    pins.append((x1, y1, x2, y2))
                    names.append(pin.group(1))
    if not pins:
        sys.exit(f"abstract_pins: no pins of {options.macro} on {options.layer} at its edges")

    # The exact shapes reach a little past the pins' inner ends, so that the
    # abstract's merged obstructions keep clear of the end-of-line keep-out of
    # a wire that ends there.
    bottom += options.reach
    top -= options.reach

    # the layer's obstructions outside the bands, and the exact shapes in them
    outer = []
    for x1, y1, x2, y2 in obstruction_rects(body, options.layer):
        low, high = max(y1, bottom), min(y2, top)
        if high > low:
            outer.append((x1, low, x2, high))
    exact = []
    for x1, y1, x2, y2 in obstruction_rects(exact_body, options.layer):
        for low, high in ((y1, min(y2, bottom)), (max(y1, top), y2)):
            if high > low:
                exact.append((x1, low, x2, high))

    # A shape that overlaps or touches a pin, or a shape that joined one, is
    # the pin's own wire and joins that pin.
    def touch(a, b):
        eps = 1e-6
        x_overlap = min(a[2], b[2]) - max(a[0], b[0])
        y_overlap = min(a[3], b[3]) - max(a[1], b[1])
        return (x_overlap > eps and y_overlap > -eps) or (y_overlap > eps and x_overlap > -eps)

    owner = [None] * len(exact)
    groups = {index: [pin] for index, pin in enumerate(pins)}
    changed = True
    while changed:
        changed = False
        for number, rect in enumerate(exact):
            touched = {index for index, group in groups.items() if any(touch(rect, shape) for shape in group)}
            if len({names[index] for index in touched}) > 1:
                sys.exit(f"abstract_pins: {rect} touches pins {sorted(names[index] for index in touched)}")
            if touched and owner[number] is None:
                owner[number] = min(touched)
                groups[owner[number]].append(rect)
                changed = True
    # where a joined shape is cut at the edge of the exact band, the wire runs
    # on in the merged obstructions: a piece there of the same width that it
    # abuts joins too, so that no corner meets the pin's end
    kept = []
    for rect in outer:
        continued = None
        for index, group in groups.items():
            for shape in group[1:]:
                if abs(rect[0] - shape[0]) < 1e-6 and abs(rect[2] - shape[2]) < 1e-6 \
                        and (abs(rect[3] - shape[1]) < 1e-6 or abs(rect[1] - shape[3]) < 1e-6):
                    continued = index
        if continued is None:
            kept.append(rect)
        else:
            groups[continued].append(rect)
            exact.append(rect)
            owner.append(continued)
    outer = kept

    joined = {}
    for number, rect in enumerate(exact):
        if owner[number] is not None:
            joined.setdefault(names[owner[number]], []).append(rect)
    exact = [rect for number, rect in enumerate(exact) if owner[number] is None]
    for name, rects in joined.items():
        match = re.search(rf"^(\s*)PIN\s+{re.escape(name)}\s*$(.*?)^\s*END\s+{re.escape(name)}\s*$", body, re.S | re.M)
        port = re.search(rf"^(\s*)LAYER\s+{re.escape(options.layer)}\s*;\s*$\n(\s*)RECT", match.group(2), re.M)
        if not port:
            sys.exit(f"abstract_pins: pin {name} has no {options.layer} shape to join")
        extra = "".join(f"{port.group(2)}RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;\n" for x1, y1, x2, y2 in rects)
        at = match.start(2) + port.end() - len("RECT") - len(port.group(2))
        body = body[:at] + extra + body[at:]

    # rewrite the layer's part of the OBS section
    obs = re.search(r"^(\s*)OBS\s*$(.*?)^(\s*)END\s*$", body, re.S | re.M)
    lines = []
    current = None
    indent = "     "
    for line in obs.group(2).splitlines():
        found = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
        if found:
            if current == options.layer:
                lines.extend(f"{indent}RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;" for x1, y1, x2, y2 in outer + exact)
            current = found.group(1)
            lines.append(line)
            continue
        found = RECT.match(line)
        if found:
            indent = found.group(1)
            if current == options.layer:
                continue
        lines.append(line)
    if current == options.layer:
        lines.extend(f"{indent}RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;" for x1, y1, x2, y2 in outer + exact)
    new_obs = obs.group(1) + "OBS\n" + "\n".join(lines) + "\n" + obs.group(3) + "END\n"
    new_body = body[:obs.start()] + new_obs + body[obs.end():].lstrip("\n")
    open(options.out, "w").write(text[:macro.start()] + new_body + text[macro.end():])
    print(f"{options.macro}: {options.layer} bands below {bottom:g} and above {top:g} um redrawn with "
          f"{len(exact)} exact shapes; {sum(map(len, joined.values()))} shapes joined {len(joined)} pins; "
          f"{len(outer)} obstructions kept outside them")


if __name__ == "__main__":
    main()
