#!/usr/bin/env python3
"""Spare cell picture.

usage: spare_map_png.py LAYOUT_DEF OUT_PNG [ECO_PLAN_TSV]
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png_palette import write_indexed  # noqa: E402

WIDTH = 640
BACKGROUND = (0, 0, 0)
CELL = (90, 90, 90)
BLOCK = (40, 70, 110)
SPARE = (255, 200, 0)
USED = (230, 40, 40)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+.*?\b(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main(def_path, png_path, plan_path=None):
    used = set()
    if plan_path:
        for line in open(plan_path):
            fields = line.split("\t")
            if fields[0] == "connect":
                used.add(fields[1])
    die = None
    cells = []
    section = False
    for line in open(def_path):
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif line.startswith("COMPONENTS"):
            section = True
        elif line.startswith("END COMPONENTS"):
            break
        elif section:
            match = COMPONENT.match(line)
            if match:
                name, master, status, x, y = match.groups()
                cells.append((name, master, status, int(x), int(y)))
    if die is None or not cells:
        sys.exit(f"spare_map_png: no die or no placed components in {def_path}")

    # Scale the die to the picture
    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[BACKGROUND] * WIDTH for _ in range(height)]

    def dot(x, y, colour, size):
        column = int((x - die[0]) * scale)
        row = height - 1 - int((y - die[1]) * scale)
        for dy in range(size):
            for dx in range(size):
                if 0 <= row - dy < height and 0 <= column + dx < WIDTH:
                    pixels[row - dy][column + dx] = colour

    # Draw the cells, then the spares over them
    spares = 0
    for name, master, status, x, y in cells:
        if status == "FIXED" and not master.startswith(("TAP", "FILL", "DECAP")):
            dot(x, y, BLOCK, 4)
        elif not master.startswith(("TAP", "FILL", "DECAP")):
            dot(x, y, CELL, 1)
    for name, master, status, x, y in cells:
        if name.startswith("spare_c"):
            dot(x, y, USED if name in used else SPARE, 3)
            spares += 1
    write_indexed(png_path, WIDTH, height, pixels, 8)
    print(f"spare_map_png: {spares} spares, {len(used)} in use, drawn in {png_path}")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    main(*sys.argv[1:])
