#!/usr/bin/env python3
# ============================================================================
# capture_trees.py
# Tables of test mode slack between clock trees
# ============================================================================

import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import table

TREES   = ("core", "adc", "host_rx", "host_tx")
MODES   = ("capture", "shift")
CORNERS = ("slow", "typ", "fast")


def read_corner(path):
    arrivals, slacks, bounds = {}, {}, {}
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "arrival" and len(fields) == 7:
                    _, corner, tree, sinks, low, mean, high = fields
                    arrivals[tree] = (int(sinks), float(low), float(mean), float(high))
                elif fields[0] == "bound" and len(fields) == 6:
                    _, corner, mode, port, slack, endpoint = fields
                    bounds[mode] = (None, "") if slack == "-" else (float(slack), endpoint)
                elif fields[0] in ("setup", "hold") and len(fields) == 8:
                    check, corner, mode, launch, capture, slack = fields[:6]
                    slacks[check, mode, launch, capture] = None if slack == "-" else float(slack)
                else:
                    sys.exit(f"capture_trees: FAIL, line {number} of {path} is neither an arrival nor a slack")
    except OSError as error:
        sys.exit(f"capture_trees: FAIL, cannot read {path}: {error.strerror}")
    except ValueError as error:
        sys.exit(f"capture_trees: FAIL, {path} holds a value that is no number: {error}")
    missing = [tree for tree in TREES if tree not in arrivals]
    if missing:
        sys.exit(f"capture_trees: FAIL, {path} has no arrival for {', '.join(missing)}")
    for mode in MODES:
        for check in ("setup", "hold"):
            found = [slacks.get((check, mode, launch, capture)) for launch in TREES for capture in TREES]
            if all(slack is None for slack in found):
                sys.exit(f"capture_trees: FAIL, {path} has no {check} path in {mode}, so the mode was not timed")
    if "capture" not in bounds or bounds["capture"][0] is None:
        sys.exit(f"capture_trees: FAIL, {path} has no path from scan_en in capture, whose bound is then untimed")
    return arrivals, slacks, bounds


def slack_text(slack):
    return "none" if slack is None else f"{slack:+.3f}"


def main():
    parser = argparse.ArgumentParser(description="Print the test mode slack between clock trees and their arrivals.")
    parser.add_argument("files", nargs=len(CORNERS), help="the timing session's file of each corner: slow, typ, fast")
    arguments = parser.parse_args()

    arrivals, slacks, bounds = {}, {}, {}
    for corner, path in zip(CORNERS, arguments.files):
        arrivals[corner], slacks[corner], bounds[corner] = read_corner(path)

    print("Clock arrival at the register and SRAM clock pins from the scan_clk port, late, in ns (min, mean, max):")
    print()
    rows = [[tree, f"{arrivals['slow'][tree][0]:,}"]
            + [" / ".join(f"{value:.2f}" for value in arrivals[corner][tree][1:]) for corner in CORNERS]
            for tree in TREES]
    print("\n".join(table(["tree", "sinks"] + list(CORNERS), rows)))

    worst = defaultdict(lambda: None)
    for check in ("setup", "hold"):
        print()
        print(f"Worst {check} slack in ns from the launch tree to the capture tree:")
        print()
        rows = []
        for launch in TREES:
            for capture in TREES:
                row = [f"{launch} to {capture}"]
                for mode in MODES:
                    for corner in CORNERS:
                        slack = slacks[corner][check, mode, launch, capture]
                        row.append(slack_text(slack))
                        if slack is not None and (worst[check] is None or slack < worst[check]):
                            worst[check] = slack
                rows.append(row)
        print("\n".join(table(["trees"] + [f"{mode} {corner}" for mode in MODES for corner in CORNERS], rows)))

    print()
    print("Worst slack in ns of the scan_en bound of one shift cycle, in capture:")
    print()
    rows = [[corner, slack_text(bounds[corner]["capture"][0]), bounds[corner]["capture"][1]] for corner in CORNERS]
    print("\n".join(table(["corner", "slack", "endpoint"], rows)))
    print()
    worst["bound"] = min(bounds[corner]["capture"][0] for corner in CORNERS)
    failing = [check for check in ("setup", "hold", "bound") if worst[check] < 0]
    print(f"capture_trees: {'FAIL' if failing else 'PASS'}, worst setup {worst['setup']:+.3f} ns, "
          f"worst hold {worst['hold']:+.3f} ns, scan_en bound {worst['bound']:+.3f} ns")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
