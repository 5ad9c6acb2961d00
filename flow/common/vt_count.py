#!/usr/bin/env python3
import argparse
import collections
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# taps, fill and decaps have no function and are not counted
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count(path):
    counts = collections.Counter()
    for match in re.finditer(r"^\s*(\w+_ASAP7_75t_(SL|L|R))\s", open(path).read(), re.M):
        if match.group(1).startswith(PHYSICAL):
            continue
        counts[FLAVOURS[match.group(2)]] += 1
    return counts


def share(counts):
    return counts["SLVT"] / max(sum(counts.values()), 1)


def line(counts):
    return (f"cells {sum(counts.values())}: LVT {counts['LVT']}, SLVT {counts['SLVT']} "
            f"({100.0 * share(counts):.1f}%), RVT {counts['RVT']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the level's netlist")
    parser.add_argument("blocks", nargs="*", help="netlists of hardened blocks that the level instantiates")
    parser.add_argument("--limit", type=float, help="largest SLVT share of the cells, per level and overall")
    options = parser.parse_args()

    own = count(options.netlist)
    if not options.blocks and options.limit is None:
        print(line(own))
        return

    top = re.search(r"^module\s+(\w+)", open(options.netlist).read(), re.M).group(1)
    levels = [(top, 1, own)]
    text = open(options.netlist).read()
    for path in options.blocks:
        module = re.search(r"^module\s+(\w+)", open(path).read(), re.M).group(1)
        copies = len(re.findall(rf"^\s*{module}\s+\S+\s*\(", text, re.M))
        levels.append((module, copies, count(path)))

    total = collections.Counter()
    misses = []
    for name, copies, counts in levels:
        print(f"{name}, {copies} {'copy' if copies == 1 else 'copies'}: {line(counts)}")
        for _ in range(copies):
            total.update(counts)
        if copies == 0:
            misses.append(f"{name}: no instance in {top}")
        if options.limit is not None and share(counts) > options.limit:
            misses.append(f"{name}: SLVT {100.0 * share(counts):.1f}% of cells, limit {100.0 * options.limit:.0f}%")
    print(f"overall, each copy counted: {line(total)}")
    if options.limit is not None and share(total) > options.limit:
        misses.append(f"overall: SLVT {100.0 * share(total):.1f}% of cells, limit {100.0 * options.limit:.0f}%")

    for miss in misses:
        print(f"FAIL {miss}")
    if options.limit is not None:
        print(f"threshold mix: {len(misses)} misses" if misses else
              f"threshold mix: SLVT within {100.0 * options.limit:.0f}% of cells on every level and overall")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
