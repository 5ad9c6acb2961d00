#!/usr/bin/env python3
"""Write the top's supply sources for sign-off into its configuration.

Bumps stand in columns one bump pitch apart for each net, VSS columns a
quarter pitch from the core's west edge and VDD columns half a pitch further,
and in rows one pitch apart from half a pitch above the die's south edge. Each
bump is a square pad; it feeds every M9 strap of its net that lies wholly
under the pad, at points one step apart along the strap across the pad. A
bump whose pad holds no strap of its net stops the script."""
import argparse
import re
import sys


def read_layout(path, layer):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    core_x = min(int(x) / units for x in re.findall(r"^ROW \S+ \S+ (-?\d+) -?\d+ ", text, re.M))
    body = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    straps = {}
    for record in re.split(r";\s*\n", body):
        name = re.match(r"\s*-\s+(\S+)", record)
        if not name:
            continue
        pattern = rf"{layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)"
        for width, x0, y0, x1, y1 in re.findall(pattern, record):
            if x1 == "*" or x0 == x1:
                straps.setdefault(name.group(1), set()).add((int(x0) / units, int(width) / units))
    return die, core_x, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, required=True, help="bump pitch of each net, um")
    parser.add_argument("--pad", type=float, required=True, help="bump pad edge, um")
    parser.add_argument("--step", type=float, required=True, help="source points' spacing along a strap, um")
    options = parser.parse_args()

    die, core_x, straps = read_layout(options.layout, options.layer)
    if sorted(straps) != ["VDD", "VSS"]:
        sys.exit(f"bump_sources: expected upright {options.layer} straps of VDD and VSS, found {sorted(straps)}")
    rows = []
    y = options.pitch / 2
    while y + options.pad / 2 <= die[3]:
        rows.append(y)
        y += options.pitch

    half = options.pad / 2
    lines = []
    counts = {}
    for net, first in (("VSS", core_x + options.pitch / 4), ("VDD", core_x + 3 * options.pitch / 4)):
        points = []
        bumps = 0
        x = first
        while x + half <= die[2]:
            under = sorted(centre for centre, width in straps[net] if abs(centre - x) + width / 2 <= half + 1e-6)
            if not under:
                sys.exit(f"bump_sources: no {net} strap under the bump at x = {x:.3f} um")
            for row in rows:
                bumps += 1
                count = int((options.pad + 1e-6) // options.step)
                start = row - (count - 1) * options.step / 2
                for centre in under:
                    points.extend(f'["{options.layer}", {centre:.3f}, {start + i * options.step:.3f}]' for i in range(count))
            x += options.pitch
        counts[net] = (bumps, len(points))
        lines.append(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            lines.append("  " + ", ".join(points[start:start + 4]) + ",")
        lines.append("]")
    block = "\n".join(lines) + "\n"

    config = open(options.config).read()
    pattern = re.compile(r"^sources\.VDD = \[.*?^\]\n^sources\.VSS = \[.*?^\]\n|^sources\.VSS = \[.*?^\]\n^sources\.VDD = \[.*?^\]\n", re.S | re.M)
    if not pattern.search(config):
        sys.exit(f"bump_sources: no sources.VDD and sources.VSS lists in {options.config}")
    open(options.config, "w").write(pattern.sub(lambda match: block, config, count=1))
    print("; ".join(f"{net}: {bumps} bumps, {points} points" for net, (bumps, points) in counts.items())
          + ", rows at " + ", ".join(f"{y:.1f}" for y in rows) + " um")


if __name__ == "__main__":
    main()
