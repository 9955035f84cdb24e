#!/usr/bin/env python3
# ============================================================================
# ir_map.py
# Static IR drop maps of both core rails
# ============================================================================

import argparse
import csv
import sys
from pathlib import Path

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np
from matplotlib.patches import Rectangle

sys.dont_write_bytecode = True
from check_floorplan import box_of, kit_lefs, read_def, read_masters

parser = argparse.ArgumentParser(description="Draw the drop of VDD and VSS from a sign-off run's node voltages.")
parser.add_argument("ir_dir", help="the ir folder of a sign-off run, holding VDD.voltage.csv and VSS.voltage.csv")
parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF that the run checked")
parser.add_argument("--picture", required=True, help="PNG to write, VDD above VSS")
parser.add_argument("--title", default="", help="run named in the title")
parser.add_argument("--supply", type=float, default=1.2, help="nominal supply in V")
parser.add_argument("--scale", type=float, default=12.0, help="drop in mV at the top of the colour bar")
parser.add_argument("--bin", type=float, default=5.0, help="pixel size in um")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Node drops
# ----------------------------------------------------------------------------


# The pad ring's own supply rails are left out, so the map shows the core
def read_drop(path, rail):
    xs, ys, drops = [], [], []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            if row["Instance"].startswith(("pad_", "IO_")):
                continue
            volts = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append((args.supply - volts if rail == "VDD" else volts) * 1e3)
    if not drops:
        sys.exit(f"ir_map: FAIL, no nodes in {path}")
    return np.array(xs), np.array(ys), np.array(drops)


rails = {}
for rail in ("VDD", "VSS"):
    path = Path(args.ir_dir) / f"{rail}.voltage.csv"
    if not path.is_file():
        sys.exit(f"ir_map: FAIL, {path} is missing")
    rails[rail] = read_drop(path, rail)

# ----------------------------------------------------------------------------
# Outlines
# ----------------------------------------------------------------------------

design = read_def(args.def_path)
masters = read_masters(kit_lefs())
units = design["units"]
die = [c / units for c in design["die"]]
srams, pads = [], []
for name, component in design["components"].items():
    master = component["master"]
    if master.startswith("RM_IHPSG13"):
        srams.append((name.split(".")[-2], [c / units for c in box_of(design, masters, name)]))
    elif master in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss"):
        pads.append((master[-3:].upper(), [c / units for c in box_of(design, masters, name)]))
if not srams or not pads:
    sys.exit("ir_map: FAIL, no SRAM or supply pad in the DEF")

# ----------------------------------------------------------------------------
# Worst drop per pixel
# ----------------------------------------------------------------------------

# Nodes lie on the cell rows, 3.78 um apart, so an empty pixel takes the
# worst of its neighbours, twice over
def raster(xs, ys, drops):
    columns = int((die[2] - die[0]) / args.bin) + 1
    rows = int((die[3] - die[1]) / args.bin) + 1
    grid = np.full((rows, columns), np.nan)
    column = ((xs - die[0]) / args.bin).astype(int)
    row = ((ys - die[1]) / args.bin).astype(int)
    order = np.argsort(drops)
    grid[row[order], column[order]] = drops[order]
    for _ in range(2):
        padded = np.pad(grid, 1, constant_values=np.nan)
        around = np.stack([padded[1 + i:1 + i + rows, 1 + j:1 + j + columns]
                           for i in (-1, 0, 1) for j in (-1, 0, 1)])
        filled = np.where(np.all(np.isnan(around), axis=0), np.nan, np.nanmax(np.nan_to_num(around, nan=-1.0), axis=0))
        grid = np.where(np.isnan(grid), filled, grid)
    return np.ma.masked_invalid(grid)


figure, axes = plt.subplots(2, 1, figsize=(13, 8.2), constrained_layout=True)
for axis, rail in zip(axes, ("VDD", "VSS")):
    xs, ys, drops = rails[rail]
    image = axis.imshow(raster(xs, ys, drops), origin="lower", cmap="turbo", vmin=0.0, vmax=args.scale,
                        extent=(die[0], die[2], die[1], die[3]), interpolation="nearest")
    axis.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, lw=0.8, ec="black"))
    for name, box in srams:
        axis.add_patch(Rectangle((box[0], box[1]), box[2] - box[0], box[3] - box[1],
                                 fill=False, lw=1.0, ec="black"))
        axis.text((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, name, color="black",
                  ha="center", va="center", fontsize=7)
    for net, box in pads:
        axis.add_patch(Rectangle((box[0], box[1]), box[2] - box[0], box[3] - box[1],
                                 fill=True, lw=0.5, ec="black", fc="red" if net == "VDD" else "royalblue"))
    worst = int(np.argmax(drops))
    axis.plot(xs[worst], ys[worst], marker="x", color="magenta", markersize=11, mew=2.5)
    axis.annotate(f"{drops[worst]:.2f} mV", (xs[worst], ys[worst]), xytext=(8, 8),
                  textcoords="offset points", color="magenta", fontsize=9, weight="bold")
    axis.set_title(f"{rail} drop {args.title}: worst {drops[worst]:.2f} mV "
                   f"({drops[worst] / args.supply / 10:.2f}%) at ({xs[worst]:.0f}, {ys[worst]:.0f}) um; "
                   f"{rail} pads filled {'red' if rail == 'VDD' else 'blue'}", fontsize=10)
    axis.set_xlabel("x (um)", fontsize=8)
    axis.set_ylabel("y (um)", fontsize=8)
    axis.tick_params(labelsize=7)
figure.colorbar(image, ax=axes, label="static drop (mV)", shrink=0.9)
figure.savefig(args.picture, dpi=110)
print(f"ir_map: wrote {args.picture}")
