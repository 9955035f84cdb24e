#!/usr/bin/env python3
# ============================================================================
# ir_map.py
# Static IR drop maps of both core rails
# ============================================================================

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

parser = argparse.ArgumentParser(description="Draw the drop of VDD and VSS from the sign-off run's node voltages.")
parser.add_argument("ir_dir", help="the ir folder of a sign-off run, holding VDD.voltage.csv and VSS.voltage.csv")
parser.add_argument("--picture", required=True, help="PNG to write, VDD above VSS")
parser.add_argument("--supply", type=float, default=1.2, help="nominal supply in V")
parser.add_argument("--limit", type=float, default=1.6, help="drop in percent that maps to full red")
parser.add_argument("--bin", type=float, default=5.0, help="pixel size in um")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Node voltages
# ----------------------------------------------------------------------------


def read_drop(path, rail):
    nodes = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            voltage = float(row["Voltage"])
            drop = args.supply - voltage if rail == "VDD" else voltage
            nodes.append((float(row["X location"]), float(row["Y location"]), drop))
    if not nodes:
        sys.exit(f"ir_map: FAIL, no nodes in {path}")
    return nodes


rails = {}
for rail in ("VDD", "VSS"):
    path = Path(args.ir_dir) / f"{rail}.voltage.csv"
    if not path.is_file():
        sys.exit(f"ir_map: FAIL, {path} is missing")
    rails[rail] = read_drop(path, rail)

every = [node for nodes in rails.values() for node in nodes]
x_low = min(x for x, _, _ in every)
y_low = min(y for _, y, _ in every)
width = int((max(x for x, _, _ in every) - x_low) / args.bin) + 1
height = int((max(y for _, y, _ in every) - y_low) / args.bin) + 1

# ----------------------------------------------------------------------------
# Worst drop per pixel
# ----------------------------------------------------------------------------

full_scale = args.supply * args.limit / 100.0


def colour(drop):
    level = max(0.0, min(1.0, drop / full_scale))
    if level < 0.5:
        return (0, int(510 * level), int(255 * (1 - 2 * level)))
    return (int(510 * (level - 0.5)), int(255 * (2 - 2 * level)), 0)


GAP = 4
rows = []
for rail in ("VDD", "VSS"):
    grid = [[None] * width for _ in range(height)]
    for x, y, drop in rails[rail]:
        column = int((x - x_low) / args.bin)
        row = height - 1 - int((y - y_low) / args.bin)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    # Rows of cells lie 3.78 um apart, so pixels between two rows are
    # filled from the row above or below
    measured = [line[:] for line in grid]
    for row in range(height):
        for column in range(width):
            if measured[row][column] is None:
                near = [measured[other][column] for other in (row - 1, row + 1)
                        if 0 <= other < height and measured[other][column] is not None]
                if near:
                    grid[row][column] = max(near)
    for line in grid:
        rows.append(b"".join(bytes((40, 40, 40)) if drop is None else bytes(colour(drop)) for drop in line))
    worst = max(drop for _, _, drop in rails[rail])
    print(f"{rail}: {len(rails[rail])} nodes, worst drop {1000 * worst:.2f} mV "
          f"({100 * worst / args.supply:.2f}% of {args.supply} V)")
    if rail == "VDD":
        rows += [bytes((255, 255, 255)) * width] * GAP

# ----------------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------------


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + row for row in rows)
header = struct.pack(">IIBBBBB", width, len(rows), 8, 2, 0, 0, 0)
Path(args.picture).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                               + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"ir_map: {args.picture}, {width} x {len(rows)} pixels of {args.bin:g} um, "
      f"blue 0 mV to red {1000 * full_scale:.1f} mV")
