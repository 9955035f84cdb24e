#!/usr/bin/env python3
# ============================================================================
# eco_paths.py
# Touched paths before and after a metal-only change
# ============================================================================

import argparse
import sys
from pathlib import Path

from check_floorplan import table

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def read_level(folder, level):
    slacks = {}
    labels = []
    for mode in MODES:
        for corner in CORNERS:
            path = folder / f"{level}_{mode}_{corner}.tsv"
            try:
                lines = path.read_text().splitlines()
            except OSError as error:
                sys.exit(f"eco_paths: FAIL, cannot read {path}: {error}")
            if not lines:
                sys.exit(f"eco_paths: FAIL, {path} is empty")
            for line in lines:
                fields = line.split("\t")
                if len(fields) != 7 or fields[3] not in ("max", "min"):
                    sys.exit(f"eco_paths: FAIL, unreadable line in {path}: {line}")
                label, _, _, delay, slack = fields[:5]
                if label not in labels:
                    labels.append(label)
                slacks[(label, mode, corner, delay)] = None if slack == "none" else float(slack)
    return labels, slacks


def shown(value):
    return "none" if value is None else f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--base", required=True)
    parser.add_argument("--change", required=True)
    args = parser.parse_args()

    labels, before = read_level(args.folder, args.base)
    _, after = read_level(args.folder, args.change)

    rows = []
    faults = []
    for label in labels:
        for mode in MODES:
            for corner in CORNERS:
                keys = [(label, mode, corner, delay) for delay in ("max", "min")]
                values = [before[key] for key in keys] + [after[key] for key in keys]
                if all(value is None for value in values):
                    faults.append(f"{label} is found in neither layout ({mode}, {corner})")
                for value in values[2:]:
                    if value is not None and value < 0:
                        faults.append(f"{label} misses by {value:.3f} ns ({mode}, {corner})")
                rows.append([label, mode, corner.split("_")[0]] + [shown(value) for value in values])

    print(table(["Path", "Mode", "Corner", "Setup before", "Hold before", "Setup after", "Hold after"], rows))
    for fault in faults:
        print(f"eco_paths: {fault}")
    print(f"eco_paths: {'FAIL' if faults else 'PASS'}, {len(labels)} paths, {len(rows)} rows")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
