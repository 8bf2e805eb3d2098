#!/usr/bin/env python3
"""Draws the static IR drop of one rail from a sign-off voltage file as a small PNG."""

import argparse
import csv
import struct
import sys
import zlib


def fail(text):
    print(f"FAIL ir-map: {text}")
    sys.exit(1)


def read_nodes(path):
    """[(x, y, volts)] in um and V from a voltage file with X, Y and voltage columns."""
    nodes = []
    try:
        with open(path, newline="") as stream:
            rows = csv.reader(stream)
            header = [name.strip().lower() for name in next(rows)]
            try:
                columns = [header.index(name) for name in ("x location", "y location", "voltage")]
            except ValueError:
                fail(f"{path} has no X, Y and voltage columns: {header}")
            for row in rows:
                try:
                    nodes.append(tuple(float(row[column]) for column in columns))
                except (ValueError, IndexError):
                    fail(f"{path}: unreadable row {row}")
    except (OSError, StopIteration) as error:
        fail(f"cannot read {path}: {error}")
    if not nodes:
        fail(f"{path} has no nodes")
    return nodes


def die_size(path):
    """(width, height) in um from a DEF's UNITS and DIEAREA lines."""
    units = None
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"] and units:
                    numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                    return (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
                elif words[:1] == ["COMPONENTS"]:
                    break
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    fail(f"{path} has no UNITS and DIEAREA before its components")


def colour(fraction):
    """Blue at no drop through green and yellow to red at the top of the scale."""
    stops = [(0.0, (30, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (210, 30, 30))]
    fraction = min(1.0, max(0.0, fraction))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                    for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltage_file")
    parser.add_argument("png_file")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground: drop is the node voltage")
    parser.add_argument("--scale-pct", type=float, default=1.6, help="drop shown in red, in % of the supply")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's DEF, for its die")
    parser.add_argument("--pixel-um", type=float, default=1.0)
    args = parser.parse_args()

    die_width, die_height = die_size(args.def_file)
    width = int(die_width / args.pixel_um) + 1
    height = int(die_height / args.pixel_um) + 1
    worst = [None] * (width * height)
    for x, y, volts in read_nodes(args.voltage_file):
        drop = volts if args.ground else args.supply - volts
        column = min(width - 1, max(0, int(x / args.pixel_um)))
        row = min(height - 1, max(0, height - 1 - int(y / args.pixel_um)))
        index = row * width + column
        if worst[index] is None or drop > worst[index]:
            worst[index] = drop

    # Bins without a node stay white.
    limit = args.scale_pct / 100.0 * args.supply
    pixels = [(255, 255, 255) if drop is None else colour(drop / limit) for drop in worst]
    write_png(args.png_file, width, height, pixels)
    drops = [drop for drop in worst if drop is not None]
    print(f"{args.png_file}: {width} x {height} px, worst drop {100 * max(drops) / args.supply:.2f}% of "
          f"{args.supply} V, red at {args.scale_pct}%")


if __name__ == "__main__":
    main()
