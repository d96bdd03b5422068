#!/usr/bin/env python3
"""Count the cells that an ECO adds, removes, resizes or moves.

usage: eco_count.py BASE_DEF ECO_DEF [--limit N] [--list FILE]

Fill, decap and tap cells are left out, since the ECO places them again.
The count fails above the limit (300 by default).
"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
LEFT_OUT = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_cells(path):
    """Return {name: (master, x, y, orient)} from a DEF's components."""
    cells = {}
    inside = False
    pending = ""
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(pending)
            pending = ""
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if not LEFT_OUT.match(master):
                cells[name] = (master, int(x), int(y), orient)
    if not cells:
        sys.exit(f"eco_count: no placed cells read from {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--limit", type=int, default=300)
    parser.add_argument("--list")
    args = parser.parse_args()

    base = read_cells(args.base)
    eco = read_cells(args.eco)
    changes = []
    for name in sorted(set(base) | set(eco)):
        if name not in eco:
            changes.append(("removed", name, base[name][0]))
        elif name not in base:
            changes.append(("added", name, eco[name][0]))
        elif base[name][0] != eco[name][0]:
            changes.append(("resized", name, f"{base[name][0]} to {eco[name][0]}"))
        elif base[name][1:] != eco[name][1:]:
            changes.append(("moved", name, eco[name][0]))

    kinds = {kind: sum(1 for change in changes if change[0] == kind)
             for kind in ("added", "removed", "resized", "moved")}
    print(f"eco_count: {len(base)} cells in the base, {len(eco)} in the ECO, fill, decap and taps left out")
    print("eco_count: " + ", ".join(f"{count} {kind}" for kind, count in kinds.items()))
    if args.list:
        with open(args.list, "w") as listing:
            for change in changes:
                listing.write("\t".join(change) + "\n")
    if len(changes) > args.limit:
        print(f"eco_count: FAIL {len(changes)} cells changed, over {args.limit}")
        sys.exit(1)
    print(f"eco_count: PASS {len(changes)} cells changed, within {args.limit}")


if __name__ == "__main__":
    main()
