#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

SUPPLY = 1.2


def read_drop(path, rail):
    xs, ys, drops = [], [], []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(SUPPLY - voltage if rail == "VDD" else voltage)
    if not drops:
        sys.exit(f"ir_map: no node voltages in {path}")
    return np.array(xs), np.array(ys), np.array(drops) * 1000.0


def colour(value):
    # Blue through green and yellow to red.
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 80)), (0.7, (240, 220, 40)), (1.0, (210, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir", help="folder of a sign-off run's ir check")
    parser.add_argument("png")
    parser.add_argument("--cell", type=float, default=4.0, help="map cell width in um")
    parser.add_argument("--rows", type=float, default=7.56, help="map cell height in um, two cell rows")
    args = parser.parse_args()

    # MAPS
    # Each cell shows the worst drop of the nodes in it, on a scale from 0 to the worst node of both
    # rails, the VDD map above the VSS map.
    maps, worst = [], 0.0
    for rail in ("VDD", "VSS"):
        path = Path(args.ir) / f"{rail}.voltage.csv"
        if not path.is_file():
            sys.exit(f"ir_map: {path} is missing")
        xs, ys, drops = read_drop(path, rail)
        columns = int(xs.max() / args.cell) + 1
        rows = int(ys.max() / args.rows) + 1
        grid = np.full((rows, columns), -1.0)
        np.maximum.at(grid, ((ys / args.rows).astype(int), (xs / args.cell).astype(int)), drops)
        maps.append((rail, grid, drops.max()))
        worst = max(worst, drops.max())
        print(f"ir_map: {rail} {len(drops)} nodes, worst drop {drops.max():.2f} mV")

    gap = 8
    height = sum(grid.shape[0] for _, grid, _ in maps) + gap
    width = max(grid.shape[1] for _, grid, _ in maps)
    pixels = np.full((height, width, 3), 255, dtype=np.uint8)
    top = 0
    for rail, grid, _ in maps:
        flipped = grid[::-1]
        for row in range(flipped.shape[0]):
            for column in range(flipped.shape[1]):
                value = flipped[row, column]
                if value >= 0:
                    pixels[top + row, column] = colour(value / worst if worst > 0 else 0.0)
        top += grid.shape[0] + gap
    write_png(args.png, pixels)
    print(f"ir_map: scale 0 (blue) to {worst:.2f} mV (red), written to {args.png}")


if __name__ == "__main__":
    main()
