#!/usr/bin/env python3
"""Draw the router's congestion report over the top's outline as a PNG."""

import collections
import re
import struct
import sys
import zlib

BIN_UM = 5.0
PIXELS_PER_UM = 1.2
ENTRY = re.compile(
    r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def read_outline(def_path, lef_path):
    """Return the die, the handler boxes and the placement blockages in um."""
    with open(lef_path) as lef:
        width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef.read()).groups())
    with open(def_path) as layout:
        text = layout.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    handlers = []
    for x, y in re.findall(r"- \S+ dtu_handler .*?\( (-?\d+) (-?\d+) \)", text):
        x, y = float(x) / units, float(y) / units
        handlers.append((x, y, x + width, y + height))
    blockages = []
    for x0, y0, x1, y1 in re.findall(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text):
        blockages.append(tuple(float(v) / units for v in (x0, y0, x1, y1)))
    return die, handlers, blockages


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def colour(share):
    """Blue through yellow to red as the overflow of a bin rises."""
    share = max(0.0, min(1.0, share))
    if share < 0.5:
        return (int(510 * share), int(510 * share), int(255 * (1 - 2 * share)))
    return (255, int(255 * (2 - 2 * share)), 0)


def main(report_path, def_path, lef_path, png_path):
    die, handlers, blockages = read_outline(def_path, lef_path)

    # Sum the overflow of the report's gcell edges into bins
    bins = collections.Counter()
    with open(report_path) as report:
        for overflow, x0, y0, x1, y1 in ENTRY.findall(report.read()):
            x = (float(x0) + float(x1)) / 2
            y = (float(y0) + float(y1)) / 2
            bins[(int(x // BIN_UM), int(y // BIN_UM))] += int(overflow)
    worst = max(bins.values()) if bins else 1

    # Paint the outline, then the bins, north up
    width = int(die[2] * PIXELS_PER_UM) + 1
    height = int(die[3] * PIXELS_PER_UM) + 1
    pixels = [[20, 20, 20] * width for _ in range(height)]

    def fill(box, rgb):
        x0, y0, x1, y1 = (int(v * PIXELS_PER_UM) for v in box)
        for row in range(max(0, y0), min(height, y1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, x0), min(width, x1)):
                line[3 * column:3 * column + 3] = rgb

    for box in blockages:
        fill(box, (90, 40, 90))
    for box in handlers:
        fill(box, (70, 90, 110))
    for (column, row), overflow in bins.items():
        box = (column * BIN_UM, row * BIN_UM, (column + 1) * BIN_UM, (row + 1) * BIN_UM)
        fill(box, colour(overflow / worst))
    write_png(png_path, width, height, pixels)
    print(f"Congestion map: {len(bins)} bins of {BIN_UM:g} um, worst {worst} tracks, written to {png_path}")


if __name__ == "__main__":
    main(*sys.argv[1:5])
