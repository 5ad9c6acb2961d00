#!/usr/bin/env python3
"""List the hand-off views: each file with its revision, level, kind, corner
or mode, size, SHA-256 and the build step that made it, from one commit.

Fails if a revision or level lacks a view, or a file is empty."""
import argparse
import hashlib
import os
import sys

LEVELS = ("stager_slice", "stager")
REVISIONS = ("base", "eco")
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")

STEPS = {
    "gds": "GDS merge of the final layout",
    "lef": "abstract of the final layout",
    "lib": "timing view of the final layout, one corner a session",
    "v": "final step (6_2_final), netlist",
    "spef": "final step (6_2_final), extraction; one RC rule set serves every corner",
}


def expected(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}.{mode}.sdc" for mode in MODES]
    return names


def describe(revision, name):
    stem, kind = name.rsplit(".", 1)
    if kind == "sdc":
        mode = stem.rsplit(".", 1)[1]
        made = "constraints of the base revision" if revision == "base" else "base constraints with the ECO patch"
        return kind, mode, made
    corner = stem.rsplit("_", 1)[1].upper() if kind in ("lib", "spef") else "-"
    layout = "build/<level>" if revision == "base" else "build/eco/<level>"
    return kind, corner, f"{STEPS[kind]} in {layout}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--folder", required=True)
    parser.add_argument("--commit", required=True)
    args = parser.parse_args()

    print(f"hand-off views built from commit {args.commit}")
    print("revision  level         file                        kind  corner/mode  bytes        sha256        made by")
    missing = []
    for revision in REVISIONS:
        for level in LEVELS:
            for name in expected(level):
                path = os.path.join(args.folder, revision, level, name)
                if not os.path.isfile(path) or os.path.getsize(path) == 0:
                    missing.append(path)
                    continue
                digest = hashlib.sha256()
                with open(path, "rb") as handle:
                    for block in iter(lambda: handle.read(1 << 20), b""):
                        digest.update(block)
                kind, detail, made = describe(revision, name)
                print(f"{revision:9s} {level:13s} {name:27s} {kind:5s} {detail:12s} {os.path.getsize(path):12d} "
                      f"{digest.hexdigest()[:12]}  {made.replace('<level>', level)}")
    if missing:
        for path in missing:
            print(f"FAIL: missing or empty {path}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
