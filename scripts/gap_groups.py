#!/usr/bin/env python3
# ============================================================================
# gap_groups.py
# Near-critical setup paths grouped by cause
# ============================================================================

import argparse
import re
import sys

GROUPS = [
    ("SRAM read into its capture flop", lambda s, e, lc, cc: "u_macro/" in s),
    ("scan_out and rst_n bounds", lambda s, e, lc, cc: e == "scan_out" or s == "rst_n"),
    ("DAC port", lambda s, e, lc, cc: e.startswith("dac_") or "dac_clk" in (lc, cc)),
    ("host and ADC paths", lambda s, e, lc, cc: lc in ("adc_clk", "host_rx_clk", "host_tx_clk")
                                               or cc in ("adc_clk", "host_rx_clk", "host_tx_clk")),
    ("reset recovery", lambda s, e, lc, cc: e.endswith("/RESET_B")),
    ("register read-back", lambda s, e, lc, cc: ".u_config_regs." in e and ".data_q[" in e),
    ("integrator add and saturate", lambda s, e, lc, cc: ".u_pi." in e and (".v_q[" in e or "integ.u_macro/" in e)),
    ("accumulators, MACs and multipliers", lambda s, e, lc, cc: re.search(r"\.u_(lane\d|dec|mul\w*)\.", e) is not None),
    ("other core paths", lambda s, e, lc, cc: True),
]


def main():
    parser = argparse.ArgumentParser(description="Group near-critical setup paths by cause")
    parser.add_argument("paths", help="slack, startpoint, endpoint, launch and capture clock, tab-separated")
    parser.add_argument("--period", type=float, required=True)
    args = parser.parse_args()

    try:
        lines = open(args.paths).read().splitlines()
    except OSError as error:
        sys.exit(f"gap_groups: FAIL, cannot read {args.paths}: {error}")
    if not lines or lines[0].split("\t")[0] != "slack":
        sys.exit(f"gap_groups: FAIL, {args.paths} has no header line")

    found = {name: [] for name, _ in GROUPS}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            slack = float(fields[0])
            start, end, launch, capture = fields[1:]
        except ValueError:
            sys.exit(f"gap_groups: FAIL, unreadable line {number} in {args.paths}")
        for name, test in GROUPS:
            if test(start, end, launch, capture):
                found[name].append((slack, start, end))
                break

    print(f"Setup at the slow corner, func mode, core period {args.period} ns, "
          f"{len(lines) - 1} endpoints listed\n")
    rows = [("Group", "Endpoints", "Missing", "WNS (ns)", "TNS (ns)", "Worst path")]
    for name, _ in GROUPS:
        paths = sorted(found[name])
        if not paths:
            rows.append((name, "0", "0", "-", "-", "-"))
            continue
        missing = [slack for slack, _, _ in paths if slack < 0]
        worst = paths[0]
        rows.append((name, str(len(paths)), str(len(missing)), f"{worst[0]:+.3f}",
                     f"{sum(missing):+.3f}", f"{worst[1]} to {worst[2]}"))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)


if __name__ == "__main__":
    main()
