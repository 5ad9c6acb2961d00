#!/usr/bin/env python3
"""Write the top's supply sources for sign-off, one a bump site, into its
configuration. Bumps stand on the M9 straps, one bump pitch apart along each."""
import argparse
import re
import sys


def straps(path, layer):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    body = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    found = {}
    for record in re.split(r";\s*\n", body):
        name = re.match(r"\s*-\s+(\S+)", record)
        if not name:
            continue
        pattern = rf"{layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)"
        for width, x0, y0, x1, y1 in re.findall(pattern, record):
            if x0 == x1:
                found.setdefault(name.group(1), set()).add(int(x0) / units)
    return die, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, required=True)
    options = parser.parse_args()

    die, found = straps(options.layout, options.layer)
    if sorted(found) != ["VDD", "VSS"]:
        sys.exit(f"bump_sources: expected upright {options.layer} straps of VDD and VSS, found {sorted(found)}")
    rows = []
    y = options.pitch / 2
    while y < die[3]:
        rows.append(y)
        y += options.pitch

    lines = []
    for net in ("VDD", "VSS"):
        points = [f'["{options.layer}", {x:.3f}, {y:.1f}]' for x in sorted(found[net]) for y in rows]
        lines.append(f"sources.{net} = [")
        for start in range(0, len(points), len(rows)):
            lines.append("  " + ", ".join(points[start:start + len(rows)]) + ",")
        lines.append("]")
    block = "\n".join(lines) + "\n"

    config = open(options.config).read()
    pattern = re.compile(r"^sources\.VDD = \[.*?^\]\n^sources\.VSS = \[.*?^\]\n", re.S | re.M)
    if not pattern.search(config):
        sys.exit(f"bump_sources: no sources.VDD and sources.VSS lists in {options.config}")
    open(options.config, "w").write(pattern.sub(lambda match: block, config, count=1))
    print(f"{sum(len(value) for value in found.values()) * len(rows)} sources on {len(found['VDD'])} VDD and "
          f"{len(found['VSS'])} VSS straps, rows at " + ", ".join(f"{y:.1f}" for y in rows) + " um")


if __name__ == "__main__":
    main()
