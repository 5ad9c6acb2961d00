#!/usr/bin/env python3
"""usage: output_to_wire.py IN.v OUT.v PORT...

Turns the named output ports of one module into inner wires: the module that
DESIGN_TOP names in the environment, or the first module of the file. Other
modules in the file (a block's netlist read with its top's) are left alone."""
import os
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()

    top = os.environ.get("DESIGN_TOP")
    name = re.escape(top) if top else r"\S+"
    start = re.search(r"^\s*module\s+" + name + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"output_to_wire.py: no module {top or ''} in {source}")
    end = re.search(r"^\s*endmodule\b", text[start.start():], re.M)
    if not end:
        sys.exit(f"output_to_wire.py: module at {start.start()} has no endmodule")
    before, module, after = text[: start.start()], text[start.start(): start.start() + end.end()], text[start.start() + end.end():]

    header = re.search(r"module\s+\S+\s*\((.*?)\);", module, re.S)
    kept = [port.strip() for port in header.group(1).split(",") if port.strip() not in ports]
    module = module[: header.start(1)] + ", ".join(kept) + module[header.end(1):]

    found = set()

    def declaration(match):
        if match.group(3) in ports:
            found.add(match.group(3))
            return f"{match.group(1)}wire {match.group(2)}{match.group(3)};"
        return match.group(0)

    module = re.sub(r"^(\s*)output\s+(\[[^\]]+\]\s*)?(\S+)\s*;", declaration, module, flags=re.M)
    if found != ports:
        sys.exit(f"output_to_wire.py: no output declared for {', '.join(sorted(ports - found))}")
    open(target, "w").write(before + module + after)


if __name__ == "__main__":
    main()
