#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Sign-off power by unit, group and core clock
# ============================================================================

import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import kit_lefs, read_masters, table
from repair_buffers import KINDS, REPAIR_KINDS, kind_of

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

TOP_UNITS      = ["u_adc_capture", "u_cmd_fifo", "u_config_regs", "u_host_rx", "u_host_tx", "u_resp_fifo",
                  "u_sample_fifo"]
DATAPATH_PARTS = ["u_dec", "u_heat", "u_lane0", "u_lane1", "u_param", "u_pi", "u_seq"]
DATAPATH_REST  = "u_datapath, rest"
RESET_SYNCS    = "u_rst_* reset synchronizers"
CORE_OWN       = "u_core, own cells"
NO_UNIT        = "logic reaching no unit"
UNIT_ROWS      = (TOP_UNITS[:3] + [f"u_datapath.{part}" for part in DATAPATH_PARTS] + [DATAPATH_REST]
                  + TOP_UNITS[3:] + [RESET_SYNCS, CORE_OWN, NO_UNIT])

CLOCK_ROWS     = ["clock muxes", "clock tree buffers", "clock gates"]

# Forwarded clock outputs stay with their interface; the clock pads are the
# three clock inputs
PAD_ROWS = [
    ("ADC0",                            r"adc0_\w+"),
    ("ADC1",                            r"adc1_\w+"),
    ("host receive",                    r"host_rx_data_\d+"),
    ("host transmit",                   r"host_tx_\w+"),
    ("DAC",                             r"dac_\w+"),
    ("clock pads",                      r"core_clk|adc_clk|host_rx_clk"),
    ("reset, test and scan",            r"rst_n|test_mode|scan_\w+"),
    ("supply, corners and ring fill",   r"(io)?v(dd|ss)_[ns]\d+"),
]
SUPPLY_ROW     = PAD_ROWS[-1][0]

REPAIR_ROWS    = [kind for kind, _ in KINDS]
OTHER_ROWS     = ["host transmit delay", "spare cells", "scan lockup latches", "tie cells", "antenna diodes",
                  "fill"]

SYNTHESIZED    = re.compile(r"_\d+_")
CLOCK_MUX      = re.compile(r"u_core\.u_\w+_clock_mux\..*")
TIE_MASTERS    = ("sg13g2_tiehi", "sg13g2_tielo")
COLUMNS        = ("internal", "switching", "leakage", "total")
GROUPS         = ("clock", "sequential", "combinational", "macro", "pad")


def fail(message):
    sys.exit(f"power_breakdown: FAIL, {message}")


def unit_of(name):
    """Row of a cell by its hierarchical name under u_core."""
    parts = name.split(".")
    if len(parts) < 3 or parts[0] != "u_core":
        return CORE_OWN
    if parts[1] in TOP_UNITS:
        return parts[1]
    if parts[1] == "u_datapath":
        return f"u_datapath.{parts[2]}" if len(parts) > 3 and parts[2] in DATAPATH_PARTS else DATAPATH_REST
    if parts[1].startswith("u_rst_"):
        return RESET_SYNCS
    return CORE_OWN


def pad_row(port):
    for row, pattern in PAD_ROWS:
        if re.fullmatch(pattern, port):
            return "pads", row
    return None


def sram_row(name):
    """Label of an SRAM macro, its wrapper instance with the unit that holds it."""
    wrapper = name.removesuffix(".u_macro")
    owner = unit_of(name)
    owner = "u_core" if owner == CORE_OWN else owner.removeprefix("u_datapath.")
    return "SRAMs", f"{wrapper.split('.')[-1]} ({owner})"


def row_of(name, master, masters):
    """Section and row of one instance; synthesized logic gets its row from the trace."""
    if name.startswith("FILLER_"):
        return "other cells", "fill"
    if name.startswith(("IO_FILL_", "IO_CORNER_")):
        return "pads", SUPPLY_ROW
    if name.startswith("IO_BOND_pad_"):
        return pad_row(name.removeprefix("IO_BOND_pad_"))
    if name.startswith("pad_"):
        return pad_row(name.removeprefix("pad_"))
    if name.startswith("spare_"):
        return "other cells", "spare cells"
    if name.startswith("scan_lockup_"):
        return "other cells", "scan lockup latches"
    if name.startswith(("host_tx_drive_", "host_tx_delay_")):
        return "other cells", "host transmit delay"
    if name.startswith(("ANTENNA_", "sram_diode_")):
        return "other cells", "antenna diodes"
    if masters.get(master, {}).get("class", "").startswith("BLOCK"):
        return sram_row(name)
    if name.startswith(("clkbuf_", "clock_")):
        return "clock network", "clock tree buffers"
    if master.startswith("sg13g2_slgcp"):
        return "clock network", "clock gates"
    if CLOCK_MUX.fullmatch(name):
        return "clock network", "clock muxes"
    kind = kind_of(name)
    if kind in REPAIR_KINDS:
        return "repair cells", kind
    if master.startswith(TIE_MASTERS):
        return "other cells", "tie cells"
    if name.startswith("u_core."):
        return "core units", unit_of(name)
    if SYNTHESIZED.fullmatch(name):
        return "traced", None
    return None


def all_rows(srams):
    rows = [("core units", row) for row in UNIT_ROWS]
    rows += [("SRAMs", row) for row in sorted(srams)]
    rows += [("clock network", row) for row in CLOCK_ROWS]
    rows += [("pads", row) for row, _ in PAD_ROWS]
    rows += [("repair cells", row) for row in REPAIR_ROWS]
    rows += [("other cells", row) for row in OTHER_ROWS]
    return rows


# ----------------------------------------------------------------------------
# Sign-off results of a level
# ----------------------------------------------------------------------------


def read_level(folder):
    folder = Path(folder)
    try:
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {folder / 'report.json'}: {getattr(error, 'strerror', None) or error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        fail(f"{folder / 'report.json'} has no figures")
    wanted = (["power_mw", "period_core_clk_ns", "workload_ns", "workload_energy_nj"]
              + [f"{column}_power_mw" for column in COLUMNS[:3]] + [f"{group}_power_mw" for group in GROUPS])
    missing = [key for key in wanted if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail(f"{folder / 'report.json'} lacks the figure{'s' if len(missing) > 1 else ''} {', '.join(missing)}")
    if figures["period_core_clk_ns"] <= 0:
        fail(f"{folder / 'report.json'} gives a core period of {figures['period_core_clk_ns']} ns")
    return {"folder": folder, "name": report.get("name") or folder.name, "figures": figures,
            "instances": read_instances(folder / "power" / "instances.tsv")}


def read_instances(path):
    """Cell and power in W of each instance of a table in the sign-off command's columns."""
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    try:
        with open(path) as stream:
            first = stream.readline().rstrip("\n").split("\t")
            if first != header:
                fail(f"{path} has columns {', '.join(first)}, not {', '.join(header)}")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                try:
                    if not line.endswith("\n"):
                        raise ValueError("no end of line, so the table is cut short")
                    if len(fields) != 6:
                        raise ValueError(f"{len(fields)} fields")
                    values = tuple(float(field) for field in fields[2:])
                except ValueError as error:
                    fail(f"line {number} of {path} cannot be parsed ({error})")
                if fields[0] in instances:
                    fail(f"{path} lists {fields[0]} twice")
                instances[fields[0]] = (fields[1], values)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not instances:
        fail(f"{path} lists no instance")
    return instances


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBoOdDhH][\w]+|\d+)|(\S)")


def read_netlist(path, masters):
    """Master and the nets of each pin direction of every instance in a flat netlist."""
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the netlist {path}: {getattr(error, 'strerror', None) or error}")
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    if not re.search(r"^\s*module\b", text, re.M) or "endmodule" not in text:
        fail(f"{path} holds no whole module")
    directions = {}
    for master, view in masters.items():
        directions[master] = {re.sub(r"\[\d+\]$", "", pin): way for pin, way in view["pins"].items()}

    instances = {}
    body = text[text.index(";", re.search(r"^\s*module\b", text, re.M).start()) + 1:text.rindex("endmodule")]
    for statement in body.split(";"):
        tokens = [escaped or word or number or mark for escaped, word, number, mark in TOKEN.findall(statement)]
        if not tokens or tokens[0] in ("input", "output", "inout", "wire", "assign"):
            if tokens and tokens[0] == "assign":
                fail(f"{path} has assign statements, which this script does not follow")
            continue
        if len(tokens) < 3 or tokens[2] != "(":
            fail(f"{path} has a statement that cannot be parsed: {' '.join(tokens[:6])}")
        master, name = tokens[0], tokens[1]
        if master not in directions:
            fail(f"no LEF view gives the pins of {master} ({name})")
        inputs, outputs = [], []
        index = 3
        while index < len(tokens) and tokens[index] == ".":
            pin = tokens[index + 1]
            depth = 0
            index += 2
            nets = []
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
                elif token == "[" and nets:
                    nets[-1] += f"[{tokens[index + 1]}]"
                    index += 2
                elif token not in ("{", "}", ",") and not token[0].isdigit():
                    nets.append(token)
                index += 1
            if index < len(tokens) and tokens[index] == ",":
                index += 1
            # Bond pads give their pin no direction and carry no logic
            way = directions[master].get(pin)
            if way is None and directions[master]:
                fail(f"{master} has no pin {pin} in its LEF view ({name})")
            if way == "INPUT":
                inputs += nets
            elif way == "OUTPUT":
                outputs += nets
        if name in instances:
            fail(f"{path} holds {name} twice")
        instances[name] = {"master": master, "inputs": inputs, "outputs": outputs}
    if not instances:
        fail(f"{path} holds no instance")
    return instances


# ----------------------------------------------------------------------------
# Trace of synthesized logic
# ----------------------------------------------------------------------------


def cones(starts, neighbours, passes):
    """Cells reached from each start through cells that pass logic on; loops are cut."""
    found = {}
    opened = set()
    for start in starts:
        stack = [start]
        while stack:
            node = stack[-1]
            if node in found:
                stack.pop()
                continue
            if node not in opened:
                opened.add(node)
                stack.extend(other for other in neighbours[node] if other in passes and other not in opened)
                continue
            stack.pop()
            reached = set()
            for other in neighbours[node]:
                if other in passes:
                    reached |= found.get(other, frozenset())
                else:
                    reached.add(other)
            found[node] = frozenset(reached)
    return found


# A synthesized cell has no hierarchy in its name. It is given the unit whose
# registers, clock gates and SRAMs it drives, followed forward through other
# synthesized and repair cells; with endpoints in several units it goes to
# the unit with the most. A tie goes to the tied unit with the most sources
# in its fan-in cone, and then to the first in the table's order. A cell
# whose cone ends only in pads, clock tree cells or lockup latches takes its
# fan-in's unit instead. An SRAM counts for the unit that holds it.
def trace(netlist, rows):
    """Unit of each synthesized cell, and the rule that decided it."""
    names = list(netlist)
    number = {name: index for index, name in enumerate(names)}
    driver, loads = {}, defaultdict(list)
    for name, cell in netlist.items():
        for net in cell["outputs"]:
            driver[net] = number[name]
        if not name.startswith(("ANTENNA_", "sram_diode_")):
            for net in cell["inputs"]:
                loads[net].append(number[name])
    fanout = [sorted({load for net in netlist[name]["outputs"] for load in loads[net]}) for name in names]
    fanin = [sorted({driver[net] for net in netlist[name]["inputs"] if net in driver}) for name in names]

    synthesized = [number[name] for name in names if rows.get(name) == ("traced", None)]
    passes = set(synthesized) | {number[name] for name in names if (rows.get(name) or ("",))[0] == "repair cells"}

    def unit(index):
        name = names[index]
        section = (rows.get(name) or ("",))[0]
        if section in ("core units", "SRAMs") or (section == "clock network" and name.startswith("u_core.")):
            return unit_of(name)
        return None

    ends = cones(synthesized, fanout, passes)
    starts = cones(synthesized, fanin, passes)
    order = {row: index for index, row in enumerate(UNIT_ROWS)}
    chosen, rules = {}, {}
    for index in synthesized:
        below = Counter(unit(end) for end in ends[index])
        below.pop(None, None)
        above = Counter(unit(start) for start in starts[index])
        above.pop(None, None)
        if len(below) == 1:
            row, rule = next(iter(below)), "fan-out reaches one unit"
        elif below:
            most = max(below.values())
            tied = [row for row, count in below.items() if count == most]
            if len(tied) == 1:
                row, rule = tied[0], "fan-out, most endpoints"
            else:
                row = min(tied, key=lambda row: (-above[row], order[row]))
                rule = "fan-out tie, broken by fan-in" if above[row] > 0 else "fan-out tie, table order"
        elif above:
            row = min(above, key=lambda row: (-above[row], order[row]))
            rule = "no unit in fan-out, fan-in"
        else:
            row, rule = NO_UNIT, "no unit either way"
        chosen[names[index]] = row
        rules[names[index]] = rule
    return chosen, rules


# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------


def breakdown(instances, rows, chosen, label):
    """Cells and power in mW of each row; instances that fit no row are faults."""
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0])
    faults = []
    for name, (master, values) in instances.items():
        row = rows.get(name)
        traced = row == ("traced", None)
        if traced:
            row = ("core units", chosen[name]) if name in chosen else None
        if row is None:
            faults.append(name)
            continue
        entry = sums[row]
        entry[0] += 1
        entry[5] += traced
        for column, value in enumerate(values, 1):
            entry[column] += value * 1e3
    if faults:
        fail(f"{len(faults):,} instances of {label} fit no row, such as {', '.join(sorted(faults)[:5])}")
    return sums


def check_sums(level, sums):
    figures = level["figures"]
    wanted = {"total": figures["power_mw"]}
    wanted.update({column: figures[f"{column}_power_mw"] for column in COLUMNS[:3]})
    faults = []
    for column, figure in wanted.items():
        found = sum(entry[1 + COLUMNS.index(column)] for entry in sums.values())
        if abs(found - figure) > 0.0005:
            faults.append(f"the rows of {level['name']} add up to {found:.4f} mW of {column} power, "
                          f"and report.json gives {figure:.4f} mW")
    if faults:
        fail("; ".join(faults))


PHYSICAL = ("CORE SPACER", "PAD SPACER", "PAD POWER", "COVER")


def check_netlist(level, netlist, masters):
    """The table must list every cell of the netlist, and the netlist every cell but fill, supply and bond pads."""
    listed = level["instances"]
    missing = sorted(name for name in netlist if name not in listed)
    unknown = sorted(name for name in listed.keys() - netlist.keys()
                     if masters.get(listed[name][0], {}).get("class") not in PHYSICAL)
    faults = []
    if missing:
        faults.append(f"{len(missing):,} cells of the netlist are not in {level['name']}'s instances.tsv, "
                      f"such as {', '.join(missing[:3])}")
    if unknown:
        faults.append(f"{len(unknown):,} cells of {level['name']}'s instances.tsv are not in the netlist, "
                      f"such as {', '.join(unknown[:3])}")
    if faults:
        fail("; ".join(faults) + " (the table is incomplete, or the netlist is not the level's layout)")


# ----------------------------------------------------------------------------
# Comparison with the project's power check
# ----------------------------------------------------------------------------

CHECK_GROUPS = {"Sequential": "sequential", "Combinational": "combinational", "Clock": "clock", "Macro": "macro",
                "Pad": "pad", "Total": "total"}


def read_check(folder):
    """Groups of the power check's loop window of power_virus, and its instances when dumped."""
    folder = Path(folder)
    reports = sorted(folder.glob("*_power_virus_loop.power.rpt"))
    if len(reports) != 1:
        fail(f"{folder} holds {len(reports)} loop window reports of power_virus, not one")
    groups = {}
    for line in reports[0].read_text().splitlines():
        words = line.split()
        if words and words[0] in CHECK_GROUPS and len(words) >= 5:
            try:
                groups[CHECK_GROUPS[words[0]]] = [float(word) * 1e3 for word in words[1:5]]
            except ValueError:
                fail(f"{reports[0]} has a line that cannot be parsed: {line}")
    if set(groups) != set(CHECK_GROUPS.values()):
        fail(f"{reports[0]} lacks the groups {', '.join(sorted(set(CHECK_GROUPS.values()) - set(groups)))}")
    dump = reports[0].with_suffix(".instances.tsv")
    log = reports[0].with_name(reports[0].name.replace(".power.rpt", ".power.log"))
    parasitics = None
    if log.is_file():
        found = re.search(r"^parasitics: (.*)$", log.read_text(), re.M)
        parasitics = found.group(1) if found else None
    return {"folder": folder, "report": reports[0], "groups": groups, "parasitics": parasitics,
            "instances": read_instances(dump) if dump.is_file() else None}


def compare(level, check, rows, chosen, order):
    figures = level["figures"]
    lines = []
    for group in GROUPS + ("total",):
        ours = figures["power_mw" if group == "total" else f"{group}_power_mw"]
        theirs = check["groups"][group][3]
        lines.append([group, f"{ours:.3f}", f"{theirs:.3f}", f"{theirs - ours:+.3f}"])
    for column in COLUMNS[:3]:
        ours = figures[f"{column}_power_mw"]
        theirs = check["groups"]["total"][COLUMNS.index(column)]
        lines.append([f"all, {column}", f"{ours:.3f}", f"{theirs:.3f}", f"{theirs - ours:+.3f}"])
    show(f"{level['name']} against the power check's loop window of power_virus ({check['report']}), in mW:",
         ["group", "sign-off", "check", "difference"], lines)
    if check["parasitics"]:
        print(f"The check's parasitics: {check['parasitics']}.")
        print()
    if check["instances"] is None:
        print("The check wrote no instance table (POWER_INSTANCES unset), so only its groups are compared.")
        print()
        return

    # Rows
    theirs = breakdown(check["instances"], rows, chosen, str(check["folder"]))
    ours = breakdown(level["instances"], rows, chosen, level["name"])
    print(f"Instances only in the sign-off table: {len(level['instances'].keys() - check['instances'].keys()):,}; "
          f"only in the check's: {len(check['instances'].keys() - level['instances'].keys()):,}.")
    print()
    lines = []
    for row in order:
        mine, other = ours.get(row, EMPTY), theirs.get(row, EMPTY)
        if abs(other[4] - mine[4]) >= 0.005:
            lines.append([row[1], f"{mine[4]:.3f}", f"{other[4]:.3f}"]
                         + [f"{other[column] - mine[column]:+.3f}" for column in (1, 2, 3, 4)])
    show("Rows whose power differs by 5 uW or more, with the differences (check minus sign-off) in mW:",
         ["row", "sign-off", "check", "internal", "switching", "leakage", "total"], lines)

    # Instances and cells
    by_master = defaultdict(lambda: [0, 0.0])
    changes = []
    for name in level["instances"].keys() & check["instances"].keys():
        master, values = level["instances"][name]
        difference = (check["instances"][name][1][3] - values[3]) * 1e3
        by_master[master][0] += 1
        by_master[master][1] += difference
        changes.append((difference, name, master))
    changes.sort(key=lambda item: -abs(item[0]))
    show("Instances with the largest difference (check minus sign-off) in mW:", ["instance", "cell", "difference"],
         [[name, master, f"{difference:+.4f}"] for difference, name, master in changes[:12]])
    show("Cells with the largest difference summed over their instances, in mW:",
         ["cell", "instances", "difference"],
         [[master, f"{count:,}", f"{difference:+.3f}"]
          for master, (count, difference) in sorted(by_master.items(), key=lambda item: -abs(item[1][1]))[:12]])


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

GROUP_KEYS = [("all", "power_mw")] + [(column, f"{column}_power_mw") for column in COLUMNS[:3]] + \
             [(group, f"{group}_power_mw") for group in GROUPS]
EMPTY      = [0, 0.0, 0.0, 0.0, 0.0, 0]


def show(title, header, lines):
    print(title)
    print()
    print("\n".join(table(header, lines)))
    print()


def print_levels(levels, frequency):
    names = [level["name"] for level in levels]
    lines = [[level["name"], f"{level['figures']['period_core_clk_ns']:g}", f"{mhz:.3f}",
              f"{level['figures']['workload_ns']:,.0f}", f"{level['figures']['power_mw']:.3f}",
              f"{len(level['instances']):,}"] for level, mhz in zip(levels, frequency)]
    show("Levels, with the power over the workload's window as the sign-off command gives it:",
         ["level", "core period ns", "core MHz", "window ns", "power mW", "instances"], lines)
    lines = [[label] + [f"{level['figures'][key]:.3f}" for level in levels] for label, key in GROUP_KEYS]
    show("The command's groups in mW:", ["group"] + names, lines)


def print_rows(levels, sums, order, rules):
    names = [level["name"] for level in levels]
    lines = []
    for section, row in order:
        entries = [level_sums.get((section, row), EMPTY) for level_sums in sums]
        lines.append([section, row, f"{entries[0][0]:,}", f"{entries[0][5]:,}"]
                     + [f"{entry[4]:.3f}" for entry in entries])
    lines.append(["chip", "all", f"{sum(entry[0] for entry in sums[0].values()):,}",
                  f"{sum(entry[5] for entry in sums[0].values()):,}"]
                 + [f"{sum(entry[4] for entry in level_sums.values()):.3f}" for level_sums in sums])
    show("Power of each row in mW, with its cells and the synthesized cells among them that the trace gave it:",
         ["section", "row", "cells", "traced"] + names, lines)
    counts, power = Counter(), Counter()
    for name, rule in rules.items():
        counts[rule] += 1
        power[rule] += levels[0]["instances"][name][1][3] * 1e3 if name in levels[0]["instances"] else 0.0
    show(f"Rules that gave the {len(rules):,} synthesized cells their unit, with their power in {levels[0]['name']}:",
         ["rule", "cells", "mW"], [[rule, f"{count:,}", f"{power[rule]:.3f}"] for rule, count in counts.most_common()])


def split_power(levels, sums, order, frequency):
    """Energy per core cycle in pJ and the parts per cycle and per sample in mW at the lower clock, by row."""
    low, high = sorted(range(2), key=lambda index: frequency[index])
    step = frequency[high] - frequency[low]
    if step < 1.0:
        fail(f"the two levels' core clocks differ by {step:.3f} MHz, too little to split their power")
    targets = [(("groups", label), [level["figures"][key] for level in levels]) for label, key in GROUP_KEYS]
    targets += [(row, [level_sums.get(row, EMPTY)[4] for level_sums in sums]) for row in order]
    split = {}
    lines = []
    for row, powers in targets:
        energy = (powers[high] - powers[low]) / step
        split[row] = (energy * 1e3, energy * frequency[low], powers[low] - energy * frequency[low])
        lines.append([row[1], f"{powers[low]:.3f}", f"{powers[high]:.3f}"] + [f"{value:.3f}" for value in split[row]])
    names = [levels[low]["name"], levels[high]["name"]]
    windows = [level["figures"]["workload_ns"] for level in levels]
    show(f"Power split as P(f) = E f + P0 from {names[0]} ({frequency[low]:.3f} MHz) and {names[1]} "
         f"({frequency[high]:.3f} MHz), with the parts per core cycle (E f) and per sample (P0) at "
         f"{frequency[low]:.3f} MHz; the two windows differ by {100 * abs(windows[0] / windows[1] - 1):.3f}%:",
         ["row", f"{names[0]} mW", f"{names[1]} mW", "E pJ/cycle", "cycle mW", "sample mW"], lines)
    return split


def write_csv(path, levels, sums, order, split):
    names = [level["name"] for level in levels]
    header = ["section", "row", "cells", "traced"]
    header += [f"{name}_{column}_mw" for name in names for column in COLUMNS]
    if split:
        header += ["energy_pj_per_cycle", "cycle_mw", "sample_mw"]
    try:
        with open(path, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(header)
            for label, key in GROUP_KEYS:
                line = ["groups", label, "", ""]
                for level in levels:
                    line += ["", "", "", f"{level['figures'][key]:.6f}"] if label != "all" else \
                            [f"{level['figures'][f'{column}_power_mw']:.6f}" for column in COLUMNS[:3]] + \
                            [f"{level['figures']['power_mw']:.6f}"]
                writer.writerow(line + ([f"{value:.6f}" for value in split[("groups", label)]] if split else []))
            for row in order:
                line = list(row) + [sums[0].get(row, EMPTY)[0], sums[0].get(row, EMPTY)[5]]
                for level_sums in sums:
                    line += [f"{value:.6f}" for value in level_sums.get(row, EMPTY)[1:5]]
                writer.writerow(line + ([f"{value:.6f}" for value in split[row]] if split else []))
    except OSError as error:
        fail(f"cannot write {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Break the sign-off power of one or more levels down by unit.")
    parser.add_argument("levels", nargs="+", help="sign-off output folders with report.json and power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout that the levels signed off")
    parser.add_argument("--csv", metavar="FILE", help="write every row to FILE")
    parser.add_argument("--check-power", metavar="DIR", action="append", default=[],
                        help="output folder of the power check of each level, in the levels' order")
    arguments = parser.parse_args()
    if arguments.check_power and len(arguments.check_power) != len(arguments.levels):
        fail(f"{len(arguments.check_power)} power check folders given for {len(arguments.levels)} levels")

    # Inputs
    levels = [read_level(folder) for folder in arguments.levels]
    checks = [read_check(folder) for folder in arguments.check_power]
    masters = read_masters(kit_lefs())
    if not masters:
        fail("no LEF view found under PDK_ROOT")
    netlist = read_netlist(arguments.netlist, masters)
    for level in levels:
        check_netlist(level, netlist, masters)

    # Rows and trace
    rows = {}
    sources = [level["instances"] for level in levels] + [check["instances"] or {} for check in checks]
    for source in sources:
        for name, (master, _) in source.items():
            if name not in rows:
                rows[name] = row_of(name, master, masters)
    for name, cell in netlist.items():
        if name not in rows:
            rows[name] = row_of(name, cell["master"], masters)
    chosen, rules = trace(netlist, rows)
    order = all_rows({row[1] for row in rows.values() if row and row[0] == "SRAMs"})
    sums = []
    for level in levels:
        sums.append(breakdown(level["instances"], rows, chosen, level["name"]))
        check_sums(level, sums[-1])

    # Tables
    frequency = [1e3 / level["figures"]["period_core_clk_ns"] for level in levels]
    print_levels(levels, frequency)
    print_rows(levels, sums, order, rules)
    split = split_power(levels, sums, order, frequency) if len(levels) == 2 else {}
    for level, check in zip(levels, checks):
        compare(level, check, rows, chosen, order)
    if arguments.csv:
        write_csv(arguments.csv, levels, sums, order, split)
    return 0


if __name__ == "__main__":
    sys.exit(main())
