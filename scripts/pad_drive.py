#!/usr/bin/env python3
# ============================================================================
# pad_drive.py
# Output pad delay, edge and energy against level time
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {
    "slow": "sg13g2_io_slow_1p08V_3p0V_125C.lib",
    "typ": "sg13g2_io_typ_1p2V_3p3V_25C.lib",
    "fast": "sg13g2_io_fast_1p32V_3p6V_m40C.lib",
}

# Interface of each output and the clock whose half period bounds its edge
INTERFACES = {
    "host_tx_clk": "host",
    "host_tx_data": "host",
    "dac_clk": "dac",
    "dac_frame": "dac",
    "dac_data": "dac",
    "scan_out": "scan",
}


def cell_block(text, cell):
    start = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text)
    if not start:
        raise SystemExit(f"FAIL: cell {cell} not found in the I/O Liberty")
    depth = 0
    for position in range(text.index("{", start.end()), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start.start():position]
    raise SystemExit(f"FAIL: cell {cell} has no end")


def numbers(string):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", string)]


def table(block, name):
    found = re.search(r"%s\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*"
                      r"index_2\s*\(\"([^\"]*)\"\);\s*values\s*\((.*?)\);" % name, block, re.S)
    if not found:
        raise SystemExit(f"FAIL: table {name} not found")
    slews, loads = numbers(found.group(1)), numbers(found.group(2))
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", found.group(3))]
    if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
        raise SystemExit(f"FAIL: table {name} has the wrong shape")
    return slews, loads, rows


def between(axis, value):
    for index in range(len(axis) - 1):
        if axis[index] <= value <= axis[index + 1]:
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])
    raise SystemExit(f"FAIL: {value} lies outside the table's index {axis[0]} to {axis[-1]}")


def lookup(entry, slew, load):
    slews, loads, rows = entry
    i, a = between(slews, slew)
    j, b = between(loads, load)
    low = rows[i][j] * (1 - b) + rows[i][j + 1] * b
    high = rows[i + 1][j] * (1 - b) + rows[i + 1][j + 1] * b
    return low * (1 - a) + high * a


def pad_figures(block, slew, load):
    pad = block[block.index("pin (pad)"):]
    timing = pad[pad.index("timing ()"):]
    figures = {name: lookup(table(timing, name), slew, load)
               for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
    energy = {"rise_power": 0.0, "fall_power": 0.0}
    for power in re.finditer(r"internal_power\s*\(\)\s*\{(.*?)\n      \}", pad, re.S):
        for name in energy:
            energy[name] += lookup(table(power.group(1), name), slew, load)
    figures.update(energy)
    return figures


def output_pads(rtl):
    pads = {}
    for master, port in re.findall(r"(sg13g2_IOPadOut\w+)\s+\w+\s*\(\s*\.pad\s*\(\s*([\w\[\]]+)\s*\)", rtl):
        pads[port] = master
    if not pads:
        raise SystemExit("FAIL: no output pad found in the top level")
    return pads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", required=True, help="the kit's I/O Liberty folder")
    parser.add_argument("--top", default=str(ROOT / "rtl/biwa_cac.sv"))
    parser.add_argument("--core-period", type=float, required=True, help="the faster grade's core period, ns")
    parser.add_argument("--host-period", type=float, default=10.0)
    parser.add_argument("--scan-period", type=float, default=50.0)
    parser.add_argument("--load", type=float, default=10.0, help="board load, pF")
    parser.add_argument("--slew", type=float, default=0.33, help="transition at the pad's core pin, ns")
    parser.add_argument("--pad", help="judge every output with this pad cell instead")
    args = parser.parse_args()

    level = {"host": args.host_period / 2, "dac": 2 * args.core_period, "scan": args.scan_period / 2}
    pads = output_pads(Path(args.top).read_text())
    if args.pad:
        pads = {port: args.pad for port in pads}
    libraries = {corner: Path(args.lib_dir, name).read_text() for corner, name in CORNERS.items()}

    rows = []
    failures = 0
    seen = {}
    for port, master in pads.items():
        bus = port.split("[")[0]
        if bus not in INTERFACES:
            raise SystemExit(f"FAIL: output {port} has no interface")
        key = (bus, master)
        if key in seen:
            continue
        seen[key] = True
        for corner, text in libraries.items():
            figures = pad_figures(cell_block(text, master), args.slew, args.load)
            edge = max(figures["rise_transition"], figures["fall_transition"])
            limit = level[INTERFACES[bus]]
            verdict = "PASS" if edge < limit else "FAIL"
            failures += verdict == "FAIL"
            rows.append((bus, master, corner, figures, edge, limit, verdict))

    print(f"Output pads at {args.load:g} pF, {args.slew:g} ns at the core pin")
    header = ("Output", "Pad", "Corner", "Delay r/f (ns)", "Edge r/f (ns)", "Energy r/f (pJ)", "Level (ns)", "")
    widths = (14, 21, 7, 15, 15, 16, 11, 4)
    print("  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip())
    for bus, master, corner, figures, edge, limit, verdict in rows:
        cells = (bus, master, corner,
                 f"{figures['cell_rise']:.2f} / {figures['cell_fall']:.2f}",
                 f"{figures['rise_transition']:.2f} / {figures['fall_transition']:.2f}",
                 f"{figures['rise_power']:.2f} / {figures['fall_power']:.2f}",
                 f"{limit:.3f}", verdict)
        print("  ".join(f"{cell:<{width}}" for cell, width in zip(cells, widths)).rstrip())
    if failures:
        print(f"PAD DRIVE FAIL: {failures} output edges outlast the level time of their interface")
        return 1
    print(f"PAD DRIVE PASS: {len(rows)} output edges within the level time of their interface")
    return 0


if __name__ == "__main__":
    sys.exit(main())
