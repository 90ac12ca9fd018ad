#!/usr/bin/env python3
"""Static IR drop map: the sign-off's per-pin voltages of VDD and VSS as two heat maps in one PNG.

Usage: python3 scripts/ir_map.py IR_FOLDER OUT.png [--supply 1.2]
IR_FOLDER holds VDD.voltage.csv and VSS.voltage.csv (columns Instance, Terminal, Layer, X location,
Y location, Voltage). Each map bins the pins on a grid and shows the worst drop of each bin, white for
none and dark red for the worst drop of either net. Exits 1 on a missing or unreadable file.
"""
import argparse
import csv
import pathlib
import struct
import sys
import zlib

import numpy

GRID = 300              # bins a side
SUPPLY_V = 1.2          # typical corner, the sign-off's power corner


def read_drops(path, supply, is_ground):
    xs, ys, drops = [], [], []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(volts if is_ground else supply - volts)
    if not drops:
        raise ValueError(f"no pins in {path}")
    return numpy.array(xs), numpy.array(ys), numpy.array(drops)


def bin_worst(xs, ys, drops, extent):
    grid = numpy.full((GRID, GRID), numpy.nan)
    columns = numpy.clip((xs / extent * GRID).astype(int), 0, GRID - 1)
    rows = numpy.clip((ys / extent * GRID).astype(int), 0, GRID - 1)
    for column, row, drop in zip(columns, rows, drops):
        if numpy.isnan(grid[row, column]) or drop > grid[row, column]:
            grid[row, column] = drop
    return grid[::-1]


def colour(grid, worst):
    image = numpy.full(grid.shape + (3,), 255, dtype=numpy.uint8)
    share = numpy.nan_to_num(grid / worst, nan=0.0).clip(0.0, 1.0)
    image[..., 1] = (255 * (1 - share)).astype(numpy.uint8)
    image[..., 2] = (255 * (1 - share)).astype(numpy.uint8)
    image[..., 0] = (255 - 115 * share).astype(numpy.uint8)
    return image


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    pathlib.Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("output")
    parser.add_argument("--supply", type=float, default=SUPPLY_V)
    arguments = parser.parse_args()
    try:
        nets = [read_drops(pathlib.Path(arguments.folder) / f"{net}.voltage.csv", arguments.supply, net == "VSS")
                for net in ("VDD", "VSS")]
    except (OSError, KeyError, ValueError) as error:
        print(f"IR MAP FAIL: {error}")
        return 1
    extent = max(max(xs.max(), ys.max()) for xs, ys, _ in nets)
    worst = max(drops.max() for _, _, drops in nets)
    maps = [colour(bin_worst(xs, ys, drops, extent), worst) for xs, ys, drops in nets]
    gap = numpy.full((GRID, 10, 3), 255, dtype=numpy.uint8)
    write_png(arguments.output, numpy.concatenate([maps[0], gap, maps[1]], axis=1))
    for name, (_, _, drops) in zip(("VDD", "VSS"), nets):
        print(f"{name}: {len(drops)} pins, worst drop {drops.max() * 1000:.3f} mV "
              f"({100 * drops.max() / arguments.supply:.3f}% of {arguments.supply} V)")
    print(f"IR MAP written to {arguments.output}: left VDD, right VSS, dark red = {worst * 1000:.3f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
