#!/usr/bin/env python3
"""Redraw the obstructions of a block's abstract along its pin edges.

The router's abstract covers each pin edge of the slice with one obstruction
on the pin layer, pins included, so the top's wires into the pins break its
spacing rules. In the band that the edge pins span, the obstruction on the
pin layer is replaced by the block's exact shapes there, taken from an
abstract written without bloating."""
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
                if y2 >= height:
                    top = min(top, y1)
                    pins.append((x1, y1, x2, y2))
    if not pins:
        sys.exit(f"abstract_pins: no pins of {options.macro} on {options.layer} at its edges")

    # the layer's obstructions outside the bands, and the exact shapes in them
    outer = []
    for x1, y1, x2, y2 in obstruction_rects(body, options.layer):
        low, high = max(y1, bottom), min(y2, top)
        if high > low:
            outer.append((x1, low, x2, high))
    # A shape on a pin is the pin's own wire, drawn by the pin already, so it
    # is left out rather than drawn as an obstruction against that pin.
    def on_pin(rect):
        return any(rect[0] < pin[2] and rect[2] > pin[0] and rect[1] < pin[3] and rect[3] > pin[1] for pin in pins)

    exact = []
    for x1, y1, x2, y2 in obstruction_rects(exact_body, options.layer):
        for low, high in ((y1, min(y2, bottom)), (max(y1, top), y2)):
            if high > low and not on_pin((x1, low, x2, high)):
                exact.append((x1, low, x2, high))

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
          f"{len(exact)} exact shapes; {len(outer)} obstructions kept outside them")


if __name__ == "__main__":
    main()
