#!/usr/bin/env python3
# ============================================================================
# ir_hotspots.py
# Worst IR drop tiles with their cells and SRAMs
# ============================================================================

import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
from check_floorplan import SITE_HEIGHT_UM, box_of, kit_lefs, read_def, read_masters

parser = argparse.ArgumentParser(description="List each rail's worst tiles from a sign-off run's IR and power results.")
parser.add_argument("run", help="output folder of a sign-off run with power and ir")
parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF that the run checked")
parser.add_argument("--tile", type=float, default=25.0, help="tile size in um")
parser.add_argument("--count", type=int, default=6, help="tiles listed per rail")
parser.add_argument("--apart", type=float, default=150.0, help="least distance between listed tiles in um")
parser.add_argument("--supply", type=float, default=1.2)
args = parser.parse_args()

run = Path(args.run)

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

power = {}
cells = {}
with open(run / "power" / "instances.tsv") as stream:
    for row in csv.DictReader(stream, delimiter="\t"):
        power[row["instance"]] = float(row["total_w"])
        cells[row["instance"]] = row["cell"]
if not power:
    sys.exit("ir_hotspots: FAIL, no instance power")


def unit_of(name):
    if cells.get(name, "").startswith("sg13g2_IOPad") or name.startswith("IO_"):
        return "pads"
    if "." in name:
        parts = name.split(".")
        if parts[-1] == "u_macro":
            return "SRAM " + ".".join(parts[:-1])
        keep = [part for part in parts[:-1] if part.startswith("u_") and part != "u_core"]
        return ".".join(keep[:2]) if keep else parts[0]
    for prefix, unit in (("clkbuf", "clock tree"), ("clkload", "clock tree"), ("clock_", "clock tree"),
                         ("hold", "hold buffers"), ("FILLER", "fill"), ("ANTENNA", "antenna diodes"),
                         ("sram_diode", "antenna diodes"), ("scan_lockup", "scan latches"), ("spare_", "spare cells"),
                         ("_", "logic")):
        if name.startswith(prefix):
            return unit
    return "repair buffers"


unit = {name: unit_of(name) for name in power}

# ----------------------------------------------------------------------------
# Node drops and cell positions
# ----------------------------------------------------------------------------

design = read_def(args.def_path)
masters = read_masters(kit_lefs())
units = design["units"]
srams = {name: [c / units for c in box_of(design, masters, name)]
         for name, component in design["components"].items()
         if component["master"].startswith("RM_IHPSG13")}
core_area = 0.0
for words in design["rows"]:
    count = int(words[words.index("DO") + 1]) if "DO" in words else 1
    step = float(words[words.index("STEP") + 1]) / units if "STEP" in words else 0.0
    core_area += count * step * SITE_HEIGHT_UM
cell_power = sum(watts for name, watts in power.items() if unit[name] != "pads" and not unit[name].startswith("SRAM"))
sram_power = sum(watts for name, watts in power.items() if unit[name].startswith("SRAM"))
average = cell_power / (core_area * 1e-6)

tile = args.tile
drops = {}
place = {}
for rail in ("VDD", "VSS"):
    path = run / "ir" / f"{rail}.voltage.csv"
    if not path.is_file():
        sys.exit(f"ir_hotspots: FAIL, {path} is missing")
    worst = defaultdict(lambda: (-1.0, None))
    with open(path) as stream:
        for row in csv.DictReader(stream):
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            drop = args.supply - volts if rail == "VDD" else volts
            key = (int(x // tile), int(y // tile))
            if drop > worst[key][0]:
                worst[key] = (drop, (x, y))
            if rail == "VDD":
                place.setdefault(row["Instance"], key)
    drops[rail] = worst

tile_power = defaultdict(float)
tile_units = defaultdict(lambda: defaultdict(float))
for name, key in place.items():
    if name not in power or unit[name].startswith("SRAM") or unit[name] == "pads":
        continue
    tile_power[key] += power[name]
    tile_units[key][unit[name]] += power[name]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

print(f"rows {core_area / 1e6:.3f} mm2, standard cells {cell_power * 1e3:.2f} mW, SRAMs {sram_power * 1e3:.2f} mW, "
      f"cell average {average:.4f} W/mm2, tile {tile:g} um")
for rail in ("VDD", "VSS"):
    ranked = sorted(drops[rail].items(), key=lambda item: -item[1][0])
    listed = []
    for key, (drop, point) in ranked:
        if all(abs(point[0] - p[0]) + abs(point[1] - p[1]) >= args.apart for _, (_, p) in listed):
            listed.append((key, (drop, point)))
        if len(listed) == args.count:
            break
    print(f"\n{rail}: worst {ranked[0][1][0] * 1e3:.2f} mV at "
          f"({ranked[0][1][1][0]:.0f}, {ranked[0][1][1][1]:.0f}) um")
    for key, (drop, point) in listed:
        # power and its units over the tile and its eight neighbours
        around = 0.0
        shares = defaultdict(float)
        for i in (-1, 0, 1):
            for j in (-1, 0, 1):
                around += tile_power[(key[0] + i, key[1] + j)]
                for name, watts in tile_units[(key[0] + i, key[1] + j)].items():
                    shares[name] += watts
        density = around / (9 * tile * tile * 1e-6)
        near = [name.split(".")[-2] for name, box in srams.items()
                if box[0] - 2 * tile <= point[0] <= box[2] + 2 * tile and box[1] - 2 * tile <= point[1] <= box[3] + 2 * tile]
        top = sorted(shares.items(), key=lambda item: -item[1])[:3]
        print(f"  {drop * 1e3:6.2f} mV at ({point[0]:7.1f}, {point[1]:6.1f})  "
              f"{density:.4f} W/mm2 ({density / average:.2f} x average)  "
              f"SRAM within {2 * tile:g} um: {','.join(near) or 'none'}  "
              + ", ".join(f"{unit} {watts / max(around, 1e-12) * 100:.0f}%" for unit, watts in top))
