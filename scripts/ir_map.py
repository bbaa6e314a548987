#!/usr/bin/env python3
"""Static IR drop map of one rail, drawn as a PNG from a voltage CSV."""

import argparse
import colorsys
import csv
import struct
import sys
import zlib

COLUMNS = ("Instance", "X location", "Y location", "Voltage")
EMPTY = (211, 211, 211)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
BAR_GAP = 6
BAR_WIDTH = 16


def fail(message):
    sys.exit(f"ir_map: {message}")


def read_points(path, supply, rail):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        reader = csv.DictReader(handle, restval="")
        if reader.fieldnames is None:
            fail(f"{path} is empty")
        for column in COLUMNS:
            if column not in reader.fieldnames:
                fail(f"{path} has no column '{column}'")

        points = []
        for row in reader:
            numbers = []
            for column in COLUMNS[1:]:
                text = row[column]
                try:
                    numbers.append(float(text))
                except (TypeError, ValueError):
                    fail(f"{path} line {reader.line_num}: cannot read '{text}' in column '{column}' as a number")
            x, y, volts = numbers

            # VSS rises from 0 V, so its drop is the voltage itself
            drop = supply - volts if rail == "VDD" else volts
            points.append((x, y, drop * 1e3, row["Instance"]))
    if not points:
        fail(f"{path} has a header but no points")
    return points


def bin_points(points, die, width, height):
    bins = [[None] * width for _ in range(height)]
    for x, y, drop, _ in points:
        column = min(width - 1, max(0, int(x / die[0] * width)))
        row = min(height - 1, max(0, int((1 - y / die[1]) * height)))
        if bins[row][column] is None or drop > bins[row][column]:
            bins[row][column] = drop
    return bins


def colour(fraction):
    fraction = min(1.0, max(0.0, fraction))
    red, green, blue = colorsys.hsv_to_rgb((1 - fraction) * 2 / 3, 1.0, 1.0)
    return (round(red * 255), round(green * 255), round(blue * 255))


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    image = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    try:
        with open(path, "wb") as handle:
            handle.write(image)
    except OSError as error:
        fail(f"cannot write {path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", help="voltage CSV written by the IR analysis")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in V")
    parser.add_argument("--rail", choices=("VDD", "VSS"), default="VDD")
    parser.add_argument("--size", type=int, default=600, help="long side of the map in pixels")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um; the points' extent from the origin if not given")
    args = parser.parse_args()

    points = read_points(args.csv, args.supply, args.rail)
    worst = max(points, key=lambda point: point[2])
    die = args.die or (max(point[0] for point in points), max(point[1] for point in points))
    if die[0] <= 0 or die[1] <= 0:
        fail(f"die size {die[0]} x {die[1]} um is not positive")

    # map size
    scale = args.size / max(die)
    width, height = max(1, round(die[0] * scale)), max(1, round(die[1] * scale))
    bins = bin_points(points, die, width, height)

    # map and colour bar
    top = max(worst[2], 1e-9)
    pixels = []
    for row in range(height):
        line = [EMPTY if drop is None else colour(drop / top) for drop in bins[row]]
        line += [WHITE] * BAR_GAP + [colour(1 - row / max(1, height - 1))] * BAR_WIDTH
        pixels.append(line)

    # worst point cross
    column = min(width - 1, int(worst[0] / die[0] * width))
    row = min(height - 1, int((1 - worst[1] / die[1]) * height))
    for step in range(-6, 7):
        for side in (-1, 0, 1):
            if 0 <= row + side < height and 0 <= column + step < width:
                pixels[row + side][column + step] = BLACK
            if 0 <= row + step < height and 0 <= column + side < width:
                pixels[row + step][column + side] = BLACK

    write_png(args.png, pixels)
    print(f"{args.rail} worst {worst[2]:.3f} mV ({100 * worst[2] / (args.supply * 1e3):.3f}% of {args.supply} V) "
          f"at {worst[3]} ({worst[0]}, {worst[1]}) um, {len(points)} points, "
          f"map {width} x {height} px, colour scale 0 to {worst[2]:.3f} mV")


if __name__ == "__main__":
    main()
