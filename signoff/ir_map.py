# -----------------------------------------------------------------------------
# ir_map.py : picture of the static drop at the cell pins
# -----------------------------------------------------------------------------

import argparse
import csv
import re
import struct
import sys
import zlib

import numpy


def read_drop(voltage_file, supply):
    """Worst drop in mV at each cell pin; VSS reads as rise above ground."""
    points = []
    with open(voltage_file) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = supply - volts if supply > 0 else volts
            points.append((float(row["X location"]), float(row["Y location"]), 1000.0 * drop))
    if not points:
        sys.exit(f"{voltage_file}: no pins")
    return numpy.array(points)


def read_sources(config, net):
    text = open(config).read()
    block = re.search(rf"sources\.{net} = \[(.*?)\n\]", text, re.S)
    if not block:
        sys.exit(f"{config}: no sources.{net}")
    return [(float(x), float(y)) for x, y in re.findall(r'\["M9", ([\d.]+), ([\d.]+)\]', block.group(1))]


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = numpy.array([[30, 40, 160], [40, 170, 200], [60, 190, 80], [240, 220, 40], [220, 40, 30]], float)
    position = numpy.clip(fraction, 0, 1) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--limit-mv", type=float, required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--scale", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("maps", nargs="+", help="NET=VOLTAGE_CSV")
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    if not (units and area):
        sys.exit(f"{arguments.def_file}: no UNITS or DIEAREA from the origin")
    die = [int(value) / float(units.group(1)) for value in area.groups()]
    width = int(die[0] * arguments.scale)
    height = int(die[1] * arguments.scale)
    panels = []
    for entry in arguments.maps:
        net, path = entry.split("=", 1)
        points = read_drop(path, arguments.supply if net != "VSS" else 0.0)
        drop = numpy.full((height, width), -1.0)
        columns = numpy.clip((points[:, 0] * arguments.scale).astype(int), 0, width - 1)
        rows = numpy.clip(((die[1] - points[:, 1]) * arguments.scale).astype(int), 0, height - 1)
        numpy.maximum.at(drop, (rows, columns), points[:, 2])

        # Spread each pin over its neighbours so that the rows read as areas
        for _ in range(2):
            padded = numpy.pad(drop, 1, constant_values=-1.0)
            drop = numpy.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                              for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)

        image = colour(drop / arguments.limit_mv)
        image[drop < 0] = (20, 20, 20)
        for x, y in read_sources(arguments.config, net):
            column, row = int(x * arguments.scale), int((die[1] - y) * arguments.scale)
            image[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = (255, 255, 255)
        panels.append(image)
        worst = points[numpy.argmax(points[:, 2])]
        print(f"{net}: worst {worst[2]:.2f} mV at ({worst[0]:.2f}, {worst[1]:.2f}), "
              f"{100.0 * worst[2] / (1000.0 * arguments.supply):.3f}% of {arguments.supply} V")

    gap = numpy.full((height, 8, 3), 255, numpy.uint8)
    strip = []
    for panel in panels:
        strip += [panel, gap]
    legend = colour(numpy.linspace(1, 0, height)[:, None].repeat(12, axis=1))
    write_png(arguments.out, numpy.concatenate(strip + [legend], axis=1))


if __name__ == "__main__":
    main()
