#!/usr/bin/env python3
"""Boundary timing of a block's Liberty timing views, for the integration
notes: the clock tree path from the clock pin to the registers, the range of
clock-to-output delays, and the largest setup and hold requirement at the
functional inputs. Each figure is the table's first entry (the smallest
slew and load), the arc's own delay; pins whose names start with the scan
prefix are left out and counted. Prints one row a view and fails when a
view has no arc of a kind that every block view here carries."""

import argparse
import re
import sys

KINDS = {
    "min_clock_tree_path": ("cell_rise", "cell_fall"),
    "max_clock_tree_path": ("cell_rise", "cell_fall"),
    "rising_edge": ("cell_rise", "cell_fall"),
    "setup_rising": ("rise_constraint", "fall_constraint"),
    "hold_rising": ("rise_constraint", "fall_constraint"),
}


def blocks(text, keyword):
    """Yield (name, body) of each 'keyword(name) { ... }' group."""
    pattern = re.compile(r"\b" + keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    for match in pattern.finditer(text):
        depth, pos = 1, match.end()
        while depth and pos < len(text):
            if text[pos] == "{":
                depth += 1
            elif text[pos] == "}":
                depth -= 1
            pos += 1
        if depth:
            raise ValueError(f"unbalanced group {keyword}({match.group(1)})")
        yield match.group(1), text[match.end():pos - 1]


def table_values(body, table):
    """The first entry of each table of this name."""
    values = []
    for _, group in blocks(body, table):
        found = re.search(r'values\s*\(([^;]*)\)\s*;', group)
        if not found:
            raise ValueError(f"table {table} without values")
        numbers = re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", found.group(1))
        if not numbers:
            raise ValueError(f"table {table} with empty values")
        values.append(float(numbers[0]))
    return values


def summarize(path, scan_prefix):
    text = open(path).read()
    if "time_unit" in text and '"1ps"' not in text:
        raise ValueError(f"{path}: time unit is not 1ps")
    found = {kind: [] for kind in KINDS}
    outputs = set()
    scan = set()
    for pin, body in blocks(text, "pin"):
        if pin.startswith(scan_prefix):
            scan.add(pin)
            continue
        for _, timing in blocks(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            kind = kind.group(1) if kind else "combinational"
            if kind not in KINDS:
                continue
            values = []
            for table in KINDS[kind]:
                values += table_values(timing, table)
            if not values:
                raise ValueError(f"{path}: pin {pin} has a {kind} arc without tables")
            found[kind] += values
            if kind == "rising_edge":
                outputs.add(pin)
    missing = [kind for kind, values in found.items() if not values]
    if missing:
        raise ValueError(f"{path}: no arc of kind {', '.join(missing)}")
    return {
        "tree_min": min(found["min_clock_tree_path"]),
        "tree_max": max(found["max_clock_tree_path"]),
        "c2q_min": min(found["rising_edge"]),
        "c2q_max": max(found["rising_edge"]),
        "setup_max": max(found["setup_rising"]),
        "hold_max": max(found["hold_rising"]),
        "outputs": len(outputs),
        "scan": len(scan),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scan-prefix", default="scan_")
    parser.add_argument("views", nargs="+", help="LABEL=FILE.lib")
    args = parser.parse_args()
    print(f"{'view':28} {'tree min':>9} {'tree max':>9} {'c2q min':>8} {'c2q max':>8} {'setup':>7} {'hold':>7} {'scan pins':>9}  (ps)")
    for item in args.views:
        label, _, path = item.partition("=")
        if not path:
            print(f"FAIL: {item} is not LABEL=FILE")
            sys.exit(1)
        try:
            s = summarize(path, args.scan_prefix)
        except (OSError, ValueError) as error:
            print(f"FAIL: {error}")
            sys.exit(1)
        print(f"{label:28} {s['tree_min']:9.1f} {s['tree_max']:9.1f} {s['c2q_min']:8.1f} {s['c2q_max']:8.1f} "
              f"{s['setup_max']:7.1f} {s['hold_max']:7.1f} {s['scan']:9d}")
    print("PASS")


if __name__ == "__main__":
    main()
