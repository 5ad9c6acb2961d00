#!/usr/bin/env python3
"""Boundary timing of a block's Liberty timing views, for the integration
notes: the clock tree path from the clock pin to the registers, the range of
clock-to-output delays, and the largest setup and hold requirement at the
functional inputs. Each figure is the table's first entry (the smallest
slew and load), the arc's own delay; pins whose names start with the scan
prefix are left out and counted. Prints one row a view and clock (the
arcs' related pin), and fails when a view has no arc of a kind that every
block view here carries."""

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
    """Figures of each clock of one view, as {clock: {figure: value}}."""
    text = open(path).read()
    if "time_unit" in text and '"1ps"' not in text:
        raise ValueError(f"{path}: time unit is not 1ps")
    found = {}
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
            if kind.endswith("clock_tree_path"):
                clock = pin
            else:
                related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', timing)
                if not related:
                    raise ValueError(f"{path}: pin {pin} has a {kind} arc without a related pin")
                clock = related.group(1)
            values = []
            for table in KINDS[kind]:
                values += table_values(timing, table)
            if not values:
                raise ValueError(f"{path}: pin {pin} has a {kind} arc without tables")
            found.setdefault(clock, {k: [] for k in KINDS})[kind] += values
    if not found:
        raise ValueError(f"{path}: no arc of kind {', '.join(KINDS)}")
    result = {}
    for clock, kinds in sorted(found.items()):
        if not kinds["min_clock_tree_path"] or not kinds["max_clock_tree_path"]:
            raise ValueError(f"{path}: clock {clock} has no clock tree path")
        pick = lambda kind, f: f(kinds[kind]) if kinds[kind] else None
        result[clock] = {
            "tree_min": pick("min_clock_tree_path", min),
            "tree_max": pick("max_clock_tree_path", max),
            "c2q_min": pick("rising_edge", min),
            "c2q_max": pick("rising_edge", max),
            "setup_max": pick("setup_rising", max),
            "hold_max": pick("hold_rising", max),
        }
    return result, len(scan)


def cell(value, width):
    return f"{'-':>{width}}" if value is None else f"{value:{width}.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scan-prefix", default="scan_")
    parser.add_argument("views", nargs="+", help="LABEL=FILE.lib")
    args = parser.parse_args()
    print(f"{'view':28} {'clock':8} {'tree min':>9} {'tree max':>9} {'c2q min':>8} {'c2q max':>8} "
          f"{'setup':>7} {'hold':>7} {'scan pins':>9}  (ps)")
    for item in args.views:
        label, _, path = item.partition("=")
        if not path:
            print(f"FAIL: {item} is not LABEL=FILE")
            sys.exit(1)
        try:
            clocks, scan = summarize(path, args.scan_prefix)
        except (OSError, ValueError) as error:
            print(f"FAIL: {error}")
            sys.exit(1)
        for clock, s in clocks.items():
            print(f"{label:28} {clock:8} {cell(s['tree_min'], 9)} {cell(s['tree_max'], 9)} {cell(s['c2q_min'], 8)} "
                  f"{cell(s['c2q_max'], 8)} {cell(s['setup_max'], 7)} {cell(s['hold_max'], 7)} {scan:9d}")
    print("PASS")


if __name__ == "__main__":
    main()
