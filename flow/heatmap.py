#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# heatmap.py : PNG map of a per-cell figure, memories outlined
# -----------------------------------------------------------------------------

import argparse
import csv
import struct
import zlib


def colour(value, full):
    # Blue through green and yellow to red at full scale; white above it
    if value > full:
        return (255, 255, 255)
    t = max(0.0, min(1.0, value / full))
    stops = [(0.0, (20, 30, 120)), (0.4, (20, 160, 60)), (0.7, (230, 220, 30)), (1.0, (220, 30, 20))]
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            f = (t - t0) / (t1 - t0)
            return tuple(int(a + f * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    open(path, "wb").write(png)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("map")
    parser.add_argument("png")
    parser.add_argument("--macros")
    parser.add_argument("--full", type=float, default=100.0)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    arguments = parser.parse_args()

    cells = [tuple(float(v) for v in row) for row in csv.reader(open(arguments.map)) if row[0][0].isdigit()]
    if not cells:
        raise SystemExit(f"{arguments.map}: no cells")
    x1 = max(c[2] for c in cells)
    y1 = max(c[3] for c in cells)
    width = int(x1 * arguments.scale) + 1
    height = int(y1 * arguments.scale) + 1
    pixels = [[(0, 0, 0)] * width for _ in range(height)]

    def fill(box, rgb):
        px0, px1 = int(box[0] * arguments.scale), int(box[2] * arguments.scale)
        py0, py1 = int(box[1] * arguments.scale), int(box[3] * arguments.scale)
        for py in range(max(py0, 0), min(py1, height)):
            row = pixels[height - 1 - py]
            for px in range(max(px0, 0), min(px1, width)):
                row[px] = rgb

    for cell in cells:
        fill(cell[:4], colour(cell[4], arguments.full))

    # Memory outlines, two pixels wide
    if arguments.macros:
        for row in csv.reader(open(arguments.macros)):
            if not row[0][0].isdigit():
                continue
            x0, y0, x2, y2 = (float(v) for v in row)
            edge = 2 / arguments.scale
            for box in ((x0, y0, x2, y0 + edge), (x0, y2 - edge, x2, y2), (x0, y0, x0 + edge, y2), (x2 - edge, y0, x2, y2)):
                fill(box, (255, 255, 255))

    write_png(arguments.png, width, height, pixels)


if __name__ == "__main__":
    main()
