#!/usr/bin/env python3
# SLVT share check
import argparse
import re
import sys
from collections import Counter

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^ (\S+) (?:\\\S+ |\S+) *\(", re.M)
FLAVOUR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def def_masters(path):
    # Every statement of the COMPONENTS section starts with "- NAME MASTER"
    text = open(path).read()
    start = re.search(r"^COMPONENTS \d+ ;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not start or not end:
        raise ValueError(f"{path} has no COMPONENTS section")
    masters = []
    for statement in text[start.end():end.start()].split(";"):
        fields = statement.split()
        if len(fields) >= 3 and fields[0] == "-":
            masters.append(fields[2])
    return masters


def netlist_masters(path):
    text = open(path).read()
    return [master for master in INSTANCE.findall(text)
            if master not in ("input", "output", "wire", "inout")]


def main():
    parser = argparse.ArgumentParser(description="Fail when SLVT cells exceed a share of all cells")
    parser.add_argument("layout", help="final DEF or flat Verilog netlist")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    # Read the cell masters
    try:
        if args.layout.endswith(".def"):
            masters = def_masters(args.layout)
        else:
            masters = netlist_masters(args.layout)
    except (OSError, ValueError) as error:
        print(f"vt_share: FAIL {error}")
        return 1

    # Count standard cells by flavour, physical cells apart
    logical = Counter()
    physical = Counter()
    others = 0
    for master in masters:
        match = FLAVOUR.search(master)
        if not match:
            others += 1
        elif PHYSICAL.match(master):
            physical[match.group(1)] += 1
        else:
            logical[match.group(1)] += 1
    total = sum(logical.values())
    if total == 0:
        print(f"vt_share: FAIL no standard cells in {args.layout}")
        return 1
    print(f"vt_share: {args.layout}: {len(masters)} instances, {total} standard cells counted, "
          f"{sum(physical.values())} tap, fill and decap cells and {others} other instances left out")

    # Report every flavour, with and without the physical cells
    everything = total + sum(physical.values())
    for flavour in ("L", "R", "SL"):
        share = 100.0 * logical[flavour] / total
        with_physical = 100.0 * (logical[flavour] + physical[flavour]) / everything
        print(f"vt_share: {FLAVOUR_NAMES[flavour]:5} {logical[flavour]:7} cells, {share:5.2f}% "
              f"({with_physical:5.2f}% with tap, fill and decap)")

    # Judge the SLVT share of the counted cells
    share = 100.0 * logical["SL"] / total
    if share > args.limit:
        print(f"vt_share: FAIL SLVT share {share:.2f}% is above {args.limit:g}%")
        return 1
    print(f"vt_share: PASS SLVT share {share:.2f}% is within {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
