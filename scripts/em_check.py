#!/usr/bin/env python3
# ============================================================================
# em_check.py
# Supply grid current density against the technology LEF
# ============================================================================

import argparse
import csv
import math
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import box_of, kit_lefs, plain, read_masters, statements, table

NETS = ("VDD", "VSS")
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 50.0
TOLERANCE = 0.01
VIA_REACH = 10.0


class ReadError(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------


def read_tech(path):
    """Layer order, types and DC average limits (mA per um or per cut)."""
    layers = []
    kinds = {}
    limits = {}
    name = None
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReadError(f"cannot read the technology LEF {path}: {error.strerror}")
    for line in text.splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and name is None:
            name = words[1]
        elif name and words[0] == "TYPE":
            kinds[name] = words[1].rstrip(";")
            if kinds[name] in ("ROUTING", "CUT"):
                layers.append(name)
        elif name and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            limits[name] = float(words[2].rstrip(";"))
        elif name and words == ["END", name]:
            name = None
    if not limits:
        raise ReadError(f"no DCCURRENTDENSITY AVERAGE in {path}")
    return layers, kinds, limits


# ----------------------------------------------------------------------------
# DEF: cells, vias and supply shapes
# ----------------------------------------------------------------------------


def via_shapes(words, units):
    """Metal boxes by layer and cut count of a via definition, about its origin."""
    rects = defaultdict(list)
    params = {}
    index = 2
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        key = words[index + 1]
        if key == "RECT":
            layer = words[index + 2]
            x1, y1, x2, y2 = (float(words[index + k]) / units for k in (4, 5, 8, 9))
            rects[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            index += 11
            continue
        values = []
        index += 2
        while index < len(words) and words[index] != "+":
            values.append(words[index])
            index += 1
        params[key] = values
    if "LAYERS" in params:
        if "ORIGIN" in params or "OFFSET" in params:
            raise ReadError(f"via {words[1]} has an origin or offset, which is not read here")
        bottom, cut, top = params["LAYERS"]
        cut_x, cut_y = (float(v) / units for v in params["CUTSIZE"])
        space_x, space_y = (float(v) / units for v in params["CUTSPACING"])
        rows, cols = (int(v) for v in params.get("ROWCOL", ["1", "1"]))
        bx, by, tx, ty = (float(v) / units for v in params["ENCLOSURE"])
        half_w = (cols * cut_x + (cols - 1) * space_x) / 2
        half_h = (rows * cut_y + (rows - 1) * space_y) / 2
        rects[bottom].append((-half_w - bx, -half_h - by, half_w + bx, half_h + by))
        rects[top].append((-half_w - tx, -half_h - ty, half_w + tx, half_h + ty))
        return {"layers": [bottom, cut, top], "rects": dict(rects), "cuts": rows * cols}
    return {"layers": list(rects), "rects": dict(rects), "cuts": None}


def path_boxes(words, index, units):
    """Boxes of one special wire path starting at words[index] (its layer)."""
    layer = words[index]
    width = float(words[index + 1]) / units
    shape = ""
    index += 2
    corners = []
    via = None
    while index < len(words) and words[index] != "NEW":
        word = words[index]
        if word == "+" and words[index + 1] == "SHAPE":
            shape = words[index + 2]
            index += 3
        elif word == "+" and words[index + 1] in ("STYLE", "MASK"):
            index += 3
        elif word == "+":
            break
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = corners[-1][0] if values[0] == "*" else float(values[0]) / units
            y = corners[-1][1] if values[1] == "*" else float(values[1]) / units
            extension = float(values[2]) / units if len(values) > 2 and values[2] != "*" else width / 2
            corners.append((x, y, extension))
            index = close + 1
        else:
            via = word
            index += 1
    if via:
        if len(corners) != 1:
            raise ReadError(f"via {via} on {layer} is not placed at one point")
        return index, [("via", via, corners[0][:2], shape)]
    boxes = []
    for (x1, y1, e1), (x2, y2, e2) in zip(corners, corners[1:]):
        if abs(y1 - y2) < 1e-9:
            low, high = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
            boxes.append(("wire", layer, (low, y1 - width / 2, high, y1 + width / 2), shape))
        elif abs(x1 - x2) < 1e-9:
            low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
            boxes.append(("wire", layer, (x1 - width / 2, low, x1 + width / 2, high), shape))
        else:
            raise ReadError(f"diagonal special wire on {layer} at ({x1:g}, {y1:g})")
    return index, boxes


def read_layout(path, nets):
    masters = read_masters(kit_lefs())
    design = {"units": 1000.0, "components": {}}
    vias = {}
    shapes = {net: [] for net in nets}
    seen = set()
    try:
        for section, words in statements(path):
            if section is None and words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = float(words[3])
            elif section == "VIAS" and words[0] == "-":
                vias[words[1]] = via_shapes(words, design["units"])
            elif section == "COMPONENTS" and words[0] == "-":
                master = masters.get(words[2])
                if master is None:
                    raise ReadError(f"no LEF of the kit holds {words[2]}")
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER"):
                        design["components"][plain(words[1])] = {
                            "master": words[2], "class": master["class"],
                            "place": (float(words[index + 2]), float(words[index + 3])),
                            "orient": words[index + 5]}
            elif section == "SPECIALNETS" and words[0] == "-" and plain(words[1]) in shapes:
                net = plain(words[1])
                seen.add(net)
                index = 2
                while index < len(words):
                    starts = words[index] == "NEW" or words[index] in ("ROUTED", "FIXED", "COVER") and words[index - 1] == "+"
                    if not starts:
                        index += 1
                        continue
                    index, found = path_boxes(words, index + 1, design["units"])
                    shapes[net] += found
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"cannot read the DEF {path}: {error}")
    missing = [net for net in nets if net not in seen]
    if missing:
        raise ReadError(f"no special net {', '.join(missing)} in {path}")
    cells = []
    for name, component in design["components"].items():
        box = [value / design["units"] for value in box_of(design, masters, name)]
        cells.append((name, component["class"].split()[0], box))
    return vias, shapes, cells


# ----------------------------------------------------------------------------
# Spatial index
# ----------------------------------------------------------------------------


class Index:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, box, item):
        for i in range(int(math.floor(box[0] / BUCKET)), int(math.floor(box[2] / BUCKET)) + 1):
            for j in range(int(math.floor(box[1] / BUCKET)), int(math.floor(box[3] / BUCKET)) + 1):
                self.buckets[(i, j)].append((box, item))

    def at(self, x, y, margin=TOLERANCE):
        for box, item in self.buckets.get((int(math.floor(x / BUCKET)), int(math.floor(y / BUCKET))), ()):
            if inside(box, x, y, margin):
                yield box, item


def inside(box, x, y, margin=TOLERANCE):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


# ----------------------------------------------------------------------------
# Currents
# ----------------------------------------------------------------------------


def read_currents(path):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    with stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or [word.strip() for word in header] != COLUMNS:
            raise ReadError(f"{path} has columns {header}, expected {COLUMNS}")
        found = []
        for line, row in enumerate(rows, start=2):
            if len(row) != len(COLUMNS):
                raise ReadError(f"{path} line {line} has {len(row)} fields")
            try:
                values = [float(row[k]) for k in (1, 2, 4, 5, 6)]
            except ValueError:
                raise ReadError(f"{path} line {line} holds a value that is not a number")
            if not all(math.isfinite(value) for value in values) or values[4] < 0:
                raise ReadError(f"{path} line {line} holds a current or place that cannot be used")
            found.append((line, row[0], values[0], values[1], row[3], values[2], values[3], values[4]))
    if not found:
        raise ReadError(f"{path} holds no resistor")
    return found


def perpendicular(box, x0, y0, x1, y1):
    if abs(y1 - y0) <= TOLERANCE and abs(x1 - x0) > TOLERANCE:
        return box[3] - box[1]
    if abs(x1 - x0) <= TOLERANCE and abs(y1 - y0) > TOLERANCE:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


def judge_net(net, rows, vias, shapes, cells, order, kinds, limits, scale):
    wires = Index()
    via_index = defaultdict(Index)
    placed = []
    for kind, name, where, shape in shapes:
        if kind == "wire":
            wires.add(where, (name, shape))
            continue
        if name not in vias:
            raise ReadError(f"{net} uses via {name}, which the DEF does not define")
        via = vias[name]
        x, y = where
        outline = None
        for layer, boxes in via["rects"].items():
            for box in boxes:
                moved = (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
                if layer not in via["layers"][1:2]:
                    wires.add(moved, (layer, name))
                outline = moved if outline is None else (min(outline[0], moved[0]), min(outline[1], moved[1]),
                                                          max(outline[2], moved[2]), max(outline[3], moved[3]))
        if via["cuts"] is None:
            cut_layers = [layer for layer in via["rects"] if kinds.get(layer) == "CUT"]
            if len(cut_layers) != 1:
                raise ReadError(f"via {name} has no single cut layer")
            via["cuts"] = len(via["rects"][cut_layers[0]])
            position = order.index(cut_layers[0])
            via["layers"] = [order[position - 1], cut_layers[0], order[position + 1]]
        record = {"name": name, "cuts": via["cuts"], "box": outline, "rows": []}
        placed.append(record)
        via_index[(via["layers"][0], via["layers"][2])].add(outline, record)

    cell_index = Index()
    for name, kind, box in cells:
        cell_index.add(box, (name, kind))

    def cell_at(x, y):
        return next((item for _, item in cell_index.at(x, y)), None)

    judged = []
    skipped = defaultdict(lambda: [0, 0.0])
    groups = defaultdict(list)
    for line, layer0, x0, y0, layer1, x1, y1, amps in rows:
        for layer in (layer0, layer1):
            if layer not in order:
                raise ReadError(f"{net} line {line}: layer {layer} is not in the technology LEF")
        if layer0 == layer1:
            found = [(box, item) for box, item in wires.at(x0, y0) if item[0] == layer0 and inside(box, x1, y1)]
            if not found:
                cell = cell_at(x0, y0) or cell_at(x1, y1)
                if cell is None:
                    raise ReadError(f"{net} line {line}: no {layer0} shape of the DEF holds "
                                    f"({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
                skipped[(layer0, cell[1])][0] += 1
                skipped[(layer0, cell[1])][1] = max(skipped[(layer0, cell[1])][1], amps)
                continue
            # Fill patches only where no stripe or via holds the resistor
            solid = [entry for entry in found if entry[1][1] != "DRCFILL"] or found
            box, (layer, shape) = min(solid, key=lambda entry: perpendicular(entry[0], x0, y0, x1, y1))
            width = perpendicular(box, x0, y0, x1, y1)
            entry = {"net": net, "line": line, "layer": layer0, "ends": ((x0, y0), (x1, y1)), "amps": amps,
                     "width": width, "shape": shape}
            if abs(y1 - y0) <= TOLERANCE:
                groups[(box, "x", round(min(x0, x1), 3), round(max(x0, x1), 3))].append(entry)
            elif abs(x1 - x0) <= TOLERANCE:
                groups[(box, "y", round(min(y0, y1), 3), round(max(y0, y1), 3))].append(entry)
            else:
                entry["group"] = amps
            judged.append(entry)
            continue

        low, high = sorted((layer0, layer1), key=order.index)
        if order.index(high) - order.index(low) != 2:
            raise ReadError(f"{net} line {line}: {layer0} to {layer1} is not one via layer")
        cut = order[order.index(low) + 1]
        candidates = {}
        for x, y in ((x0, y0), (x1, y1)):
            for box, record in via_index[(low, high)].at(x, y, VIA_REACH):
                candidates[id(record)] = record
        if not candidates:
            cell = cell_at(x0, y0) or cell_at(x1, y1)
            if cell is None:
                raise ReadError(f"{net} line {line}: no {cut} via of the DEF at ({x0:g}, {y0:g})")
            skipped[(cut, cell[1])][0] += 1
            skipped[(cut, cell[1])][1] = max(skipped[(cut, cell[1])][1], amps)
            continue
        # The solver joins an array to the nearest nodes of its wires, which
        # can lie a few um outside the array
        def distance(record):
            box = record["box"]
            gaps = [math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                    for x, y in ((x0, y0), (x1, y1))]
            return (max(gaps) > TOLERANCE, min(gaps))

        record = min(candidates.values(), key=distance)
        entry = {"net": net, "line": line, "layer": cut, "ends": ((x0, y0), (x1, y1)), "amps": amps,
                 "via": record, "shape": record["name"]}
        record["rows"].append(entry)
        judged.append(entry)

    # Lanes of one stripe over the same span share its width, so their
    # currents are summed before dividing by the width
    for members in groups.values():
        total = sum(member["amps"] for member in members)
        for member in members:
            member["group"] = total
    for record in placed:
        for member in record["rows"]:
            member["cut_share"] = record["cuts"] / len(record["rows"])

    for entry in judged:
        limit = limits.get(entry["layer"])
        if limit is None:
            raise ReadError(f"{net}: the technology LEF gives no DC average limit for {entry['layer']}")
        if "via" in entry:
            entry["load"] = entry["amps"] * 1e3 * scale / entry["cut_share"]
            entry["group"] = entry["amps"]
            entry["group_limit"] = limit * entry["cut_share"] / (1e3 * scale)
        else:
            entry["load"] = entry["group"] * 1e3 * scale / entry["width"]
            entry["group_limit"] = limit * entry["width"] / (1e3 * scale)
        entry["limit"] = limit
        entry["ratio"] = entry["load"] / limit
    return judged, skipped


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Judge each supply grid resistor's current against the LEF's DC limit.")
    parser.add_argument("ir_dir", help="folder with NET.current.csv of a sign-off IR run")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the analysed layout")
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY AVERAGE")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on every current")
    parser.add_argument("--limit", type=float, default=1.0, help="largest ratio that passes")
    parser.add_argument("--count", type=int, default=10, help="worst resistors listed")
    parser.add_argument("--worst", help="CSV of the worst resistors, with the current that meets the limit")
    parser.add_argument("--nets", nargs="+", default=list(NETS))
    arguments = parser.parse_args()

    try:
        order, kinds, limits = read_tech(arguments.lef)
        rows = {net: read_currents(Path(arguments.ir_dir) / f"{net}.current.csv") for net in arguments.nets}
        vias, shapes, cells = read_layout(arguments.def_path, arguments.nets)
        judged = []
        skipped = {}
        for net in arguments.nets:
            found, left = judge_net(net, rows[net], vias, shapes[net], cells, order, kinds, limits, arguments.scale)
            judged += found
            for key, (count, amps) in left.items():
                skipped[(net,) + key] = (count, amps)
    except ReadError as error:
        print(f"em_check: FAIL, {error}", file=sys.stderr)
        return 2

    print(f"currents of {arguments.ir_dir} times {arguments.scale:g}, limits of {arguments.lef}")
    print(f"{len(judged)} resistors judged on {', '.join(arguments.nets)}\n")

    worst_of = {}
    counts = defaultdict(int)
    for entry in judged:
        key = entry["layer"]
        counts[key] += 1
        if key not in worst_of or entry["ratio"] > worst_of[key]["ratio"]:
            worst_of[key] = entry
    layer_rows = []
    for layer in order:
        if layer not in worst_of:
            continue
        entry = worst_of[layer]
        unit = "mA/cut" if kinds[layer] == "CUT" else "mA/um"
        (x0, y0), (x1, y1) = entry["ends"]
        layer_rows.append([layer, counts[layer], f"{entry['limit']:g} {unit}", f"{entry['load']:.3f}",
                           f"{entry['ratio']:.3f}", entry["net"], f"({(x0 + x1) / 2:.1f}, {(y0 + y1) / 2:.1f})"])
    print("\n".join(table(["Layer", "Resistors", "Limit", "Load", "Ratio", "Net", "At (um)"], layer_rows)))

    ranked = sorted(judged, key=lambda entry: -entry["ratio"])[:arguments.count]
    worst_rows = []
    for entry in ranked:
        (x0, y0), (x1, y1) = entry["ends"]
        size = f"{entry['cut_share']:.1f} cuts" if "via" in entry else f"{entry['width']:.2f} um"
        worst_rows.append([entry["net"], entry["layer"], f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})",
                           f"{entry['group'] * 1e3:.3f}", size, f"{entry['load']:.3f}", f"{entry['ratio']:.3f}",
                           entry["shape"]])
    print()
    print("\n".join(table(["Net", "Layer", "Resistor (um)", "mA", "Width", "Load", "Ratio", "Shape"], worst_rows)))

    if skipped:
        print("\nleft to the cells' own designers (no shape of the DEF holds them):")
        for (net, layer, kind), (count, amps) in sorted(skipped.items()):
            print(f"  {net} {layer} inside {kind} cells: {count} resistors, largest {amps * 1e3:.3f} mA")

    if arguments.worst:
        with open(arguments.worst, "w", newline="") as stream:
            out = csv.writer(stream)
            out.writerow(["net", "line", "layer", "ratio", "current_a", "group_a", "group_limit_a"])
            for entry in ranked:
                out.writerow([entry["net"], entry["line"], entry["layer"], f"{entry['ratio']:.6f}",
                              f"{entry['amps']:.6e}", f"{entry['group']:.6e}", f"{entry['group_limit']:.6e}"])

    worst = max(entry["ratio"] for entry in judged)
    verdict = "PASS" if worst <= arguments.limit else "FAIL"
    room = f", which leaves room to derate the limits by {1 / worst:.2f} times" if verdict == "PASS" else ""
    print(f"\nem_check: {verdict}, worst ratio {worst:.3f} against {arguments.limit:g}{room}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
