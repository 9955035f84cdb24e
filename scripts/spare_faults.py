#!/usr/bin/env python3
# ============================================================================
# spare_faults.py
# DEF copy with three spare cell faults
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import kit_lefs, read_def, read_masters

PREFIX  = "spare_"
SHIFT_UM = 10.0

parser = argparse.ArgumentParser(description="Move one spare cell, remove another and join an input of a third "
                                             "to a design net, in a copy of a DEF.")
parser.add_argument("def_file")
parser.add_argument("out_file")
parser.add_argument("--expect", required=True, help="file for the lines the spare check must print")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Victims
# ----------------------------------------------------------------------------

design = read_def(args.def_file)
masters = read_masters(kit_lefs())
components = design["components"]
on_net = {(inst, pin): net for net, body in design["nets"].items() for inst, pin in body["ends"]}


def cluster_of(name):
    return name[len(PREFIX):].split("_")[0]


def tied_input(name):
    for pin, kind in sorted(masters[components[name]["master"]]["pins"].items()):
        net = on_net.get((name, pin))
        if kind == "INPUT" and net and re.fullmatch(rf"{PREFIX}\d+_low\d+", net):
            return pin, net
    return None


spares = sorted(name for name in components if name.startswith(PREFIX) and "_tie" not in name)
joined = next((name for name in spares if tied_input(name)), None)
if joined is None:
    sys.exit("spare_faults: no spare cell with an input on a tie net")
others = [name for name in spares if cluster_of(name) != cluster_of(joined)] or \
         [name for name in spares if name != joined]
if len(others) < 2:
    sys.exit("spare_faults: fewer than three spare cells to plant faults in")
moved, removed = others[0], others[-1]
pin, tie_net = tied_input(joined)

# A plain signal net: the data input of a design flip-flop, named without escapes
design_net = next((on_net[(name, "D")] for name, component in sorted(components.items())
                   if component["master"].startswith("sg13g2_sdf") and not name.startswith(PREFIX)
                   and re.fullmatch(r"\w+", on_net.get((name, "D"), "-"))), None)
if design_net is None:
    sys.exit("spare_faults: no design flip-flop data net to join")

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

text = Path(args.def_file).read_text()
units = design["units"]
x, y = components[moved]["place"]
shift = int(round(SHIFT_UM * units))
text, count = re.subn(rf"^(\s*- {moved} \S+ \+ \w+ \( )(-?\d+) (-?\d+)( \))",
                      lambda m: f"{m.group(1)}{int(m.group(2)) + shift} {m.group(3)}{m.group(4)}", text, flags=re.M)
edits = [count]

text, count = re.subn(rf"^\s*- {removed} \S+ .*\n", "", text, flags=re.M)
edits.append(count)
text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - 1} ;", text, count=1, flags=re.M)
text = re.sub(rf" \( {removed} \w+ \)", "", text)

text, count = re.subn(rf"^(\s*- {tie_net} .*?) \( {joined} {pin} \)", r"\1", text, flags=re.M)
edits.append(count)
text, count = re.subn(rf"^(\s*- {design_net}) ", rf"\1 ( {joined} {pin} ) ", text, count=1, flags=re.M)
edits.append(count)
if edits != [1, 1, 1, 1]:
    sys.exit(f"spare_faults: an edit did not apply once ({edits})")
Path(args.out_file).write_text(text)

print(f"moved   {moved} by {SHIFT_UM:g} um east")
print(f"removed {removed}")
print(f"joined  {joined}/{pin} from {tie_net} to {design_net}")
Path(args.expect).write_text(f"{moved} moved from\n{removed} missing\n"
                             f"{joined}/{pin} on {design_net}, not on its cluster's tie net\n")
