#!/usr/bin/env python3
"""Write a level's ECO sign-off configuration from its base one.

The ECO revision is judged on the ECO layout and the patched constraints
under build/eco/LEVEL, against the same locked limits, with a [frozen] table
against the base layout and the ECO's own targets. Every path that moves must
be found in the base configuration once, or the script fails."""
import argparse
import re
import sys

HEADER = "# written by scripts/eco_config.py from {base}; edit that script, not this file\n"

ECO_TABLES = """
# ECO revision: the hold uncertainty at 10 ps in the modes whose clocks the
# locked limits name with "*", where a named entry tightens it. Where they
# name the clock itself, that entry binds first, and the patched constraints'
# 10 ps is what the timing reports show.
{clocks}
# function, pins, the clock tree and the placed cells stay as in the base
[frozen]
start = "build/{level}/6_2_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]

# cells added or resized: at most 3% of the base layout's {instances:,}
# standard cells
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized"
max = {budget}
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--instances", type=int, required=True, help="standard cells of the base layout")
    parser.add_argument("--shift-clocks", nargs="+", required=True, help="clocks of the shift mode")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.base).read()
    level = args.level
    moves = [
        (f'def = "build/{level}/6_2_final.def"', f'def = "build/eco/{level}/6_2_final.def"'),
        (f'gds = "build/{level}/', f'gds = "build/eco/{level}/'),
    ]
    for mode in ("func", "shift"):
        moves.append((f'"constraints/{level}.{mode}.sdc"', f'"build/eco/{level}/{level}.{mode}.sdc"'))
    if 'slice_views = "build/stager/slice_views"' in text:
        moves.append(('slice_views = "build/stager/slice_views"', 'slice_views = "build/eco/stager/slice_views"'))
        moves.append(('gds = "build/stager_slice/stager_slice.gds"', 'gds = "build/eco/stager_slice/stager_slice.gds"'))
    for old, new in moves:
        if text.count(old) != 1:
            print(f"FAIL: '{old}' stands {text.count(old)} times in {args.base}, not once")
            return 1
        text = text.replace(old, new)
    if re.search(r"^\[frozen\]", text, re.M):
        print(f"FAIL: {args.base} already has a [frozen] table")
        return 1

    clocks = "".join(
        f'[[timing.clock]]\nname = "{clock}"\nmodes = ["shift"]\nuncertainty_ns = [0.010, 0.030]\n\n'
        for clock in args.shift_clocks)
    budget = args.instances * 3 // 100
    with open(args.out, "w") as handle:
        handle.write(HEADER.format(base=args.base))
        handle.write(text.rstrip("\n") + "\n")
        handle.write(ECO_TABLES.format(clocks=clocks, level=level, instances=args.instances, budget=budget))
    return 0


if __name__ == "__main__":
    sys.exit(main())
