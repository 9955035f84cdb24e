#!/usr/bin/env python3
# ============================================================================
# spef_logical.py
# Parasitics matched to the simulation and timing netlist
# ============================================================================

"""Turn the pins of cells that the logical netlist leaves out into internal
nodes of their nets, so that a timer keeps their wire capacitance.

usage: spef_logical.py [--comment TEXT] LAYOUT_SPEF OUT_SPEF CELL [CELL ...]
"""

import argparse
import sys

# Internal nodes made here are numbered from this value up, clear of the
# extractor's own numbering.
FIRST_NODE = 1000000


def dropped_pins(path, cells):
    """Map each pin of a left-out cell to a new internal node of its net."""
    nodes = {}
    net = None
    count = 0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                net = line.split()[1]
                count = 0
            elif line.startswith("*I ") and net is not None:
                fields = line.split()
                if "*D" in fields and fields[fields.index("*D") + 1] in cells:
                    nodes[fields[1]] = f"{net}:{FIRST_NODE + count}"
                    count += 1
    return nodes


def rewrite(path, out_path, nodes, comment):
    section = None
    with open(path) as spef, open(out_path, "w") as out:
        for line in spef:
            if line.startswith("*"):
                keyword = line.split()[0] if line.strip() else ""
                if keyword == "*SPEF" and comment:
                    out.write(line)
                    out.write("".join(f"// {text}\n" for text in comment))
                    continue
                # The extractor's time stamp is blanked, because it would
                # change the views' checksums from build to build
                if keyword == "*DATE":
                    out.write('*DATE ""\n')
                    continue
                if keyword == "*I" and line.split()[1] in nodes:
                    continue
                if keyword in ("*CONN", "*CAP", "*RES", "*END", "*D_NET"):
                    section = keyword
                out.write(line)
                continue
            if section in ("*CAP", "*RES"):
                fields = line.split()
                if any(field in nodes for field in fields):
                    line = " ".join(nodes.get(field, field) for field in fields) + "\n"
            out.write(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout_spef")
    parser.add_argument("out_spef")
    parser.add_argument("cells", nargs="+")
    parser.add_argument("--comment", action="append", default=[],
                        help="line written as a comment below the title, once for each")
    args = parser.parse_args()

    nodes = dropped_pins(args.layout_spef, set(args.cells))
    if not nodes:
        sys.exit(f"spef_logical: no pins of {', '.join(args.cells)} in {args.layout_spef}")
    rewrite(args.layout_spef, args.out_spef, nodes, args.comment)
    print(f"spef_logical: {len(nodes)} pins of {', '.join(args.cells)} made internal nodes")


if __name__ == "__main__":
    main()
