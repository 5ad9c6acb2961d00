#!/usr/bin/env python3
import argparse
import re
import sys

FIGURES = ["setup_ps", "setup_violations", "hold_ps", "hold_violations", "register_setup_ps", "register_hold_ps",
           "unannotated_loaded_drivers"]


def read_report(path):
    text = open(path).read()
    head = re.match(r"design (\S+), mode (\S+), corner (\S+)", text)
    if not head:
        raise ValueError(f"{path}: no design, mode and corner line")
    parasitics = re.search(r"^parasitics (.*)$", text, re.M)
    if not parasitics:
        raise ValueError(f"{path}: no parasitics line")
    figures = {"design": head.group(1), "mode": head.group(2), "corner": head.group(3), "inside": {},
               "parasitics": parasitics.group(1)}
    for name, value in re.findall(r"^figure (\w+) (-?[\d.]+)$", text, re.M):
        figures[name] = float(value)
    for name, block, value in re.findall(r"^figure (inside_\w+) (\S+) (-?[\d.]+)$", text, re.M):
        figures["inside"].setdefault(block, {})[name] = float(value)
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise ValueError(f"{path}: no figure {', '.join(missing)}")
    return figures


def inside_worst(figures, name):
    values = [block[name] for block in figures["inside"].values() if name in block]
    return min(values) if values else None


def text(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--judge", nargs="+", required=True, help="reports held to zero slack")
    parser.add_argument("--reference", nargs="*", default=[], help="reports of the block alone, for comparison")
    options = parser.parse_args()

    misses = []
    judged = []
    for path in options.judge:
        try:
            judged.append(read_report(path))
        except (OSError, ValueError) as error:
            misses.append(f"report not read: {error}")
    references = {}
    for path in options.reference:
        try:
            figures = read_report(path)
            references[(figures["mode"], figures["corner"])] = figures
        except (OSError, ValueError) as error:
            misses.append(f"reference not read: {error}")

    sources = {}
    for figures in judged:
        corners = sources.setdefault(figures["parasitics"], [])
        if figures["corner"] not in corners:
            corners.append(figures["corner"])
    for files, corners in sources.items():
        print(f"Parasitics at {', '.join(corners)}: {files}")
    if any(len(corners) > 1 for corners in sources.values()):
        print("The same extraction stands for every corner named with it.")
    print()
    print("Worst slack in ps, and the endpoints that miss")
    print()
    print(f"{'design':14} {'mode':6} {'corner':6} {'setup':>9} {'ends':>6} {'hold':>9} {'ends':>6} "
          f"{'reg setup':>10} {'reg hold':>9}")
    for figures in judged:
        print(f"{figures['design']:14} {figures['mode']:6} {figures['corner']:6} {text(figures['setup_ps']):>9} "
              f"{int(figures['setup_violations']):>6} {text(figures['hold_ps']):>9} {int(figures['hold_violations']):>6} "
              f"{text(figures['register_setup_ps']):>10} {text(figures['register_hold_ps']):>9}")
        place = f"{figures['design']} {figures['mode']} {figures['corner']}"
        if figures["register_setup_ps"] < 0:
            misses.append(f"{place}: setup {figures['register_setup_ps']:.2f} ps between registers")
        if figures["register_hold_ps"] < 0:
            misses.append(f"{place}: hold {figures['register_hold_ps']:.2f} ps between registers")
        if figures["unannotated_loaded_drivers"] > 0:
            misses.append(f"{place}: {int(figures['unannotated_loaded_drivers'])} loaded drivers without parasitics")

    blocks = [figures for figures in judged if figures["inside"]]
    if blocks:
        print()
        print("Paths inside one block copy, worst of all copies, against the block alone")
        print()
        print(f"{'mode':6} {'corner':6} {'setup':>9} {'alone':>9} {'hold':>9} {'alone':>9}")
        for figures in blocks:
            alone = references.get((figures["mode"], figures["corner"]), {"inside": {}})
            print(f"{figures['mode']:6} {figures['corner']:6} {text(inside_worst(figures, 'inside_setup_ps')):>9} "
                  f"{text(alone.get('register_setup_ps')):>9} {text(inside_worst(figures, 'inside_hold_ps')):>9} "
                  f"{text(alone.get('register_hold_ps')):>9}")

    print()
    print("Port paths are shown but not judged here. Their budgets count from the mean clock")
    print("arrival at the registers, which in a flat session takes in every slice register")
    print("as well, so they move; the top's own sign-off judges them against its registers.")
    print()
    for miss in misses:
        print(f"FAIL {miss}")
    print(f"flat timing: {len(misses)} misses" if misses else "flat timing: no negative slack")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
