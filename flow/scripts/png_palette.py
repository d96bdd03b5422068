#!/usr/bin/env python3
# Layout picture palette

# A layout picture has few colours apart from blends, so an indexed copy with
# the most frequent colours is several times smaller and looks the same.

import struct
import sys
import zlib
from collections import Counter


def read_png(path):
    # Read the chunks and undo each scanline's filter
    with open(path, "rb") as stream:
        data = stream.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path}: not a PNG file")
    position = 8
    header = None
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    channels = 3 if colour == 2 else 4
    raw = zlib.decompress(compressed)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    offset = 0
    for _ in range(height):
        kind = raw[offset]
        line = bytearray(raw[offset + 1:offset + 1 + stride])
        offset += 1 + stride
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 0xFF
            elif kind == 2:
                line[index] = (line[index] + up) & 0xFF
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 0xFF
            elif kind == 4:
                guess = left + up - corner
                distances = (abs(guess - left), abs(guess - up), abs(guess - corner))
                best = (left, up, corner)[distances.index(min(distances))]
                line[index] = (line[index] + best) & 0xFF
        rows.append(line)
        previous = line
    pixels = [
        [tuple(row[x * channels:x * channels + 3]) for x in range(width)] for row in rows
    ]
    return width, height, pixels


def chunk(kind, body):
    return (struct.pack(">I", len(body)) + kind + body
            + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF))


def write_indexed(path, width, height, pixels, colours):
    # Map every colour to the nearest of the most frequent ones
    counts = Counter(pixel for row in pixels for pixel in row)
    palette = [colour for colour, _ in counts.most_common(colours)]
    nearest = {}
    for colour in counts:
        nearest[colour] = min(
            range(len(palette)),
            key=lambda index: sum((a - b) ** 2 for a, b in zip(colour, palette[index])))
    raw = bytearray()
    for row in pixels:
        raw.append(0)
        raw.extend(nearest[pixel] for pixel in row)
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    body = b"".join(bytes(colour) for colour in palette)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"PLTE", body))
        stream.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit("usage: png_palette.py PICTURE.png [COLOURS]")
    path = sys.argv[1]
    colours = int(sys.argv[2]) if len(sys.argv) == 3 else 16
    width, height, pixels = read_png(path)
    write_indexed(path, width, height, pixels, colours)
    print(f"Picture: {path} rewritten with {colours} colours")


if __name__ == "__main__":
    main()
