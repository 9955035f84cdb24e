#!/usr/bin/env python3
# ============================================================================
# rcx_scale.py
# Extraction rules with capacitance scaled for a corner
# ============================================================================

import argparse
import sys

CAPACITANCE_TABLES = ("OVER", "UNDER", "DIAGUNDER", "OVERUNDER")


def scale_rules(lines, factor):
    table = None
    scaled = 0
    out = []
    for line in lines:
        fields = line.split()
        if len(fields) >= 3 and fields[0] == "Metal":
            table = fields[2]
            out.append(line)
            continue
        if fields[:2] == ["END", "DIST"]:
            table = None

        # Distance lines hold the separation, two capacitances and the
        # resistance, which stays as extracted
        if table in CAPACITANCE_TABLES and len(fields) == 4 and fields[0][0] in "0123456789.-":
            try:
                values = [float(field) for field in fields]
            except ValueError:
                sys.exit(f"rcx_scale: FAIL, unreadable line in a {table} table: {line.strip()}")
            out.append(f"{fields[0]} {values[1] * factor:g} {values[2] * factor:g} {fields[3]}\n")
            scaled += 1
            continue
        out.append(line)
    return out, scaled


def main():
    parser = argparse.ArgumentParser(description="Scale the capacitance of OpenRCX rules.")
    parser.add_argument("rules")
    parser.add_argument("out")
    parser.add_argument("--factor", type=float, required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.rules) as rules:
            lines = rules.readlines()
    except OSError as error:
        sys.exit(f"rcx_scale: FAIL, cannot read {arguments.rules}: {error}")

    out, scaled = scale_rules(lines, arguments.factor)
    if scaled == 0:
        sys.exit(f"rcx_scale: FAIL, no capacitance table in {arguments.rules}")
    with open(arguments.out, "w") as rules:
        rules.writelines(out)
    print(f"rcx_scale: {scaled} lines scaled by {arguments.factor:g} into {arguments.out}")


if __name__ == "__main__":
    main()
