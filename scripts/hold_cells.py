#!/usr/bin/env python3
"""Give a routed level's hold cells as a share of its standard-cell area, and
the path classes that hold them.

Reads the level's DEF and the LEF files of every cell and block in it. A hold
cell is an instance whose name starts with --prefix (the name that the hold
repair gives the buffers it inserts). The standard-cell area counts every
instance whose LEF class is CORE, but for spacers (fill and decap) and well
taps; blocks (SRAMs, hardened slices) are left out.

Each hold cell is put in one path class, from the pin that starts its chain of
hold cells and the pins that the chain ends on, first match first:

  scan             the chain ends on a scan input (SI) or starts at a scan port
  input port       the chain starts at an input port of the level
  output port      the chain ends on an output port of the level
  block output     the chain starts at a block's output pin (a slice's output
                   into the top, an SRAM's read data)
  block input      the chain ends on a block's input pin (stages into a slice
                   or an SRAM)
  register         anything else (register to register inside the level)

Fails if the share is above --max-share, or if the DEF holds no standard cell
or the LEF lacks a cell that the DEF uses."""
import argparse
import re
import sys
from collections import Counter, defaultdict

PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}


def lef_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            body = match.group(2)
            kind = re.search(r"^\s*CLASS (\S+)(?: (\S+))? ;", body, re.M)
            size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\S+) ;", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            cells[match.group(1)] = {
                "class": kind.group(1) if kind else "CORE",
                "subclass": (kind.group(2) or "") if kind else "",
                "area": float(size.group(1)) * float(size.group(2)) if size else 0.0,
                "pins": pins,
            }
    return cells


def def_sections(path):
    text = open(path).read()

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", section("COMPONENTS"), re.M):
        components[match.group(1)] = match.group(2)
    ports = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET \S+(.*?);", section("PINS"), re.S | re.M):
        direction = re.search(r"\+ DIRECTION (\S+)", match.group(2))
        ports[match.group(1)] = direction.group(1) if direction else "INOUT"
    nets = []
    for match in re.finditer(r"^\s*- (\S+)(.*?)(?=^\s*- |\Z)", section("NETS"), re.S | re.M):
        body = match.group(2).split("+", 1)[0]
        nets.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body))
    return components, ports, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="hold")
    parser.add_argument("--max-share", type=float, default=0.08)
    parser.add_argument("--scan-ports", default="scan_in", help="name prefix of the scan input ports")
    args = parser.parse_args()

    cells = lef_cells(args.lef)
    components, ports, nets = def_sections(args.def_file)
    missing = sorted({master for master in components.values() if master not in cells})
    if missing:
        print(f"FAIL: no LEF macro for {len(missing)} cell(s): {' '.join(missing[:5])}")
        return 1

    def physical(master):
        cell = cells[master]
        return cell["class"] != "CORE" or cell["subclass"] in PHYSICAL_CLASSES

    std_area = sum(cells[m]["area"] for m in components.values() if not physical(m))
    hold = {name for name, master in components.items() if name.startswith(args.prefix) and not physical(master)}
    if std_area <= 0:
        print("FAIL: the DEF holds no standard cell")
        return 1
    hold_area = sum(cells[components[name]]["area"] for name in hold)

    def is_output(inst, pin):
        if inst == "PIN":
            return ports.get(pin) == "INPUT"  # a level's input port drives its net
        return cells[components[inst]]["pins"].get(pin) == "OUTPUT"

    driver_of = {}   # hold cell -> driver (inst, pin) of its input net
    sinks_of = {}    # hold cell -> sinks (inst, pin) of its output net
    for terms in nets:
        drivers = [t for t in terms if is_output(*t)]
        driver = drivers[0] if drivers else None
        for inst, pin in terms:
            if inst in hold:
                if is_output(inst, pin):
                    sinks_of[inst] = [t for t in terms if t != (inst, pin)]
                else:
                    driver_of[inst] = driver

    def root(name):
        seen = set()
        while name in hold and name not in seen:
            seen.add(name)
            driver = driver_of.get(name)
            if driver is None:
                return None
            name = driver[0]
            if name not in hold:
                return driver
        return None

    def ends(name):
        found, stack, seen = [], [name], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in sinks_of.get(current, []):
                if inst in hold:
                    stack.append(inst)
                else:
                    found.append((inst, pin))
        return found

    def block(inst):
        return inst != "PIN" and cells[components[inst]]["class"] == "BLOCK"

    classes = Counter()
    class_area = defaultdict(float)
    for name in hold:
        start, stop = root(name), ends(name)
        if any(pin == "SI" for inst, pin in stop if inst != "PIN") or (
                start and start[0] == "PIN" and start[1].startswith(args.scan_ports)):
            kind = "scan"
        elif start and start[0] == "PIN":
            kind = "input port"
        elif any(inst == "PIN" for inst, _ in stop):
            kind = "output port"
        elif start and block(start[0]):
            kind = "block output"
        elif any(block(inst) for inst, _ in stop):
            kind = "block input"
        else:
            kind = "register"
        classes[kind] += 1
        class_area[kind] += cells[components[name]]["area"]

    share = hold_area / std_area
    instances = sum(1 for m in components.values() if not physical(m))
    print(f"standard cells {instances}, area {std_area:.1f} um2")
    print(f"hold cells {len(hold)} ({100.0 * len(hold) / instances:.2f} % of standard cells), "
          f"area {hold_area:.1f} um2 = {100.0 * share:.2f} % of standard-cell area (at most {100.0 * args.max_share:g} %)")
    for kind in ("scan", "input port", "output port", "block output", "block input", "register"):
        print(f"  {kind:13s} {classes[kind]:6d} cells {class_area[kind]:9.1f} um2")
    if share > args.max_share:
        print("FAIL: hold cells above the share")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
