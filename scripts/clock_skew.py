#!/usr/bin/env python3
import argparse
import statistics
import sys

# the port budgets of both levels allow 30 ps of register skew; the global
# limit is twice the port skew rule of sign-off's timing checks on ASAP7
PORT_WINDOW_PS = 30.0
GLOBAL_SKEW_SHARE = 0.10


def read_arrivals(path, macros):
    design = None
    clocks = {}
    sinks = []
    block_pins = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "design":
                design = fields[1]
            elif fields[0] == "clock":
                clocks[fields[1]] = float(fields[2])
            elif fields[0] == "block_pin":
                block_pins.append({"pin": fields[1], "clock": fields[2],
                                   "arrival": (float(fields[3]) + float(fields[4])) / 2})
            elif fields[0] == "sink":
                sinks.append({"pin": fields[1], "clock": fields[2], "arrival": (float(fields[3]) + float(fields[4])) / 2,
                              "macro": fields[5] in macros, "level": fields[6],
                              "flags": set(filter(None, fields[7].split(",")))})
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise ValueError(f"{path} line {number}: not read: {line.strip()}")
    if design is None:
        raise ValueError(f"{path}: no design line")
    return design, clocks, sinks, block_pins


def spread(values):
    return f"{min(values):7.1f} {statistics.mean(values):7.1f} {max(values):7.1f}" if values else f"{'-':>7} {'-':>7} {'-':>7}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", action="append", default=[], help="a cell counted as a macro, not a register")
    parser.add_argument("arrivals", nargs="+", help="CORNER=FILE, one a corner")
    options = parser.parse_args()

    misses = []
    print("Clock arrival at register and SRAM clock pins, midway between early and late (ps)")
    print(f"Port window W: {PORT_WINDOW_PS:.0f} ps, the register skew that the port budgets allow "
          "(Slice constraints, Port budgets; Top constraints, Clocks after the tree).")
    print("Port registers and registers across block pins lie within W of the mean register arrival "
          "(Plan, Clocks: one clock edge for the slices' registers and the column registers above them).")
    print(f"Global skew over registers and macros is at most {100 * GLOBAL_SKEW_SHARE:.0f}% of the period "
          "(twice the port skew rule of sign-off's timing checks for ASAP7).")
    for item in options.arrivals:
        corner, _, path = item.partition("=")
        try:
            design, clocks, sinks, block_pins = read_arrivals(path, set(options.macro))
        except (OSError, ValueError) as error:
            misses.append(f"{corner}: {error}")
            continue
        stray = [sink["pin"] for sink in sinks if sink["clock"] not in clocks]
        if stray:
            misses.append(f"{corner}: {len(stray)} clock pins without one clock of their own, first {stray[0]}")
        for clock, period in clocks.items():
            mine = [sink for sink in sinks if sink["clock"] == clock]
            registers = [sink for sink in mine if not sink["macro"]]
            if not registers:
                misses.append(f"{corner} {clock}: no register clock pins")
                continue
            mean = statistics.mean(sink["arrival"] for sink in registers)
            window = PORT_WINDOW_PS
            skew_limit = GLOBAL_SKEW_SHARE * period
            arrivals = [sink["arrival"] for sink in mine]
            skew = max(arrivals) - min(arrivals)

            print()
            print(f"{corner} {clock}, period {period:.0f} ps: {len(registers)} registers, {len(mine) - len(registers)} macros")
            print(f"  {'sinks':34} {'count':>6} {'min':>7} {'mean':>7} {'max':>7}")
            groups = [(f"{design} registers", [s for s in registers if not s["level"]]),
                      ("block registers", [s for s in registers if s["level"]]),
                      (f"{design} macros", [s for s in mine if s["macro"] and not s["level"]]),
                      ("block macros", [s for s in mine if s["macro"] and s["level"]])]
            for name, group in groups:
                if group:
                    print(f"  {name:34} {len(group):6} {spread([s['arrival'] for s in group])}")
            pins = [pin["arrival"] for pin in block_pins if pin["clock"] == clock]
            if pins:
                print(f"  {'block clock pins':34} {len(pins):6} {spread(pins)}")
                inside = {}
                for sink in registers:
                    if sink["level"]:
                        inside.setdefault(sink["level"], []).append(sink["arrival"])
                latency = [statistics.mean(values) - pin["arrival"] for pin in block_pins if pin["clock"] == clock
                           for level, values in inside.items() if pin["pin"].startswith(level + "/")]
                print(f"  {'block registers behind their pin':34} {len(latency):6} {spread(latency)}")
                own = [s["arrival"] for s in registers if not s["level"]]
                below = [s["arrival"] for s in registers if s["level"]]
                if own and below:
                    print(f"  block registers after {design} registers, means: {statistics.mean(below) - statistics.mean(own):.1f} ps")

            print(f"  insertion delay {min(arrivals):.1f} to {max(arrivals):.1f}, global skew {skew:.1f} "
                  f"(limit {skew_limit:.0f}), mean register arrival {mean:.1f}")
            if skew > skew_limit:
                misses.append(f"{corner} {clock}: global skew {skew:.1f} ps, limit {skew_limit:.0f} ps")
            kinds = [("port", "port registers")] + ([("boundary", "registers across block pins")] if pins else [])
            for flag, name in kinds:
                group = [sink for sink in registers if flag in sink["flags"]]
                if not group:
                    misses.append(f"{corner} {clock}: no {name} found")
                    continue
                worst = max(group, key=lambda sink: abs(sink["arrival"] - mean))
                over = sum(1 for sink in group if abs(sink["arrival"] - mean) > window)
                print(f"  {name}: {len(group)}, worst {worst['arrival'] - mean:+.1f} from the mean at {worst['pin']}, "
                      f"{over} beyond {window:.0f}")
                if over:
                    misses.append(f"{corner} {clock}: {over} of {len(group)} {name} beyond {window:.0f} ps of the mean, "
                                  f"worst {worst['arrival'] - mean:+.1f} ps at {worst['pin']}")

    print()
    for miss in misses:
        print(f"FAIL {miss}")
    print(f"clock skew: {len(misses)} misses" if misses else "clock skew: within the limits")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
