#!/usr/bin/env python3
# ============================================================================
# repair_buffers.py
# Cells of the layout repairs by kind and stage
# ============================================================================

import argparse
import csv
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import kit_lefs, read_masters, table

# ----------------------------------------------------------------------------
# Stages and kinds
# ----------------------------------------------------------------------------

STAGES = [
    ("pre-repair", "place/before_repair"),
    ("place",      "place"),
    ("cts",        "cts"),
    ("groute",     "groute"),
    ("final",      "final"),
]

# Each repair names the cells it adds with a prefix of its own
KINDS = [
    ("hold",      "hold repair"),
    ("rebuffer",  "setup repair, buffers"),
    ("remap",     "setup repair, rebuilt logic"),
    ("fanout",    "fanout limit"),
    ("load_slew", "slew limit"),
    ("max_cap",   "capacitance limit"),
    ("wire",      "wire length limit"),
]
REPAIR_KINDS  = {kind for kind, _ in KINDS}
KIND_NAME     = re.compile(r"(hold|rebuffer|remap|fanout|load_slew|max_cap|wire|max_length)\d+")
REPAIR_LIKE   = re.compile(r"([a-z]+(?:_[a-z]+)*)\d+")
PROJECT_NAMES = ("pad_", "IO_", "clock_", "clkbuf_", "spare_", "scan_lockup_", "sram_diode_",
                 "ANTENNA_", "FILLER_", "TAP_", "PHY_")
SYNTHESIZED   = re.compile(r"_\d+_|.*[.$].*")
BUFFER_MASTER = re.compile(r"sg13g2_(buf|inv|dlygate)")
REGISTER      = re.compile(r"sg13g2_s?df")
TIE_MASTER    = ("sg13g2_tiehi", "sg13g2_tielo")


def kind_of(name):
    found = KIND_NAME.fullmatch(name)
    if found:
        return "wire" if found.group(1) == "max_length" else found.group(1)
    if name.startswith(PROJECT_NAMES):
        return None
    if SYNTHESIZED.fullmatch(name):
        return "synthesized"
    # A repair prefix that this script does not know is still counted
    found = REPAIR_LIKE.fullmatch(name)
    return f"other {found.group(1)}" if found else None


def cell_kind(name, master, masters):
    """Kind of a core cell; macros and pads have none."""
    if not masters.get(master, {}).get("class", "CORE").startswith("CORE"):
        return None
    kind = kind_of(name)
    if kind == "synthesized" and master.startswith(TIE_MASTER):
        return "tie"
    return kind


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------


def statements(stream):
    """Section and words of each statement; an END line comes as a statement of two words."""
    section = None
    words = []
    for line in stream:
        if line.lstrip().startswith("#"):
            continue
        for word in line.split():
            if words == ["END"]:
                if word == section:
                    section = None
                yield None, ["END", word]
                words = []
            elif word == ";" or word.endswith(";") and not word.startswith('"'):
                if word != ";":
                    words.append(word[:-1])
                if words:
                    yield section, words
                    if words[0] in SECTIONS and len(words) == 2:
                        section = words[0]
                words = []
            else:
                words.append(word)


SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS",
            "FILLS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "SCANCHAINS", "STYLES"}


def wire_length(words, start):
    """Length of a net's routed wires from its routing words on, in DEF units; patches and vias add none."""
    length = 0.0
    last = None
    index = start
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            last = None
            index += 2
        elif word == "RECT":
            index += 7
        elif word == "VIRTUAL":
            last = None
            index += 1
        elif word == "(":
            if words[index + 3] == ")":
                x, y = words[index + 1], words[index + 2]
                index += 4
            else:
                x, y = words[index + 1], words[index + 2]
                index += 5
            x = last[0] if x == "*" else float(x)
            y = last[1] if y == "*" else float(y)
            if last is not None:
                length += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
        else:
            index += 1
    return length


def read_stage(path, with_nets):
    """Components of one DEF, and with_nets its signal nets' ends and wire lengths."""
    design = {"path": path, "units": 1000.0, "components": {}, "nets": {}, "sections": set()}
    try:
        with open(path) as stream:
            ended = False
            for section, words in statements(stream):
                if section is None:
                    if words[0] in SECTIONS and len(words) == 2:
                        design["sections"].add(words[0])
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        design["units"] = float(words[3])
                    elif words == ["END", "DESIGN"]:
                        ended = True
                elif words[0] != "-":
                    continue
                elif section == "COMPONENTS":
                    place = None
                    for index, word in enumerate(words):
                        if word in ("PLACED", "FIXED", "COVER"):
                            place = (float(words[index + 2]), float(words[index + 3]))
                    design["components"][plain(words[1])] = {"master": words[2], "place": place}
                elif section == "NETS" and with_nets:
                    ends = []
                    index = 2
                    while index + 3 < len(words) and words[index] == "(":
                        ends.append((plain(words[index + 1]), plain(words[index + 2])))
                        index += 4
                    routed = any(word in ("ROUTED", "FIXED", "COVER") for word in words[index:])
                    design["nets"][plain(words[1])] = {
                        "ends": ends, "length": wire_length(words, index) if routed else None}
    except (OSError, UnicodeDecodeError) as error:
        sys.exit(f"repair_buffers: FAIL, cannot read {path}: {getattr(error, 'strerror', None) or error}")
    except (IndexError, ValueError) as error:
        sys.exit(f"repair_buffers: FAIL, {path} cannot be parsed as DEF: {error}")
    if "COMPONENTS" not in design["sections"]:
        sys.exit(f"repair_buffers: FAIL, {path} has no COMPONENTS section")
    if not design["components"]:
        sys.exit(f"repair_buffers: FAIL, the COMPONENTS section of {path} is empty")
    if with_nets and "NETS" not in design["sections"]:
        sys.exit(f"repair_buffers: FAIL, {path} has no NETS section, so no cause can be traced")
    if not ended:
        sys.exit(f"repair_buffers: FAIL, {path} stops before END DESIGN")
    return design


def plain(name):
    return name.replace("\\", "")


def area_of(masters, master):
    if master not in masters:
        sys.exit(f"repair_buffers: FAIL, no LEF view for {master}")
    return masters[master]["width"] * masters[master]["height"]


# ----------------------------------------------------------------------------
# Counts by stage
# ----------------------------------------------------------------------------


def stage_counts(designs, masters):
    """Rows of kind, stage, count, added, removed, resized and area, stage by stage."""
    rows = []
    before = None
    for label, design in designs:
        cells = {name: component["master"] for name, component in design["components"].items()}
        count, added, removed, resized, area = Counter(), Counter(), Counter(), Counter(), Counter()
        for name, master in cells.items():
            kind = cell_kind(name, master, masters)
            if kind is None:
                continue
            count[kind] += 1
            area[kind] += area_of(masters, master)
            if before is None:
                continue
            if name not in before:
                added[kind] += 1
            elif before[name] != master:
                resized[kind] += 1
        for name in before.keys() - cells.keys() if before else ():
            kind = cell_kind(name, before[name], masters)
            if kind is not None:
                removed[kind] += 1

        found = count.keys() | removed.keys()
        for kind in [kind for kind, _ in KINDS] + sorted(found - REPAIR_KINDS):
            rows.append({"kind": kind, "stage": label, "count": count[kind],
                         "added": added[kind] if before else None,
                         "removed": removed[kind] if before else None,
                         "resized": resized[kind] if before else None,
                         "area_um2": round(area[kind], 2)})
        before = cells
    return rows


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------


def change_text(row, first):
    if first:
        return f"{row['count']:,}"
    return f"{row['count']:,} (+{row['added']:,}/-{row['removed']:,})"


def print_tables(rows, labels, core_area):
    found = {row["kind"] for row in rows}
    kinds = [kind for kind, _ in KINDS] + sorted(kind for kind in found if kind.startswith("other "))
    keys = ("count", "added", "removed", "resized", "area_um2")
    cell = defaultdict(lambda: dict.fromkeys(keys, 0))
    for row in rows:
        cell[row["kind"], row["stage"]] = {key: row[key] or 0 for key in keys}
        for key in keys:
            if row["kind"] in kinds:
                cell["repair", row["stage"]][key] += row[key] or 0

    # Counts
    counts = [[kind] + [change_text(cell[kind, label], label == labels[0]) for label in labels] for kind in kinds]
    counts.append(["all repair cells"] + [change_text(cell["repair", label], label == labels[0]) for label in labels])
    counts.append(["repair cells resized"] + [""] + [f"{cell['repair', label]['resized']:,}" for label in labels[1:]])
    counts.append(["synthesized cells"] + [change_text(cell["synthesized", label], label == labels[0])
                                           for label in labels])
    counts.append(["synthesized resized"] + [""] + [f"{cell['synthesized', label]['resized']:,}"
                                                    for label in labels[1:]])
    counts.append(["tie cells"] + [change_text(cell["tie", label], label == labels[0]) for label in labels])
    print("Cells at each stage, with those added (+) and removed (-) since the stage before:")
    print()
    print("\n".join(table(["kind"] + labels, counts)))
    print()

    # Area
    areas = [[kind] + [f"{cell[kind, label]['area_um2']:,.0f}" for label in labels] for kind in kinds]
    areas.append(["all repair cells"] + [f"{cell['repair', label]['area_um2']:,.0f}" for label in labels])
    areas.append(["share of core cells"] + [f"{100 * cell['repair', label]['area_um2'] / core_area[label]:.1f}%"
                                            for label in labels])
    print("Cell area in um2 at each stage, and the repair cells' share of all core cells but fill:")
    print()
    print("\n".join(table(["kind"] + labels, areas)))
    print()


def core_cell_area(design, masters):
    area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master and master["class"].startswith("CORE") and master["class"] != "CORE SPACER":
            area += master["width"] * master["height"]
    return area


# ----------------------------------------------------------------------------
# Netlist of the last stage
# ----------------------------------------------------------------------------


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.units = design["units"]
        self.master = {name: component["master"] for name, component in design["components"].items()}
        self.place = {name: component["place"] for name, component in design["components"].items()}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        for net, body in design["nets"].items():
            for inst, pin in body["ends"]:
                if inst == "PIN":
                    continue
                self.pins[inst][pin] = net
                direction = self.direction(inst, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                elif direction == "INPUT" and not self.is_diode(inst):
                    self.loads[net].append((inst, pin))

    def direction(self, inst, pin):
        master = self.masters.get(self.master.get(inst), {})
        return master.get("pins", {}).get(pin, "")

    def cell_class(self, inst):
        return self.masters.get(self.master.get(inst), {}).get("class", "")

    def is_diode(self, inst):
        return self.cell_class(inst) == "CORE ANTENNACELL"

    def is_chain(self, inst):
        """A repair cell that passes its one input on: buffers, inverters and delay cells."""
        kind = kind_of(inst)
        return kind in REPAIR_KINDS and kind != "remap" and BUFFER_MASTER.match(self.master[inst]) is not None

    def input_net(self, inst):
        return self.pins[inst].get("A")

    def output_net(self, inst):
        return next((net for pin, net in self.pins[inst].items() if self.direction(inst, pin) == "OUTPUT"), None)

    def root(self, inst):
        """Driver behind a repair cell, through the repair cells before it, and the net it drives."""
        net = self.input_net(inst)
        seen = {inst}
        while net in self.driver:
            driver = self.driver[net]
            if not self.is_chain(driver[0]) or driver[0] in seen:
                return driver, net
            seen.add(driver[0])
            net = self.input_net(driver[0])
        return None, net

    def tree(self, net):
        """Repair cells, nets and end loads that a net reaches through repair cells."""
        cells, nets, sinks = [], [], []
        pending = [net]
        while pending:
            net = pending.pop()
            if net is None or net in nets:
                continue
            nets.append(net)
            for inst, pin in self.loads[net]:
                if self.is_chain(inst):
                    cells.append(inst)
                    pending.append(self.output_net(inst))
                else:
                    sinks.append((inst, pin))
        return cells, nets, sinks

    def length(self, nets):
        """Routed length of the nets in um, or the half perimeter of their ends where unrouted."""
        total = 0.0
        for net in nets:
            body = self.design["nets"].get(net, {})
            if body.get("length") is not None:
                total += body["length"]
                continue
            points = [self.place[inst] for inst, _ in body.get("ends", []) if self.place.get(inst)]
            if points:
                xs, ys = [x for x, _ in points], [y for _, y in points]
                total += max(xs) - min(xs) + max(ys) - min(ys)
        return total / self.units

    def clock_of(self, inst, pin=None):
        """Clock pad behind a register or an SRAM port, through tree cells, gates and the muxes' functional input."""
        if self.cell_class(inst).startswith("BLOCK"):
            clock_pin = "B_CLK" if pin and pin.startswith("B_") else "A_CLK"
        else:
            clock_pin = "CLK"
        net = self.pins[inst].get(clock_pin)
        for _ in range(100):
            driver = self.driver.get(net)
            if driver is None:
                return None
            source = driver[0]
            if self.cell_class(source).startswith("PAD"):
                return source.removeprefix("pad_")
            if REGISTER.match(self.master[source]):
                return f"{bus(source)} output"
            pins = self.pins[source]
            net = pins.get("A0") or pins.get("CLK") or pins.get("A")
        return None

    def launch_clocks(self, driver, depth=16):
        """Clocks of the registers and SRAMs whose outputs reach a net through logic; input pads are left out."""
        clocks = set()
        pending = [(driver, 0)]
        seen = set()
        while pending:
            (inst, pin), level = pending.pop()
            if inst in seen:
                continue
            seen.add(inst)
            if REGISTER.match(self.master[inst]) or self.cell_class(inst).startswith("BLOCK"):
                clocks.add(self.clock_of(inst, pin))
                continue
            if self.cell_class(inst).startswith("PAD") or level >= depth:
                continue
            for input_pin, net in self.pins[inst].items():
                if self.direction(inst, input_pin) == "INPUT" and net in self.driver:
                    pending.append((self.driver[net], level + 1))
        return clocks - {None}

    def span(self, insts):
        points = [self.place[inst] for inst in insts if self.place.get(inst)]
        if not points:
            return 0.0
        xs, ys = [x for x, _ in points], [y for _, y in points]
        return (max(xs) - min(xs) + max(ys) - min(ys)) / self.units


# ----------------------------------------------------------------------------
# Causes
# ----------------------------------------------------------------------------

LONG_NET_UM = 1000.0
BIT         = re.compile(r"\[\d+\]$")


def bus(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_.*$", "", name))


def end_class(netlist, inst, pin):
    cell_class = netlist.cell_class(inst)
    if cell_class.startswith("BLOCK"):
        return "SRAM " + BIT.sub("", pin)
    if cell_class.startswith("PAD"):
        return "pad"
    if REGISTER.match(netlist.master[inst]):
        return f"register {pin}"
    return "logic"


def driver_class(netlist, driver):
    if driver is None:
        return "none"
    inst, pin = driver
    found = end_class(netlist, inst, pin)
    if found == "register Q":
        return "register"
    if found == "logic" and netlist.master[inst].startswith("sg13g2_tie"):
        return "tie"
    return found


def net_cause(netlist, driver, sinks, span):
    classes = Counter(end_class(netlist, *sink) for sink in sinks)
    main, many = classes.most_common(1)[0] if classes else ("none", 0)
    source = driver_class(netlist, driver)
    if main == "register SCE" and 2 * many > len(sinks):
        return "scan enable"
    if main == "register RESET_B" and 2 * many > len(sinks):
        return "resets"
    if source == "pad":
        return f"input pad {driver[0]}"
    if source.startswith("SRAM"):
        return "SRAM outputs"
    if main.startswith("SRAM") and 2 * many > len(sinks):
        return "SRAM inputs"
    if main == "pad":
        return "output pads"
    if span >= LONG_NET_UM:
        return f"nets over {LONG_NET_UM / 1000:g} mm across"
    if len(sinks) > 64:
        return "nets of over 64 loads"
    if len(sinks) > 16:
        return "nets of 17 to 64 loads"
    if len(sinks) > 8:
        return "nets of 9 to 16 loads"
    return "nets of 8 loads or fewer"


def hold_cause(netlist, driver, sinks):
    classes = {end_class(netlist, *sink) for sink in sinks}
    source = driver_class(netlist, driver)
    captures = {netlist.clock_of(*sink) for sink in sinks if end_class(netlist, *sink).startswith(("register", "SRAM"))}
    launches = netlist.launch_clocks(driver) if driver and source != "pad" else set()
    srams = sorted(name.split()[1] for name in classes if name.startswith("SRAM"))
    if launches and captures and launches.isdisjoint(captures):
        return "crossings between clocks"
    if srams:
        if all(pin.endswith("DIN") for pin in srams):
            return "SRAM write data (DIN)"
        if all(pin.endswith("ADDR") for pin in srams):
            return "SRAM addresses (ADDR)"
        return "SRAM controls (MEN, REN, WEN)"
    if source == "pad":
        return "input pads to registers"
    if classes == {"pad"}:
        return "registers to output pads"
    if classes == {"register SCD"}:
        return "scan path, SCD only (shift mode)"
    if "register SCD" in classes and source == "register":
        return "register chains, D and SCD"
    if classes == {"register D"} and source == "register":
        return "register to register D, no logic"
    if classes == {"register RESET_B"}:
        return "reset pins (removal)"
    if classes <= {"register D", "logic"}:
        if len(launches) > 1:
            return "logic to register D, from more than one clock"
        return f"{source} to register D"
    return "other ends"


def master_mix(masters):
    mix = Counter()
    for master in masters:
        found = BUFFER_MASTER.match(master)
        mix[{"buf": "buffer", "inv": "inverter", "dlygate": "delay cell"}[found.group(1)] if found else "logic gate"] += 1
    return ", ".join(plural(count, name) for name, count in mix.most_common())


def plural(count, name):
    return f"{count:,} {name if count == 1 else name + 's'}"


def is_repair(kind):
    return kind is not None and (kind in REPAIR_KINDS or kind.startswith("other "))


def cause_of(netlist, kind, name, trees):
    """Cause of one repair cell, and the ends or net it serves."""
    driver, net = netlist.root(name)
    if kind == "hold":
        _, _, sinks = netlist.tree(netlist.output_net(name))
        ends = sorted({bus(inst) + (f" {BIT.sub('', pin)}" if netlist.cell_class(inst).startswith("BLOCK") else "")
                       for inst, pin in sinks})
        return hold_cause(netlist, driver, sinks), ends
    if driver not in trees:
        _, nets, sinks = netlist.tree(net)
        span = netlist.span([inst for inst, _ in sinks] + ([driver[0]] if driver else []))
        where = f"{driver[0]}/{driver[1]}" if driver else net
        trees[driver] = (net_cause(netlist, driver, sinks, span),
                         [f"{where}, {plural(len(sinks), 'load')}, {netlist.length(nets) / 1000:.1f} mm of wire, "
                          f"{span / 1000:.2f} mm across"])
    return trees[driver]


def print_causes(stage, masters, share, first_seen):
    label, design = stage
    netlist = Netlist(design, masters)
    cells = defaultdict(list)
    for name in netlist.master:
        kind = kind_of(name)
        if is_repair(kind):
            cells[kind].append(name)
    repair_total = sum(len(names) for names in cells.values())
    if repair_total == 0:
        print(f"No repair cell in {design['path']}.")
        return
    routed = sum(1 for body in design["nets"].values() if body["length"] is not None)
    print(f"Causes in {design['path']}, where {routed:,} of {len(design['nets']):,} nets are routed.")
    print()

    # Masters and loads
    print("Masters of each kind, and the loads that one cell drives (median):")
    for kind, meaning in KINDS + [(kind, "prefix not known here") for kind in sorted(cells) if kind.startswith("other ")]:
        if not cells[kind]:
            print(f"  {kind:<10} {meaning}: none")
            continue
        loads = sorted(len(netlist.loads.get(netlist.output_net(name), [])) for name in cells[kind])
        print(f"  {kind:<10} {meaning}: {len(cells[kind]):,} cells, "
              f"{master_mix(netlist.master[name] for name in cells[kind])}, {plural(loads[len(loads) // 2], 'load')}")
    print()

    # Causes of the large kinds
    overall = defaultdict(Counter)
    trees = {}
    order = list(dict.fromkeys(first_seen.values()))
    for kind, _ in KINDS:
        names = cells[kind]
        if 100 * len(names) / repair_total <= share:
            continue
        causes, stages, examples = Counter(), defaultdict(Counter), defaultdict(Counter)
        for name in names:
            cause, ends = cause_of(netlist, kind, name, trees)
            causes[cause] += 1
            stages[cause][first_seen.get(name, label)] += 1
            for end in ends:
                examples[cause][end] += 1
            overall[cause][kind] += 1
        print(f"{kind}, {len(names):,} cells, {100 * len(names) / repair_total:.1f}% of {repair_total:,} repair cells:")
        for cause, count in causes.most_common(8):
            if count < 0.02 * len(names):
                break
            added = ", ".join(f"{stage} {stages[cause][stage]:,}" for stage in order if stages[cause][stage])
            print(f"  {count:>5,}  {cause} (added at {added})")
            for example, many in examples[cause].most_common(2):
                print(f"         {many:>5,} {'ahead of' if kind == 'hold' else 'on'} {example}")
        print()

    print("Largest causes over these kinds:")
    for cause, kinds in sorted(overall.items(), key=lambda item: -sum(item[1].values()))[:8]:
        split = ", ".join(f"{kind} {count:,}" for kind, count in kinds.most_common())
        print(f"  {sum(kinds.values()):>5,}  {cause} ({split})")
    if not cells["wire"]:
        print("No cell of the wire length repair (wire or max_length prefix) is in the layout.")


# ----------------------------------------------------------------------------
# Hold cells by end pin and mode
# ----------------------------------------------------------------------------

# A chain is a hold cell with no hold cell before it, and the hold cells that
# its output reaches through repair cells. The timing session gives, for each
# mode and corner, the worst hold path to each end of a chain, its slack and
# each member's stage delay on it (the member's cell and the wire into it).
# Without the chain the path would have the slack less those delays. A mode
# needs as many of the members on the path as it takes, largest delay first,
# to make up that shortfall, and none where it has no hold check there. This
# is an estimate. Taking cells out also changes the slews and loads around
# them, which it leaves out, and the head's delay holds the wire from the
# driver, which would stay, so needs come out slightly high.
HOLD_MODES    = ("func", "shift", "capture")
TEST_MODES    = ("shift", "capture")
HOLD_CORNERS  = ("fast", "slow")
PIN_KINDS     = ("register D", "register SCD", "SRAM pin", "output pad", "other")
NEEDS         = ("func (and test)", "test modes only", "none, chain not needed", "none, beyond need")
CHECK_KINDS   = ("register D", "register SCD", "SRAM pin")


def pin_kind(netlist, inst, pin):
    found = end_class(netlist, inst, pin)
    if found in ("register D", "register SCD"):
        return found
    if found.startswith("SRAM"):
        return "SRAM pin"
    if found == "pad":
        return "output pad"
    return "other"


def hold_chains(netlist):
    """Chains of hold cells: head, members in the order met and end pins."""
    def behind_hold(cell):
        net, seen = netlist.input_net(cell), {cell}
        while net in netlist.driver:
            driver = netlist.driver[net][0]
            if not netlist.is_chain(driver) or driver in seen:
                return False
            if kind_of(driver) == "hold":
                return True
            seen.add(driver)
            net = netlist.input_net(driver)
        return False

    chains = []
    for name in sorted(netlist.master):
        if kind_of(name) != "hold" or not netlist.is_chain(name) or behind_hold(name):
            continue
        cells, _, sinks = netlist.tree(netlist.output_net(name))
        members = [name] + [cell for cell in cells if kind_of(cell) == "hold"]
        chains.append({"head": name, "members": members, "sinks": sinks})
    return chains


def write_chains(netlist, chains, path):
    with open(path, "w") as stream:
        for number, chain in enumerate(chains):
            checks, passes = [], []
            for inst, pin in chain["sinks"]:
                kind = pin_kind(netlist, inst, pin)
                (checks if kind in CHECK_KINDS else passes).append(f"{inst}/{pin}")
            stream.write("\t".join([str(number), chain["head"], " ".join(chain["members"][1:]),
                                     " ".join(checks), " ".join(passes)]) + "\n")


def read_hold_timing(path, chains, scenes):
    """Paths of each chain in each scene: endpoint, slack and member delays."""
    paths = defaultdict(list)
    seen = set()
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5 or fields[0] not in scenes:
                    sys.exit(f"repair_buffers: FAIL, line {number} of {path} is not a path of a known scene")
                scene, chain, endpoint, slack, delays = fields
                seen.add((scene, int(chain)))
                if endpoint == "-":
                    continue
                members = {}
                for item in delays.split():
                    cell, _, delay = item.rpartition("=")
                    members[cell] = float(delay)
                paths[scene, int(chain)].append({"endpoint": endpoint, "slack": float(slack), "delays": members})
    except OSError as error:
        sys.exit(f"repair_buffers: FAIL, cannot read {path}: {error.strerror}")
    except ValueError as error:
        sys.exit(f"repair_buffers: FAIL, {path} holds a value that is no number: {error}")
    missing = [(scene, number) for scene in scenes for number in range(len(chains)) if (scene, number) not in seen]
    if missing:
        sys.exit(f"repair_buffers: FAIL, {path} has no line for {len(missing):,} chain and scene pairs, "
                 f"the first chain {missing[0][1]} in {missing[0][0]}")
    for scene in scenes:
        if not any(paths[scene, number] for number in range(len(chains))):
            sys.exit(f"repair_buffers: FAIL, no hold path through any chain in {scene}, so the scene was not timed")
    return paths


def needed_cells(paths, members, margin):
    """Members that the paths of one scene need, each path's shortfall made up by its largest delays."""
    needed = set()
    for path in paths:
        # A path can also pass the hold cells of a chain further up
        delays = {cell: delay for cell, delay in path["delays"].items() if cell in members}
        short = sum(delays.values()) - path["slack"] + margin
        for cell, delay in sorted(delays.items(), key=lambda item: -item[1]):
            if short <= 0:
                break
            needed.add(cell)
            short -= delay
    return needed


def hold_split(netlist, chains, paths, scenes, margin):
    """End pin kind and need of every hold cell, and the cells that each scene needs."""
    split, scene_need = {}, defaultdict(set)
    for number, chain in enumerate(chains):
        members = set(chain["members"])
        need = {scene: needed_cells(paths[scene, number], members, margin) for scene in scenes}
        func, test = set(), set()
        for scene in scenes:
            scene_need[scene] |= need[scene]
            (test if scene.split("_")[0] in TEST_MODES else func).update(need[scene])
        kinds = Counter(pin_kind(netlist, *sink) for sink in chain["sinks"])
        kind = kinds.most_common(1)[0][0] if kinds else "other"
        for cell in chain["members"]:
            if cell in func:
                split[cell] = (kind, NEEDS[0])
            elif cell in test:
                split[cell] = (kind, NEEDS[1])
            else:
                split[cell] = (kind, NEEDS[3] if func or test else NEEDS[2])
    return split, scene_need


def run_hold_timing(arguments, chains_path, timing_path):
    env = dict(os.environ, HOLD_CHAINS=str(chains_path), HOLD_TIMING=str(timing_path),
               HOLD_MODES=" ".join(HOLD_MODES), HOLD_CORNERS=" ".join(HOLD_CORNERS))
    missing = [name for name in ["FINAL_ODB"] + [f"SDC_{mode.upper()}" for mode in HOLD_MODES]
               + [f"{kind}_{corner.upper()}" for kind in ("LIBS", "SPEF") for corner in HOLD_CORNERS]
               if not env.get(name)]
    if missing:
        sys.exit(f"repair_buffers: FAIL, the timing session needs {', '.join(missing)} in the environment")
    log = Path(timing_path).with_suffix(".log")
    script = Path(__file__).resolve().parent / "hold_modes.tcl"
    with open(log, "w") as stream:
        status = subprocess.run(["openroad", "-no_init", "-threads", str(arguments.threads), "-exit", str(script)],
                                env=env, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0 or not Path(timing_path).is_file():
        tail = log.read_text().splitlines()[-10:]
        sys.exit("\n".join(tail + [f"repair_buffers: FAIL, the timing session ended with {status}, see {log}"]))


def need_table(split):
    count = Counter(split.values())
    rows = [[kind, f"{sum(count[kind, need] for need in NEEDS):,}"] + [f"{count[kind, need]:,}" for need in NEEDS]
            for kind in PIN_KINDS]
    rows.append(["all", f"{len(split):,}"] + [f"{sum(count[kind, need] for kind in PIN_KINDS):,}" for need in NEEDS])
    return table(["end pin", "cells"] + list(NEEDS), rows)


def print_hold_split(netlist, arguments):
    chains = hold_chains(netlist)
    if not chains:
        sys.exit("repair_buffers: FAIL, no hold cell chain in the last stage, so there is nothing to split")
    work = Path(arguments.hold_work)
    work.mkdir(parents=True, exist_ok=True)
    write_chains(netlist, chains, work / "chains.tsv")
    scenes = [f"{mode}_{corner}" for mode in HOLD_MODES for corner in HOLD_CORNERS]
    timing = Path(arguments.hold_timing) if arguments.hold_timing else work / "timing.tsv"
    if not arguments.hold_timing:
        run_hold_timing(arguments, work / "chains.tsv", timing)
    paths = read_hold_timing(timing, chains, scenes)

    # Split at zero slack
    split, scene_need = hold_split(netlist, chains, paths, scenes, 0.0)
    print(f"Hold cells by the end pin they serve and by the modes that need them to keep hold slack "
          f"at 0 ns or more ({len(split):,} cells in {len(chains):,} chains):")
    print()
    print("\n".join(need_table(split)))
    print()
    print("Cells that each mode and corner needs on its own:")
    print()
    rows = [[kind] + [f"{sum(1 for cell in scene_need[scene] if split[cell][0] == kind):,}" for scene in scenes]
            for kind in PIN_KINDS]
    rows.append(["all"] + [f"{len(scene_need[scene]):,}" for scene in scenes])
    print("\n".join(table(["end pin"] + scenes, rows)))
    print()

    # Split at the repairs' margin
    if arguments.hold_margin:
        margin_split, _ = hold_split(netlist, chains, paths, scenes, arguments.hold_margin)
        print(f"The same split with {arguments.hold_margin:g} ns of hold slack kept, as the repairs aim for:")
        print()
        print("\n".join(need_table(margin_split)))
        print()

    if arguments.hold_csv:
        try:
            with open(arguments.hold_csv, "w", newline="") as stream:
                writer = csv.writer(stream)
                writer.writerow(["cell", "master", "end_pin", "need"] + scenes)
                for cell, (kind, need) in sorted(split.items()):
                    writer.writerow([cell, netlist.master[cell], kind, need]
                                    + [int(cell in scene_need[scene]) for scene in scenes])
        except OSError as error:
            sys.exit(f"repair_buffers: FAIL, cannot write {arguments.hold_csv}: {error.strerror}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Count the cells that the layout repairs added, by kind and stage.")
    parser.add_argument("--build", default="build/biwa_cac", help="folder with the stages' DEF files")
    parser.add_argument("--design", default="biwa_cac")
    parser.add_argument("--csv", metavar="FILE", help="write every count to FILE")
    parser.add_argument("--causes", action="store_true", help="name the main causes of each large kind")
    parser.add_argument("--share", type=float, default=10.0,
                        help="share of the last stage's repair cells, in percent, above which a kind's causes are given")
    parser.add_argument("--hold-modes", action="store_true",
                        help="split the hold cells by end pin and by the modes that need them")
    parser.add_argument("--hold-work", default="build/biwa_cac/hold_modes", help="folder for the chains and timing")
    parser.add_argument("--hold-timing", metavar="FILE", help="read the chains' timing from FILE instead of timing them")
    parser.add_argument("--hold-margin", type=float, default=0.1,
                        help="hold slack in ns to keep in a second split, as the repairs do")
    parser.add_argument("--hold-csv", metavar="FILE", help="write each hold cell's end pin and need to FILE")
    parser.add_argument("--threads", type=int, default=4, help="threads of the timing session")
    arguments = parser.parse_args()

    # Kit views and stages
    masters = read_masters(kit_lefs())
    if not masters:
        sys.exit("repair_buffers: FAIL, no LEF view found under PDK_ROOT")

    designs = []
    for label, folder in STAGES:
        path = Path(arguments.build) / folder / f"{arguments.design}.def"
        with_nets = (arguments.causes or arguments.hold_modes) and label == STAGES[-1][0]
        designs.append((label, read_stage(path, with_nets)))
    labels = [label for label, _ in designs]

    # Counts
    rows = stage_counts(designs, masters)
    core_area = {label: core_cell_area(design, masters) for label, design in designs}
    print_tables(rows, labels, core_area)

    if arguments.csv:
        try:
            with open(arguments.csv, "w", newline="") as stream:
                writer = csv.DictWriter(stream, ["kind", "stage", "count", "added", "removed", "resized", "area_um2"])
                writer.writeheader()
                writer.writerows(rows)
        except OSError as error:
            sys.exit(f"repair_buffers: FAIL, cannot write {arguments.csv}: {error.strerror}")

    # Causes on the last stage
    if arguments.causes:
        first_seen = {}
        for label, design in designs:
            for name in design["components"]:
                first_seen.setdefault(name, label)
        print_causes(designs[-1], masters, arguments.share, first_seen)

    # Hold cells by mode
    if arguments.hold_modes:
        print()
        print_hold_split(Netlist(designs[-1][1], masters), arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
