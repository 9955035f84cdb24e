#!/usr/bin/env python3
# ============================================================================
# worst_paths.py
# Worst setup and hold paths of a timing report
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="List the worst paths of a full_clock_expanded timing report.")
parser.add_argument("report", help="report_checks output with -format full_clock_expanded")
parser.add_argument("--count", type=int, default=5)
parser.add_argument("--group", action="append", help="path groups to keep (default: all but asynchronous)")
args = parser.parse_args()

text = open(args.report).read()
blocks = text.split("Startpoint: ")[1:]
if not blocks:
    sys.exit(f"worst_paths: FAIL, no path in {args.report}")


def unit_of(name):
    parts = [part for part in name.split(".") if part.startswith("u_") and part != "u_core"]
    if parts:
        return ".".join(parts[:2])
    if name.startswith("scan_lockup"):
        return "scan latch"
    if "." not in name:
        return "port"
    return name


paths = []
for block in blocks:
    start = block.split()[0]
    end = re.search(r"Endpoint: (\S+)", block).group(1)
    group = re.search(r"Path Group: (\S+)", block).group(1)
    slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
    if slack is None:
        sys.exit(f"worst_paths: FAIL, a path to {end} has no slack line")
    if (args.group and group not in args.group) or (not args.group and group == "asynchronous"):
        continue

    # Cells on the data path: from the launch pin to the endpoint pin
    lines = block.splitlines()
    launch = next((i for i, line in enumerate(lines) if re.search(rf"\s{re.escape(start)}/\S+ \(", line)), None)
    if launch is None:
        launch = next((i for i, line in enumerate(lines) if re.search(rf"\s{re.escape(start)} \(in\)", line)), None)
    arrival = next((i for i, line in enumerate(lines) if "data arrival time" in line), None)
    if launch is None or arrival is None:
        sys.exit(f"worst_paths: FAIL, the path from {start} to {end} has no launch or arrival line")
    cells = [line for line in lines[launch + 1:arrival] if re.search(r"/\S+ \(\S+\)$", line)]
    buffers = [line for line in cells if re.search(r"\((sg13g2_(buf|dlygate)\S*)\)$", line)]
    paths.append((float(slack.group(1)), group, start, end, len(cells), len(buffers)))

paths.sort()
print(f"{'slack':>7}  {'group':<12} {'depth':>5} {'buf':>4}  start -> end")
for slack, group, start, end, depth, buffers in paths[:args.count]:
    print(f"{slack:7.3f}  {group:<12} {depth:5d} {buffers:4d}  {start} [{unit_of(start)}]")
    print(f"{'':7}  {'':<12} {'':5} {'':4}  -> {end} [{unit_of(end)}]")
