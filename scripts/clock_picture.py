#!/usr/bin/env python3
"""Draws the top's clock tree over its floorplan as a PNG, from scripts/clock_picture.tcl's output.

Main tree in blue, the front-end branch in red, the balancing chains in black, registers as dots of
their tree's colour, macros as grey outlines."""
import struct
import sys
import zlib
from pathlib import Path

import numpy

COLOURS = {"main": (40, 90, 200), "branch": (210, 40, 40), "chain": (0, 0, 0)}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main(folder, output, width=2000):
    folder = Path(folder)
    die = (folder / "clock_die.txt").read_text().splitlines()
    die_x, die_y = map(float, die[0].split())
    scale = (width - 1) / die_x
    height = int(die_y * scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def pixel(x, y):
        return int(x * scale), height - 1 - int(y * scale)

    def line(x0, y0, x1, y1, colour):
        (a, b), (c, d) = pixel(x0, y0), pixel(x1, y1)
        steps = max(abs(c - a), abs(d - b), 1)
        for step in range(steps + 1):
            image[b + (d - b) * step // steps, a + (c - a) * step // steps] = colour

    for entry in die[1:]:
        _, x0, y0, x1, y1 = entry.split()
        x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
        for a, b, c, d in ((x0, y0, x1, y0), (x1, y0, x1, y1), (x1, y1, x0, y1), (x0, y1, x0, y0)):
            line(a, b, c, d, (150, 150, 150))
    segments = [line.split() for line in (folder / "clock_segments.txt").read_text().splitlines()]
    if not segments:
        raise SystemExit("clock_picture: no clock segment")
    for group in ("main", "branch", "chain"):
        for entry in segments:
            if entry[0] != group:
                continue
            x0, y0, x1, y1 = map(float, entry[2:])
            if entry[1] == "sink":
                a, b = pixel(x1, y1)
                image[max(b - 1, 0):b + 2, max(a - 1, 0):a + 2] = COLOURS[group]
            else:
                line(x0, y0, x1, y1, COLOURS[group])
    write_png(output, image)
    print(f"clock_picture: {len(segments)} segments, {width} x {height} pixels, {output}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
