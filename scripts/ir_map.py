#!/usr/bin/env python3
"""Static IR drop map"""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def colour(share):
    # Blue at no drop, through green and yellow, to red at the worst drop
    stops = [(0.0, (40, 60, 160)), (0.33, (40, 170, 90)), (0.66, (240, 210, 40)), (1.0, (210, 40, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return [round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb)]
    return list(stops[-1][1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", type=Path, help="NET.voltage.csv of the sign-off IR run")
    parser.add_argument("--supply", type=float, required=True, help="nominal supply in volts")
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is voltage above 0")
    parser.add_argument("--width", type=int, default=400)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # Read each cell terminal's voltage
    points = []
    with args.voltages.open() as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = voltage if args.ground else args.supply - voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        print(f"ir map: FAIL no voltages in {args.voltages}")
        return 1

    # Keep the worst drop of each pixel
    x_low, x_high = min(p[0] for p in points), max(p[0] for p in points)
    y_low, y_high = min(p[1] for p in points), max(p[1] for p in points)
    scale = (args.width - 1) / (x_high - x_low)
    height = int((y_high - y_low) * scale) + 1
    worst = [[None] * args.width for _ in range(height)]
    for x, y, drop in points:
        column, line = int((x - x_low) * scale), height - 1 - int((y - y_low) * scale)
        if worst[line][column] is None or drop > worst[line][column]:
            worst[line][column] = drop
    peak = max(p[2] for p in points)
    rows = []
    for line in worst:
        row = []
        for drop in line:
            row += [255, 255, 255] if drop is None else colour(max(drop, 0.0) / peak if peak > 0 else 0.0)
        rows.append(row)
    write_png(args.out, args.width, height, rows)
    print(f"ir map: {len(points)} terminals, worst drop {peak * 1000:.2f} mV "
          f"({100 * peak / args.supply:.2f}% of {args.supply} V), wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
