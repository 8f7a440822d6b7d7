#!/usr/bin/env python3
# ============================================================================
# drop_map.py : picture of static IR drop from sign-off's voltages
# ============================================================================

import argparse
import csv
import struct
import sys
import zlib


def drops(path, supply):
    points = []
    with open(path) as table:
        for row in csv.DictReader(table):
            try:
                voltage = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except (KeyError, ValueError):
                sys.exit(f"drop_map: unreadable row in {path}: {row}")
            points.append((x, y, abs(voltage - supply)))
    if not points:
        sys.exit(f"drop_map: no voltages in {path}")
    return points


# Dark blue at no drop, through green and yellow, to red at the limit and
# white above it.
def colour(share):
    if share > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 160, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="IR-drop picture from a sign-off voltage table")
    parser.add_argument("--voltages", required=True, help="ir/NET.voltage.csv of a sign-off run")
    parser.add_argument("--supply", type=float, required=True, help="the net's ideal voltage (0 for ground)")
    parser.add_argument("--limit-mv", type=float, required=True, help="drop drawn in red")
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("--scale", type=float, default=2.0, help="bins per um")
    parser.add_argument("--zoom", type=int, default=2, help="pixels per bin")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    columns = int(arguments.width * arguments.scale) + 1
    rows = int(arguments.height * arguments.scale) + 1
    worst = [[None] * columns for _ in range(rows)]
    points = drops(arguments.voltages, arguments.supply)
    for x, y, drop in points:
        column = min(columns - 1, max(0, int(x * arguments.scale)))
        row = min(rows - 1, max(0, rows - 1 - int(y * arguments.scale)))
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    limit = arguments.limit_mv / 1000.0
    pixels = []
    for row in worst:
        line = [colour(value / limit) if value is not None else (0, 0, 0) for value in row for _ in range(arguments.zoom)]
        pixels.extend([line] * arguments.zoom)
    write_png(arguments.out, pixels, columns * arguments.zoom, rows * arguments.zoom)
    peak = max(drop for _, _, drop in points)
    print(f"drop_map: {len(points)} pins, worst {peak * 1000:.2f} mV against {arguments.limit_mv} mV, "
          f"{columns * arguments.zoom} x {rows * arguments.zoom} px in {arguments.out}")


if __name__ == "__main__":
    main()
