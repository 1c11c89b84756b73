#!/usr/bin/env python3
"""Static IR-drop map from the voltage files of the sign-off IR check.

Each pixel shows the worst drop of the grid nodes in it, on VDD below the
supply and on VSS above ground, from dark blue at no drop through green and
yellow to red at the limit. Nodes over the limit are drawn white.
"""
import argparse
import csv
import struct
import zlib
from pathlib import Path


def read_nodes(path):
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    header = [name.strip().lower().replace("_", " ").split() for name in rows[0]]

    def column(*words):
        for index, name in enumerate(header):
            if all(word in name for word in words):
                return index
        raise SystemExit(f"{path}: no column with {' '.join(words)} in {rows[0]}")

    x_column = column("x")
    y_column = column("y")
    volt_column = column("voltage")
    nodes = []
    for row in rows[1:]:
        if not row:
            continue
        nodes.append((float(row[x_column]), float(row[y_column]), float(row[volt_column])))
    if not nodes:
        raise SystemExit(f"{path}: no grid nodes")
    return nodes


def colour(fraction):
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (10, 20, 90)), (0.35, (20, 150, 80)), (0.7, (240, 220, 30)), (1.0, (220, 30, 20))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vdd", required=True, help="voltage file of the supply net")
    parser.add_argument("--vss", required=True, help="voltage file of the ground net")
    parser.add_argument("--supply", type=float, default=1.8)
    parser.add_argument("--limit-mv", type=float, default=54.0)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--bin", type=int, default=4, help="pixels a side of each bin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    drops = [(x, y, args.supply - volts) for x, y, volts in read_nodes(args.vdd)]
    drops += [(x, y, volts) for x, y, volts in read_nodes(args.vss)]
    x_low = min(node[0] for node in drops)
    x_high = max(node[0] for node in drops)
    y_low = min(node[1] for node in drops)
    y_high = max(node[1] for node in drops)
    columns = args.width // args.bin
    scale = (columns - 1) / (x_high - x_low)
    rows = int((y_high - y_low) * scale) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop in drops:
        column = int((x - x_low) * scale)
        row = rows - 1 - int((y - y_low) * scale)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    limit = args.limit_mv / 1000.0
    pixels = []
    for row in worst:
        line = []
        for drop in row:
            rgb = (0, 0, 0) if drop is None else colour(max(drop, 0.0) / limit)
            line += [rgb] * args.bin
        pixels += [line] * args.bin
    write_png(args.out, columns * args.bin, rows * args.bin, pixels)
    peak = max(node[2] for node in drops)
    print(f"drop map: {len(drops)} nodes, worst {1000 * peak:.1f} mV, limit {args.limit_mv:.1f} mV, {args.out}")


if __name__ == "__main__":
    main()
