#!/usr/bin/env python3
# ============================================================================
# host_tx_report.py
# Host transmit delay chains, slack and skew
# ============================================================================

import argparse
import re
import sys

BITS = range(8)

parser = argparse.ArgumentParser(description="Judge the host transmit outputs from per-corner reports.")
parser.add_argument("reports", nargs="+", help="reports of host_tx_timing.tcl, one a corner")
parser.add_argument("--drive-cell", required=True)
parser.add_argument("--delay-cell", required=True)
parser.add_argument("--stages", type=int, required=True)
args = parser.parse_args()

faults = []

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

corners = {}
for name in args.reports:
    try:
        lines = open(name).read().splitlines()
    except OSError as error:
        sys.exit(f"host_tx_report: FAIL, cannot read {name}: {error}")
    corner = None
    bits = {}
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "corner":
            corner = fields[1]
        elif fields[0] == "bit" and len(fields) == 8:
            bits[int(fields[1])] = {
                "setup": fields[2], "hold": fields[3], "late": fields[4], "early": fields[5],
                "register": fields[6], "cells": [cell for cell in fields[7].split(",") if cell],
            }
    if corner is None or sorted(bits) != list(BITS):
        sys.exit(f"host_tx_report: FAIL, {name} lacks its corner or some of the 8 bits")
    corners[corner] = bits


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Every corner reads the same database, so the chains are judged once
first = next(iter(corners.values()))
for bit in BITS:
    row = first[bit]
    register = re.sub(r"\\", "", row["register"])
    if not re.search(rf"u_host_tx\.tx_data\[{bit}\]", register):
        faults.append(f"host_tx_data[{bit}] is driven by {register}, not its output register")
    expected = [(f"host_tx_drive_{bit}", args.drive_cell)]
    expected += [(f"host_tx_delay_{bit}_{stage}", args.delay_cell) for stage in range(1, args.stages + 1)]
    found = [tuple(cell.split(":", 1)) for cell in row["cells"]]
    if found != expected:
        designed = [cell for cell in found if cell in expected]
        others = [f"{name} ({master})" for name, master in found if (name, master) not in expected]
        if len(designed) < len(expected):
            faults.append(f"host_tx_data[{bit}] has {len(designed)} of its {len(expected)} designed cells")
        if others:
            faults.append(f"host_tx_data[{bit}] has other cells in its path: {', '.join(others)}")
        if not others and len(designed) == len(expected):
            faults.append(f"host_tx_data[{bit}] has its designed cells out of order")

# ----------------------------------------------------------------------------
# Slack and skew
# ----------------------------------------------------------------------------

print(f"{'corner':<8} {'bit':>3} {'setup (ns)':>10} {'hold (ns)':>10} {'late (ns)':>10} {'early (ns)':>10}")
skews = {}
for corner, bits in corners.items():
    for bit in BITS:
        row = bits[bit]
        print(f"{corner:<8} {bit:>3} {row['setup']:>10} {row['hold']:>10} {row['late']:>10} {row['early']:>10}")
        for kind in ("setup", "hold"):
            slack = number(row[kind])
            if slack is None:
                faults.append(f"host_tx_data[{bit}] has no {kind} path at {corner}")
            elif slack < 0:
                faults.append(f"host_tx_data[{bit}] misses {kind} at {corner} by {-slack:.3f} ns")
    for kind in ("late", "early"):
        arrivals = [number(bits[bit][kind]) for bit in BITS]
        if None in arrivals:
            faults.append(f"an arrival is missing at {corner}")
            continue
        skews[corner, kind] = max(arrivals) - min(arrivals)

print()
print(f"{'corner':<8} {'worst setup':>11} {'worst hold':>11} {'skew, late':>11} {'skew, early':>11}")
for corner, bits in corners.items():
    setups = [number(bits[bit]["setup"]) for bit in BITS]
    holds = [number(bits[bit]["hold"]) for bit in BITS]
    worst_setup = f"{min(setups):.3f}" if None not in setups else "none"
    worst_hold = f"{min(holds):.3f}" if None not in holds else "none"
    late = f"{skews[corner, 'late']:.3f}" if (corner, "late") in skews else "none"
    early = f"{skews[corner, 'early']:.3f}" if (corner, "early") in skews else "none"
    print(f"{corner:<8} {worst_setup:>11} {worst_hold:>11} {late:>11} {early:>11}")

print()
for fault in faults:
    print(f"FAIL {fault}")
if faults:
    sys.exit(f"host_tx_report: FAIL, {len(faults)} faults")
print(f"host_tx_report: PASS, {args.drive_cell} and {args.stages} x {args.delay_cell} on every bit")
