#!/usr/bin/env python3
"""Write one miter per cover point, with that point's negation as its only new assertion.

A bounded run that fails on the negation reaches the point, and its trace is
replayed by the solver that the run names.
"""

import re
import sys


def main(miter_path, out_prefix):
    text = open(miter_path).read()
    covers = re.findall(r"^( *)cover \((.*)\);$", text, re.M)
    if not covers:
        sys.exit(f"reach_points: no cover point in {miter_path}")
    for index, (_, point) in enumerate(covers, 1):
        reach = text
        for other, (indent, expression) in enumerate(covers, 1):
            line = f"{indent}cover ({expression});"
            replacement = f"{indent}assert (!({expression}));" if other == index else ""
            if line not in reach:
                sys.exit(f"reach_points: cover point {other} not found")
            reach = reach.replace(line, replacement, 1)
        with open(f"{out_prefix}{index}.sv", "w") as out:
            out.write(reach)
        print(f"reach_points: point {index}: {point}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: reach_points.py MITER_SV OUT_PREFIX")
    main(*sys.argv[1:])
