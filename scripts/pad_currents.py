#!/usr/bin/env python3
# ============================================================================
# pad_currents.py
# Core supply pad currents from a static IR solution
# ============================================================================

import argparse
import csv
import re
import sys
import textwrap
import tomllib
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import box_of, kit_lefs, read_def, read_masters, table

PADS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------


def power_sources(config):
    """power.sources of a configuration and the files it includes, paths from the project root."""
    with open(config, "rb") as stream:
        settings = tomllib.load(stream)
    found = dict(settings.get("power", {}).get("sources", {}))
    included = settings.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        found.update(power_sources(name))
    return found


def sources(config):
    power_points = power_sources(config)
    found = {net: power_points.get(net, []) for net in PADS}
    for net, points in found.items():
        if not points:
            sys.exit(f"pad_currents: FAIL, {config} lists no power.sources for {net}")
    return found


def supply_pads(def_file):
    design = read_def(def_file)
    masters = read_masters(kit_lefs())
    units = design["units"]
    die = design["die"]
    found = []
    for name, component in design["components"].items():
        net = next((net for net, master in PADS.items() if component["master"] == master), None)
        if net is None:
            continue
        box = [value / units for value in box_of(design, masters, name)]
        gaps = {"south": box[1] - die[1] / units, "north": die[3] / units - box[3],
                "west": box[0] - die[0] / units, "east": die[2] / units - box[2]}
        found.append({"name": name, "net": net, "box": box, "edge": min(gaps, key=gaps.get)})
    return found


def total_power(log):
    text = Path(log).read_text()
    watts = re.search(r"^Total power\s*:\s*(\S+)\s*W", text, re.M)
    if not watts:
        sys.exit(f"pad_currents: FAIL, no total power in {log}")
    return float(watts.group(1))


# ----------------------------------------------------------------------------
# Currents
# ----------------------------------------------------------------------------


def crossing(segment, pad):
    """Where a segment crosses the pad cell's core-side edge, or None."""
    (x0, y0), (x1, y1) = segment
    box = pad["box"]
    if pad["edge"] in ("south", "north"):
        line = box[3] if pad["edge"] == "south" else box[1]
        if not min(y0, y1) < line <= max(y0, y1):
            return None
        at = x0 + (x1 - x0) * (line - y0) / (y1 - y0)
        return at if box[0] <= at <= box[2] else None
    line = box[2] if pad["edge"] == "west" else box[0]
    if not min(x0, x1) < line <= max(x0, x1):
        return None
    at = y0 + (y1 - y0) * (line - x0) / (x1 - x0)
    return at if box[1] <= at <= box[3] else None


# The solver ties a source to every node inside a square around its point,
# and the I/O cells join their own rail layers by connections that the
# current file does not list. Summing the segments at the source nodes then
# misses the current that reaches a pad through its rails (4.26 of 46.25 mA on
# VSS in the R12 layout). Every ampere that a pad takes from the core crosses
# the core-side edge of its I/O cell on the pad's straps, so those segments
# are summed instead.
def pad_current(current_file, pads):
    totals = {pad["name"]: 0.0 for pad in pads}
    counts = {pad["name"]: 0 for pad in pads}
    with open(current_file) as stream:
        rows = csv.reader(stream)
        next(rows)
        for row in rows:
            segment = ((float(row[1]), float(row[2])), (float(row[4]), float(row[5])))
            for pad in pads:
                if crossing(segment, pad) is not None:
                    totals[pad["name"]] += float(row[6])
                    counts[pad["name"]] += 1
    return totals, counts


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Print the current of each core supply pad from an IR solution.")
    parser.add_argument("config", help="sign-off configuration with [power] sources")
    parser.add_argument("def_file", help="DEF of the analysed layout")
    parser.add_argument("ir_dir", help="folder with NET.current.csv and NET.log for VDD and VSS")
    parser.add_argument("--volts", type=float, default=1.2, help="core supply voltage")
    parser.add_argument("--tolerance", type=float, default=0.01, help="allowed mismatch of each net's sum")
    arguments = parser.parse_args()

    points = sources(arguments.config)
    pads = supply_pads(arguments.def_file)
    ir_dir = Path(arguments.ir_dir)
    faults = []
    rows = []
    for net in PADS:
        fed = []
        for layer, x, y in points[net]:
            inside = [pad for pad in pads if pad["box"][0] <= x <= pad["box"][2] and pad["box"][1] <= y <= pad["box"][3]]
            if len(inside) != 1 or inside[0]["net"] != net:
                faults.append(f"{net} source {layer} ({x}, {y}) lies in no {PADS[net]} cell")
                continue
            fed.append((inside[0], layer, x, y))
        if not fed:
            continue

        totals, counts = pad_current(ir_dir / f"{net}.current.csv", [pad for pad, *_ in fed])
        for pad, layer, x, y in fed:
            if counts[pad["name"]] == 0:
                faults.append(f"{net} source at {pad['name']} has no segment across its I/O cell's edge")
            rows.append([f"``{pad['name']}``", net, f"{layer} ({x:g}, {y:g})", f"{totals[pad['name']] * 1e3:.2f}"])

        expected = total_power(ir_dir / f"{net}.log") / arguments.volts
        summed = sum(totals.values())
        if abs(summed - expected) > arguments.tolerance * expected:
            faults.append(f"{net} pads carry {summed * 1e3:.2f} mA, the net draws {expected * 1e3:.2f} mA")
        rows.append(["all", net, "", f"{summed * 1e3:.2f}"])

    if faults:
        print("\n".join(f"FAIL {fault}" for fault in faults), file=sys.stderr)
        sys.exit("pad_currents: FAIL")

    lines = [".. Generated by scripts/pad_currents.py from the IR solution's current files.", ""]
    lines += textwrap.wrap("The current of each core supply pad, at its source point of the sign-off "
                           "configuration, is listed below.", 76) + [""]
    lines += table(["Pad", "Net", "Source point (um)", "Current (mA)"], rows)
    print("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
