#!/usr/bin/env python3
# ============================================================================
# mask_list.py
# Changed masks of a metal-only ECO against its base
# ============================================================================

# Usage, with a python3 that has klayout.db ($PYTHON_EXE or python3 on PATH):
#
#   scripts/mask_list.py --base-gds B.gds --eco-gds E.gds \
#       --base-def B.def --eco-def E.def --report masks.rst [--threads 4]
#   scripts/mask_list.py --make-fault gds --layer Activ.filler IN.gds OUT.gds
#   scripts/mask_list.py --make-fault def --net VDD IN.def OUT.def
#
# or in KLayout's own Python, to which a python3 without klayout.db (the
# project's environment) hands the same command line over by itself:
#
#   klayout -b -r scripts/mask_list.py -rd args="--base-gds B.gds ..."
#
# The changed shapes of a layer are the polygons of the merged XOR of its
# flattened shapes in the two files (a moved box gives one or two), plus the
# texts, as string and position, present in one file and not the other. The
# XOR runs tile by tile; pieces that touch a tile's edge are merged over the
# whole die before they are counted, so a changed shape counts once however
# many tiles it crosses. Exit status: 0 passed, 1 a disallowed change or
# different special nets, 2 a check that could not run.

import argparse
import os
import re
import shlex
import sys
import time
import xml.etree.ElementTree as ET
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    os.execvp("klayout", ["klayout", "-b", "-r", os.path.abspath(sys.argv[0]),
                          "-rd", "args=" + shlex.join(sys.argv[1:])])

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(os.path.abspath(__file__)).parent))
from check_floorplan import table

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

ALLOWED    = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}
KIT_LYP    = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
FAULT_SHIFT = 500
RAIL_CUT    = 2000
SHOWN_NETS  = 5


def fail(message):
    print(f"mask_list: ERROR, {message}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_layout(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    if tops[0].bbox().empty():
        fail(f"{path} has no shapes")
    for info in layout.layer_infos():
        if info.layer < 0 or info.datatype < 0:
            fail(f"{path} has a layer without a GDS number: {info}")
    return layout


def kit_names(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read the kit's layer properties {path}: {error}")
    names = {}
    for node in root.iter("properties"):
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", node.findtext("source") or "")
        if match and node.findtext("name"):
            names[(int(match.group(1)), int(match.group(2)))] = node.findtext("name")
    if not names:
        fail(f"no layer names in {path}")
    return names


def special_nets(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    if not re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M):
        fail(f"{path} is not a DEF file (no DESIGN statement)")
    head = re.search(r"^\s*SPECIALNETS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^\s*END\s+SPECIALNETS\b", text, re.M)
    if not head or not end or end.start() < head.end():
        fail(f"{path} has no SPECIALNETS section")
    statements = [" ".join(s.split()) for s in text[head.end():end.start()].split(";")]
    nets = {}
    for statement in filter(None, statements):
        fields = statement.split()
        if fields[0] != "-" or len(fields) < 2:
            fail(f"{path}: cannot parse the special net statement '{statement[:80]}'")
        nets[fields[1]] = statement
    if len(nets) != int(head.group(1)):
        fail(f"{path} declares {head.group(1)} special nets and holds {len(nets)}")
    return nets


# ----------------------------------------------------------------------------
# Comparisons
# ----------------------------------------------------------------------------

class Count(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.value += value


# Polygons of the merged XOR, layer by layer, over tiles run in parallel
def xor_counts(base, eco, keys, threads, tile_um):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = base.dbu
    processor.tile_size(tile_um, tile_um)
    script = ["var ring = _tile - _tile.sized(-1)"]
    outputs = []
    for n, key in enumerate(keys):
        processor.input(f"a{n}", base.top_cell().begin_shapes_rec(base.layer(*key)))
        processor.input(f"b{n}", eco.top_cell().begin_shapes_rec(eco.layer(*key)))
        inner, edge = Count(), db.Region()
        processor.output(f"n{n}", inner)
        processor.output(f"e{n}", edge)
        outputs.append((inner, edge))
        script.append(f"var x{n} = (a{n} ^ b{n}) & _tile; "
                      f"_output(n{n}, x{n}.not_interacting(ring).count()); "
                      f"_output(e{n}, x{n}.interacting(ring), false)")
    processor.queue("; ".join(script))
    processor.execute("mask XOR")
    return {key: inner.value + edge.merged().count() for key, (inner, edge) in zip(keys, outputs)}


def text_keys(layout, key):
    shapes = layout.top_cell().begin_shapes_rec(layout.layer(*key))
    shapes.shape_flags = db.Shapes.STexts
    found = []
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.append(hash((text.string, text.x, text.y)))
        shapes.next()
    return sorted(found)


# Texts in one file and not the other, as string and position
def text_changes(base, eco, key):
    a, b = text_keys(base, key), text_keys(eco, key)
    i = j = common = 0
    while i < len(a) and j < len(b):
        if a[i] == b[j]:
            common, i, j = common + 1, i + 1, j + 1
        elif a[i] < b[j]:
            i += 1
        else:
            j += 1
    return len(a) + len(b) - 2 * common


def segments(statement):
    return re.split(r" (?=NEW |\+ ROUTED |\+ FIXED |\+ COVER |\+ SHIELD |\+ USE )", statement)


def list_minus(a, b):
    b = set(b)
    return [s for s in a if s not in b]


def net_differences(base, eco):
    lines = []
    for net in sorted(set(base) | set(eco)):
        if net not in eco or net not in base:
            lines.append(f"{net}: only in the {'base' if net in base else 'ECO'} DEF")
        elif base[net] != eco[net]:
            a, b = segments(base[net]), segments(eco[net])
            gone = list_minus(a, b)
            new = list_minus(b, a)
            if not gone and not new:
                lines.append(f"{net}: the same segments in another order")
            else:
                lines.append(f"{net}: {len(gone)} segments only in the base, {len(new)} only in the ECO; "
                             f"first base '{gone[0] if gone else '-'}', ECO '{new[0] if new else '-'}'")
    return lines


# ----------------------------------------------------------------------------
# Faulty copies
# ----------------------------------------------------------------------------

# One shape of the layer, as placed once in the top cell, moved by FAULT_SHIFT
def move_one_shape(source, target, layer_name, names):
    keys = [key for key, name in names.items() if name == layer_name]
    if not keys:
        fail(f"no layer {layer_name} in the kit's layer properties")
    layout = read_layout(source)
    top = layout.top_cell()
    layer = layout.find_layer(*keys[0])
    shapes = top.begin_shapes_rec(layer) if layer is not None else None
    if shapes is None or shapes.at_end():
        fail(f"{source} has no shape on {layer_name} {keys[0][0]}/{keys[0][1]}")
    cell = shapes.cell_index()
    if cell != top.cell_index():
        holder = next(i for i in top.each_inst() if i.cell_index == cell or cell in i.cell.called_cells())
        flat = layout.create_cell("mask_fault")
        flat.insert(holder.cell_inst)
        holder.delete()
        flat.flatten(True)
        top.insert(db.CellInstArray(flat.cell_index(), db.Trans()))
        top = flat
    shape = next(iter(top.each_shape(layer)))
    print(f"moved {shape} on {layer_name} by {FAULT_SHIFT} database units")
    shape.transform(db.Trans(FAULT_SHIFT, 0))
    layout.update()
    layout.write(target)


# The first horizontal Metal1 segment of the net shortened by RAIL_CUT
def cut_rail(source, target, net):
    lines = Path(source).read_text().splitlines(keepends=True)
    inside = False
    for n, line in enumerate(lines):
        fields = line.split()
        if fields[:1] == ["-"]:
            inside = len(fields) > 1 and fields[1] == net
        segment = re.search(r"(Metal1 \d+ .*\( (-?\d+) (-?\d+) \) \( )(-?\d+) (-?\d+) \)", line)
        if inside and segment and "TopMetal1" not in line and segment.group(3) == segment.group(5):
            end = int(segment.group(4)) - RAIL_CUT
            lines[n] = line[:segment.start(4)] + str(end) + line[segment.end(4):]
            print(f"cut {line.strip()} to end at x {end}")
            Path(target).write_text("".join(lines))
            return
    fail(f"{source} has no Metal1 segment on the special net {net}")


# ----------------------------------------------------------------------------
# Mask list
# ----------------------------------------------------------------------------

argv = shlex.split(globals()["args"]) if "args" in globals() else sys.argv[1:]
parser = argparse.ArgumentParser(description="Mask list of a metal-only ECO")
parser.add_argument("--base-gds")
parser.add_argument("--eco-gds")
parser.add_argument("--base-def")
parser.add_argument("--eco-def")
parser.add_argument("--report", help="reStructuredText mask list to write")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile-um", type=float, default=200.0)
parser.add_argument("--layer-props", help="the kit's layer properties, by default from $PDK_ROOT")
parser.add_argument("--make-fault", choices=["gds", "def"], help="write a faulty copy of a file")
parser.add_argument("--layer", default="Activ.filler", help="layer of the gds fault")
parser.add_argument("--net", default="VDD", help="special net of the def fault")
parser.add_argument("files", nargs="*", help="the source and target of --make-fault")
args = parser.parse_args(argv)

if args.layer_props is None:
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set and no --layer-props was given")
    args.layer_props = os.path.join(os.environ["PDK_ROOT"], KIT_LYP)
names = kit_names(args.layer_props)

if args.make_fault:
    if len(args.files) != 2:
        fail("--make-fault takes a source and a target file")
    if args.make_fault == "gds":
        move_one_shape(*args.files, args.layer, names)
    else:
        cut_rail(*args.files, args.net)
    sys.exit(0)

missing = [o for o in ("base_gds", "eco_gds", "base_def", "eco_def", "report") if not getattr(args, o)]
if missing or args.files:
    fail("give --base-gds, --eco-gds, --base-def, --eco-def and --report, and no other files")
if not 1 <= args.threads <= 4:
    fail(f"--threads {args.threads} is outside 1 to 4")

start = time.time()
base_nets, eco_nets = special_nets(args.base_def), special_nets(args.eco_def)
nets = net_differences(base_nets, eco_nets)
base, eco = read_layout(args.base_gds), read_layout(args.eco_gds)
if abs(base.dbu - eco.dbu) > 1e-9:
    fail(f"the database units differ: {base.dbu} and {eco.dbu} um")

keys = sorted({(i.layer, i.datatype) for layout in (base, eco) for i in layout.layer_infos()})
changes = xor_counts(base, eco, keys, args.threads, args.tile_um)
texts = {key: text_changes(base, eco, key) for key in keys}

rows, disallowed = [], []
for key in keys:
    name = names.get(key, "(not in the kit)")
    allowed = name.split(".")[0] in ALLOWED
    changed = changes[key] + texts[key]
    verdict = "same" if not changed else "changed" if allowed else "FAIL"
    rows.append([name, f"{key[0]}/{key[1]}", changed, "yes" if allowed else "no", verdict])
    if changed:
        detail = f" ({texts[key]} texts)" if texts[key] else ""
        print(f"{name} {key[0]}/{key[1]}: {changed} changed shapes{detail}, "
              f"{'allowed' if allowed else 'not allowed'}")
    if changed and not allowed:
        disallowed.append(name)

lines = ["Mask list", "=========", "",
         f"Base {args.base_gds} and {args.base_def}; ECO {args.eco_gds} and {args.eco_def}.", "",
         "Changed shapes are polygons of the merged XOR of each layer, plus texts",
         "(string and position) present in one file only. Only Metal1 to Metal5 and",
         "Via1 to Via4 may change.", ""]
lines += table(["Layer", "GDS", "Changed shapes", "Allowed", "Verdict"], rows)
lines += ["", f"Special nets: {'equal' if not nets else 'DIFFERENT'}, "
              f"{len(base_nets)} in the base and {len(eco_nets)} in the ECO."]
lines += [""] + [f"- {line}" for line in nets[:SHOWN_NETS]] if nets else []
try:
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
except OSError as error:
    fail(f"cannot write {args.report}: {error}")

for line in nets[:SHOWN_NETS]:
    print(f"SPECIALNETS {line}")
changed_masks = [row[0] for row in rows if row[2]]
print(f"mask_list: {len(keys)} layers, {len(changed_masks)} changed, special nets "
      f"{'equal' if not nets else 'differ on ' + str(len(nets)) + ' nets'}, "
      f"{time.time() - start:.0f} s, report {args.report}")
if disallowed or nets:
    print("mask_list: FAIL, " + "; ".join(filter(None, [
        disallowed and "disallowed changes on " + ", ".join(disallowed), nets and "special nets differ"])))
    sys.exit(1)
print("mask_list: PASS, only Metal1 to Metal5 and Via1 to Via4 changed")
