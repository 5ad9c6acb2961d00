#!/usr/bin/env python3
"""Count what an ECO changed in a level's placed cells, against the base.

Reads the base and the ECO layout's DEF and the LEF files of their cells.
Standard cells are those whose LEF class is CORE, but for spacers (fill and
decap) and well taps. A cell of the ECO that the base lacks is added; one of
the same name with another master is resized; a base cell missing from the
ECO is removed, and one whose place or orientation differs is moved.

Fails if added and resized cells together exceed --max-share of the base's
standard cells, if any base cell was removed or moved, or if either DEF holds
no standard cell or names a cell that no LEF has."""
import argparse
import re
import sys

PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}


def lef_classes(paths):
    classes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS (\S+)(?: (\S+))? ;", match.group(2), re.M)
            classes[match.group(1)] = (kind.group(1), kind.group(2) or "") if kind else ("CORE", "")
    return classes


def placed_cells(path, classes):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    cells = {}
    missing = set()
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.S | re.M):
        name, master, rest = match.groups()
        if master not in classes:
            missing.add(master)
            continue
        kind, subclass = classes[master]
        if kind != "CORE" or subclass in PHYSICAL_CLASSES:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        cells[name] = (master, place.groups() if place else None)
    return cells, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-share", type=float, default=0.03)
    args = parser.parse_args()

    classes = lef_classes(args.lef)
    base, missing_base = placed_cells(args.base, classes)
    eco, missing_eco = placed_cells(args.eco, classes)
    missing = sorted(missing_base | missing_eco)
    if missing:
        print(f"FAIL: no LEF macro for {len(missing)} cell(s): {' '.join(missing[:5])}")
        return 1
    if not base or not eco:
        print("FAIL: a DEF holds no standard cell")
        return 1

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    common = set(base) & set(eco)
    resized = sorted(name for name in common if base[name][0] != eco[name][0])
    moved = sorted(name for name in common if base[name][1] != eco[name][1])
    share = (len(added) + len(resized)) / len(base)

    print(f"base standard cells {len(base)}, ECO standard cells {len(eco)}")
    print(f"added {len(added)}, resized {len(resized)}: {100.0 * share:.2f} % of the base's cells "
          f"(at most {100.0 * args.max_share:g} %)")
    print(f"removed {len(removed)}, moved {len(moved)}")
    for name in moved[:10]:
        print(f"  moved {name}: {' '.join(base[name][1] or ())} to {' '.join(eco[name][1] or ())}")
    for name in removed[:10]:
        print(f"  removed {name}")
    failed = False
    if share > args.max_share:
        print("FAIL: added and resized cells above the share")
        failed = True
    if removed or moved:
        print("FAIL: base cells removed or moved")
        failed = True
    if failed:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
