#!/usr/bin/env python3
# ============================================================================
# spare_faults.py
# DEF copy with three spare cell faults, or with a spare flop on the chain
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import kit_lefs, read_def, read_masters, walk_chain

PREFIX  = "spare_"
SHIFT_UM = 10.0
MISSING = "spare_99_flop0"

parser = argparse.ArgumentParser(description="Move one spare cell, remove another and join an input of a third "
                                             "to a design net, in a copy of a DEF; or, with --used-list, join "
                                             "a spare flip-flop to the scan chain as a metal-only change does.")
parser.add_argument("def_file")
parser.add_argument("out_file")
parser.add_argument("--expect", required=True, help="file for the lines the spare check must print")
parser.add_argument("--used-list", metavar="FILE",
                    help="splice a spare flip-flop into the chain between two core clock flip-flops in its "
                         "middle, and write the list of used spares that names it to FILE")
parser.add_argument("--wrong-list", metavar="FILE",
                    help="with --used-list, a list naming the spliced flop's unused neighbour and a spare "
                         "that is not in the layout instead; --expect takes the faults it must raise")
args = parser.parse_args()
if args.wrong_list and not args.used_list:
    sys.exit("spare_faults: --wrong-list needs --used-list")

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


# ----------------------------------------------------------------------------
# A spare flip-flop on the chain
# ----------------------------------------------------------------------------

# The spare's scan input takes the first chain flop's output and its output
# drives the second one's scan input; its scan enable and reset move to the
# second one's nets, as section 12.3 of the specification has it. Only names
# that the DEF writes without escapes are taken, so that the text edits
# below find them as read.
PLAIN = re.compile(r"[\w.$]+")


def splice():
    from check_spares import CLOCK_PORT, clock_port
    order, ended, fault = walk_chain(design)
    if not ended:
        sys.exit(f"spare_faults: the scan chain of {args.def_file} does not reach scan_out: {fault}")
    pairs = []
    for index, (first, second) in enumerate(zip(order, order[1:])):
        nets = [on_net.get((first, "Q")), on_net.get((second, "SCD")), on_net.get((second, "SCE")),
                on_net.get((second, "RESET_B"))]
        if first.startswith(PREFIX) or second.startswith(PREFIX) or None in nets or nets[0] != nets[1] \
                or not all(PLAIN.fullmatch(name) for name in [first, second] + nets):
            continue
        if all(clock_port(design, masters, on_net, on_net.get((flop, "CLK"))) == CLOCK_PORT
               for flop in (first, second)):
            pairs.append((abs(index - len(order) // 2), first, second))
    if not pairs:
        sys.exit("spare_faults: no two neighbouring core clock flip-flops joined by a plain net on the chain")
    _, first, second = min(pairs)
    x, y = components[second]["place"]
    free = [name for name in components if name.startswith(PREFIX) and "_flop" in name
            and all(re.fullmatch(rf"{PREFIX}\d+_low\d+", on_net.get((name, pin), ""))
                    for pin in ("SCD", "SCE", "RESET_B", "D")) and (name, "Q") not in on_net]
    if not free:
        sys.exit("spare_faults: no unused spare flip-flop")
    spare = min(free, key=lambda name: (components[name]["place"][0] - x) ** 2
                + (components[name]["place"][1] - y) ** 2)
    cluster = spare[:len(PREFIX) + 2]
    neighbour = next((name for name in sorted(free) if name.startswith(cluster) and name != spare), None)
    if neighbour is None:
        sys.exit(f"spare_faults: {spare} has no unused neighbour flip-flop in its cluster")
    chain_net, enable, reset = on_net[(first, "Q")], on_net[(second, "SCE")], on_net[(second, "RESET_B")]
    new_net = f"eco_{spare}_q"

    text = Path(args.def_file).read_text()
    head, rest = text.split("\nNETS ", 1)
    nets, tail = rest.split("\nEND NETS", 1)
    edits = []
    for pin in ("SCD", "SCE", "RESET_B"):
        nets, count = re.subn(rf" \( {spare} {pin} \)", "", nets)
        edits.append(count)
    nets, count = re.subn(rf" \( {re.escape(second)} SCD \)", "", nets)
    edits.append(count)
    for net, pin in ((chain_net, "SCD"), (enable, "SCE"), (reset, "RESET_B")):
        nets, count = re.subn(rf"^(\s*- {re.escape(net)})(?=\s)", rf"\1 ( {spare} {pin} )", nets,
                              count=1, flags=re.M)
        edits.append(count)
    if edits != [1] * 7:
        sys.exit(f"spare_faults: an edit did not apply once ({edits})")
    nets = re.sub(r"^(\d+) ;", lambda m: f"{int(m.group(1)) + 1} ;", nets, count=1)
    nets += f"\n    - {new_net} ( {spare} Q ) ( {second} SCD ) + USE SIGNAL ;"
    Path(args.out_file).write_text(head + "\nNETS " + nets + "\nEND NETS" + tail)

    print(f"spliced {spare} between {first} and {second}: SCD on {chain_net}, SCE on {enable}, "
          f"RESET_B on {reset}, Q on {new_net}")
    Path(args.used_list).write_text(f"# spare flip-flop on the scan chain\n{spare}\n")
    expected = ""
    if args.wrong_list:
        Path(args.wrong_list).write_text(f"# the wrong spares\n{neighbour}\n{MISSING}\n")
        expected = (f"{spare} is not in {args.wrong_list} but used:\n"
                    f"{neighbour} is in {args.wrong_list} but not used\n"
                    f"{MISSING} is in {args.wrong_list} but not in the layout\n")
    Path(args.expect).write_text(expected)


if args.used_list:
    splice()
    sys.exit(0)

# ----------------------------------------------------------------------------
# Three faults
# ----------------------------------------------------------------------------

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
