#!/usr/bin/env python3
# ============================================================================
# pad_tables.py
# Outline, pad order and seal ring tables of a layout
# ============================================================================

import argparse
import subprocess
import sys
import textwrap
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import box_of, core_box, kit_lefs, read_def, read_masters, table

ROOT = Path(__file__).resolve().parent.parent
EDGES = ("south", "north", "west", "east")
ALONG = {"south": "west to east", "north": "west to east", "west": "south to north", "east": "south to north"}

# Seal ring layers of the kit, by GDS layer and datatype
SEAL_LAYERS = {
    "Metal1 to TopMetal2": [(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0)],
    "Cont to TopVia2": [(6, 0), (19, 0), (29, 0), (49, 0), (66, 0), (125, 0), (133, 0)],
    "Activ, pSD, EdgeSeal": [(1, 0), (14, 0), (39, 0)],
    "Passiv": [(9, 0)],
}


def micron(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------


def flow_order():
    script = (f"source {ROOT / 'flow' / 'pad_order.tcl'}\n"
              "foreach edge {south north west east} { puts \"$edge [join $pad_order($edge) { }]\" }\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"pad_tables: FAIL, the flow's pad order did not load: {result.stderr.strip()}")
    order = {}
    for line in result.stdout.splitlines():
        edge, *names = line.split()
        order[edge] = names
    return order


def pads(design, masters):
    """Pads of each edge in the flow's order, with cell, bond pad box and port pin."""
    units = design["units"]
    die = design["die"]
    port_of = {}
    for net in design["nets"].values():
        ends = dict((instance, pin) for instance, pin in net["ends"])
        if "PIN" in ends:
            for instance, pin in net["ends"]:
                if pin == "pad" and instance != "PIN" and not instance.startswith("IO_BOND_"):
                    port_of[instance] = ends["PIN"]
    found = {edge: [] for edge in EDGES}
    for name, component in design["components"].items():
        if not component["master"].startswith("sg13g2_IOPad"):
            continue
        box = box_of(design, masters, name)
        bond = box_of(design, masters, "IO_BOND_" + name)
        gaps = {"south": box[1] - die[1], "north": die[3] - box[3], "west": box[0] - die[0], "east": die[2] - box[2]}
        edge = min(gaps, key=gaps.get)
        pin = port_of.get(name)
        place = design["pins"][pin]["place"] if pin else None
        found[edge].append({"name": pin or name, "cell": component["master"], "box": box, "bond": bond,
                            "centre": ((bond[0] + bond[2]) / 2.0, (bond[1] + bond[3]) / 2.0), "pin": place})
    for edge, entries in found.items():
        axis = 0 if edge in ("south", "north") else 1
        entries.sort(key=lambda entry: entry["centre"][axis])
    return found, units


def check(found, order):
    faults = []
    for edge in EDGES:
        placed = [entry["name"] for entry in found[edge]]
        if placed != order.get(edge):
            faults.append(f"{edge} edge differs from the flow's order")
        for entry in found[edge]:
            if entry["pin"] and entry["pin"] != entry["centre"]:
                faults.append(f"{entry['name']}: port pin off the bond pad centre")
            cell_centre = (entry["box"][0] + entry["box"][2]) / 2.0, (entry["box"][1] + entry["box"][3]) / 2.0
            axis = 0 if edge in ("south", "north") else 1
            if abs(cell_centre[axis] - entry["centre"][axis]) > 1e-6:
                faults.append(f"{entry['name']}: bond pad off its I/O cell's centre line")
    return faults


# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------


def seal_ring(gds):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(gds)
    cells = [cell for cell in layout.each_cell() if cell.name.lower().startswith("sealring")]
    if len(cells) != 1:
        sys.exit(f"pad_tables: FAIL, {len(cells)} seal ring cells in {gds}")
    top = layout.top_cells()[0]
    die = top.dbbox()
    bands = []
    for label, layers in SEAL_LAYERS.items():
        region = kdb.Region()
        for layer, datatype in layers:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region += kdb.Region(cells[0].begin_shapes_rec(index))
        region.merge()
        if region.is_empty():
            sys.exit(f"pad_tables: FAIL, no {label} in the seal ring")
        spans = set()
        for probe, side in ((kdb.DBox(die.left, die.center().y - 5, die.left + 100, die.center().y + 5), 0),
                            (kdb.DBox(die.right - 100, die.center().y - 5, die.right, die.center().y + 5), 1),
                            (kdb.DBox(die.center().x - 5, die.bottom, die.center().x + 5, die.bottom + 100), 2),
                            (kdb.DBox(die.center().x - 5, die.top - 100, die.center().x + 5, die.top), 3)):
            box = (region & kdb.Region(probe.to_itype(layout.dbu))).bbox().to_dtype(layout.dbu)
            if box.empty():
                sys.exit(f"pad_tables: FAIL, {label} is missing on one edge of the seal ring")
            distance = (box.left - die.left, die.right - box.right, box.bottom - die.bottom, die.top - box.top)[side]
            width = box.width() if side < 2 else box.height()
            spans.add((round(distance, 3), round(distance + width, 3)))
        if len(spans) != 1:
            sys.exit(f"pad_tables: FAIL, the {label} band differs between the edges: {sorted(spans)}")
        bands.append((label, *spans.pop()))
    return cells[0].dbbox(), die, bands


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------


def prose(text):
    return textwrap.wrap(text, 76) + [""]


def band(box, die, edge):
    """Distances of a box's outer and inner sides from its own die edge."""
    if edge == "south":
        return box[1] - die[1], box[3] - die[1]
    if edge == "north":
        return die[3] - box[3], die[3] - box[1]
    if edge == "west":
        return box[0] - die[0], box[2] - die[0]
    return die[2] - box[2], die[2] - box[0]


def outline(design, found, units):
    die = design["die"]
    core = core_box(design)
    size = lambda box: f"{micron(box[2] - box[0], units)} x {micron(box[3] - box[1], units)}"
    area = lambda box: f"{(box[2] - box[0]) * (box[3] - box[1]) / units / units / 1e6:.3f}"
    point = lambda x, y: f"({micron(x, units)}, {micron(y, units)})"
    rows = [
        ["Die", point(die[0], die[1]), point(die[2], die[3]), size(die), area(die)],
        ["Core rows", point(core[0], core[1]), point(core[2], core[3]), size(core), area(core)],
    ]
    lines = prose("The outline is listed below, in um from the die's lower left corner.")
    lines += table(["Outline", "Lower left", "Upper right", "Size (um)", "Area (mm2)"], rows) + [""]

    rows = []
    for label, key in (("Bond pads", "bond"), ("I/O cells", "box")):
        spans = {band(entry[key], die, edge) for edge in EDGES for entry in found[edge]}
        if len(spans) != 1:
            sys.exit(f"pad_tables: FAIL, the {label.lower()} do not stand at one depth: {sorted(spans)}")
        outer, inner = spans.pop()
        rows.append([label, micron(outer, units), micron(inner, units)])
    lines += prose("The pad ring stands at the depths below, in um in from each die edge.")
    lines += table(["Ring", "From", "To"], rows) + [""]
    return lines


def pad_lines(found, units):
    lines = []
    for edge in EDGES:
        entries = found[edge]
        lines += prose(f"The {edge} edge holds {len(entries)} pads, listed {ALONG[edge]}, with the centre of "
                       "each bond pad in um.")
        rows = []
        for number, entry in enumerate(entries, 1):
            rows.append([number, f"``{entry['name']}``", f"``{entry['cell']}``", micron(entry["centre"][0], units),
                         micron(entry["centre"][1], units)])
        lines += table(["No.", "Pad", "I/O cell", "x", "y"], rows) + [""]
    return lines


def seal_lines(gds):
    ring, die, bands = seal_ring(gds)
    lines = prose(f"The seal ring cell covers the whole die, ({ring.left:g}, {ring.bottom:g}) to "
                  f"({ring.right:g}, {ring.top:g}) um. Its bands are listed below, in um in from every die edge.")
    rows = [[label, f"{start:g}", f"{end:g}", f"{end - start:.3g}"] for label, start, end in bands]
    return lines + table(["Layers", "From", "To", "Width"], rows) + [""]


def main():
    parser = argparse.ArgumentParser(description="Print the outline, pad and seal ring tables of a final layout.")
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--gds", help="final GDS, for the seal ring table")
    arguments = parser.parse_args()

    design = read_def(arguments.def_file)
    masters = read_masters(kit_lefs())
    found, units = pads(design, masters)
    faults = check(found, flow_order())
    if faults:
        print("\n".join(f"FAIL {fault}" for fault in faults), file=sys.stderr)
        sys.exit("pad_tables: FAIL, the layout's pads differ from the flow's pad order")

    source = "the final DEF" + (" and GDS" if arguments.gds else "")
    lines = [f".. Generated by scripts/pad_tables.py from {source}.", ""]
    lines += outline(design, found, units)
    lines += pad_lines(found, units)
    if arguments.gds:
        lines += seal_lines(arguments.gds)
    print("\n".join(lines).rstrip() + "\n")
    print(f"pad_tables: every edge matches the flow's pad order ({sum(len(found[edge]) for edge in EDGES)} pads)",
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
