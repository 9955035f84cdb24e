#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ============================================================================

import argparse
import glob
import os
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION_TARGET    = 0.52
UTILIZATION_TOLERANCE = 0.05
ASPECT_TARGET         = 4.0
ASPECT_TOLERANCE      = 0.10
SITE_HEIGHT_UM        = 3.78
LANDING_PAD_UM        = 20.0
SPARE_PREFIX          = "spare_"

PORT_SIDES = [
    (r"adc_clk|adc[01]_.*",                             "south"),
    (r"core_clk|rst_n|dac_.*|test_mode|scan_.*",        "north"),
    (r"host_rx_.*",                                     "west"),
    (r"host_tx_.*",                                     "east"),
]

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = ["Metal1", "TopMetal1", "TopMetal2"]

ROW_ORIENTATION = {"SOUTH": "FS", "NORTH": "N"}

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------


def kit_lefs():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("PDK_ROOT is not set")
    views = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    paths = glob.glob(os.path.join(views, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"))
    paths += glob.glob(os.path.join(views, "sg13g2_io", "lef", "sg13g2_io.lef"))
    paths += glob.glob(os.path.join(views, "sg13g2_sram", "lef", "*.lef"))
    if os.environ.get("FLOW_HOME"):
        paths += glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "bondpad_*.lef"))
    return paths


def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    pin = None
                    masters[name] = {"class": "", "width": 0.0, "height": 0.0, "pins": {}}
                elif name and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1].rstrip(";")
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:+?]?=\s*(.*)", line)
        if found:
            settings[found.group(1)] = found.group(2).split("#")[0].strip()
    return settings


# ----------------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------------


def read_used_spares(path, caller):
    """Names of the spare cells that a metal-only change uses, one a line, with '#' comments."""
    if path is None:
        return []
    try:
        text = Path(path).read_text()
    except OSError as error:
        sys.exit(f"{caller}: FAIL, cannot read the used spares {path}: {error.strerror}")
    names = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#")[0].split()
        if len(words) > 1:
            sys.exit(f"{caller}: FAIL, {path} line {number} holds more than one name: {line.strip()}")
        if words and words[0] not in names:
            names.append(words[0])
    return names


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------


def statements(path):
    section = None
    words = []
    with open(path) as stream:
        for line in stream:
            if line.lstrip().startswith("#"):
                continue
            for word in line.split():
                if word == ";" or word.endswith(";") and not word.startswith('"'):
                    if word != ";":
                        words.append(word[:-1])
                    if words:
                        if words[0] == "END" and len(words) == 2 and words[1] == section:
                            section = None
                        elif section is None and len(words) == 2 and words[0] in SECTIONS:
                            section = words[0]
                        else:
                            yield section, words
                    words = []
                else:
                    words.append(word)
            if section and words and words[0] == "END" and words[1:] == [section]:
                section = None
                words = []


SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS",
            "FILLS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "SCANCHAINS", "STYLES"}


def plain(name):
    return name.replace("\\", "")


def points(words):
    found = []
    for index, word in enumerate(words):
        if word == "(":
            found.append(words[index + 1:index + 3])
    return found


def wire_layers(words):
    """(layer, length) of each wire path and shape in a routing statement; vias are skipped."""
    found = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("RECT", "POLYGON") and words[index - 1] == "+":
            layer = words[index + 1]
            corners = []
            index += 2
            while index < len(words) and words[index] == "(":
                corners.append((float(words[index + 1]), float(words[index + 2])))
                index += 4
            xs, ys = [x for x, _ in corners], [y for _, y in corners]
            found.append((layer, max(max(xs) - min(xs), max(ys) - min(ys))))
        elif word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words):
            layer = words[index + 1]
            index += 2
            path = []
            while index < len(words) and words[index] != "NEW":
                if words[index] == "+" and words[index + 1] not in ("SHAPE", "STYLE", "MASK"):
                    break
                if words[index] == "(":
                    x = path[-1][0] if words[index + 1] == "*" and path else float(words[index + 1].replace("*", "0"))
                    y = path[-1][1] if words[index + 2] == "*" and path else float(words[index + 2].replace("*", "0"))
                    path.append((x, y))
                    index += 4
                    continue
                index += 1
            if len(path) >= 2:
                found.append((layer, sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(path, path[1:]))))
        else:
            index += 1
    return found


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": {}, "rows": [], "units": 1000.0, "die": None}
    for section, words in statements(path):
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                xs = [float(x) for x, _ in points(words)]
                ys = [float(y) for _, y in points(words)]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                design["rows"].append(words)
        elif section == "COMPONENTS" and words[0] == "-":
            component = {"master": words[2], "place": None, "orient": None, "status": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    component["status"] = word
                    component["place"] = (float(words[index + 2]), float(words[index + 3]))
                    component["orient"] = words[index + 5]
            design["components"][plain(words[1])] = component
        elif section == "PINS" and words[0] == "-":
            pin = {"net": None, "place": None, "use": "SIGNAL"}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = plain(words[index + 1])
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["place"] = (float(words[index + 2]), float(words[index + 3]))
            design["pins"][plain(words[1])] = pin
        elif section in ("NETS", "SPECIALNETS") and words[0] == "-":
            ends = []
            index = 2
            while index < len(words) and words[index] == "(":
                ends.append((plain(words[index + 1]), plain(words[index + 2])))
                index += 4
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            if section == "SPECIALNETS" and use in ("POWER", "GROUND"):
                design["special"][plain(words[1])] = wire_layers(words[index:])
            else:
                net = design["nets"].setdefault(plain(words[1]), {"ends": [], "layers": []})
                net["ends"] += ends
                net["layers"] += wire_layers(words[index:])
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------


def box_of(design, masters, name):
    component = design["components"][name]
    master = masters[component["master"]]
    units = design["units"]
    width, height = master["width"] * units, master["height"] * units
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["place"]
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def core_box(design):
    boxes = []
    height = SITE_HEIGHT_UM * design["units"]
    for words in design["rows"]:
        x, y = float(words[3]), float(words[4])
        count = int(words[words.index("DO") + 1]) if "DO" in words else 1
        step = float(words[words.index("STEP") + 1]) if "STEP" in words else 0.0
        boxes.append((x, y, x + count * step, y + height))
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------


# A reStructuredText simple table, as lines, with each column as wide as its
# widest cell; the report scripts share it
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def check_settings(settings):
    target = float(settings.get("CORE_UTIL_TARGET", "nan"))
    report("settings/utilization", abs(target - UTILIZATION_TARGET) < 1e-6,
           f"CORE_UTIL_TARGET is {settings.get('CORE_UTIL_TARGET')}, the target {UTILIZATION_TARGET}")
    aspect = float(settings.get("CORE_ASPECT", "nan"))
    report("settings/aspect", abs(aspect - ASPECT_TARGET) < 1e-6,
           f"CORE_ASPECT is {settings.get('CORE_ASPECT')}, the target {ASPECT_TARGET}")
    low, high = settings.get("MIN_ROUTING_LAYER", ""), settings.get("MAX_ROUTING_LAYER", "")
    report("settings/layers", low in SIGNAL_LAYERS and high in SIGNAL_LAYERS,
           f"signals routed on {low} to {high}, within Metal1 to Metal5")
    halo = float(settings.get("MACRO_HALO", "0") or 0)
    report("settings/halo", halo > 0, f"MACRO_HALO is {halo} um")


def check_utilization(design, masters, core, routed=False):
    units = design["units"]
    area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        kind = master["class"]
        if kind.startswith("BLOCK") or kind.startswith("CORE") and kind != "CORE SPACER":
            area += master["width"] * master["height"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    utilization = area / core_area
    if routed:
        # The tree, repair, antenna diodes and hold buffers add to the
        # placed figure, and the starting target no longer applies.
        print(f"NOTE utilization: {100 * utilization:.1f}% of a {core_area / 1e6:.3f} mm2 core, "
              f"cells and macros without fill cells")
        return
    report("utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
           f"{100 * utilization:.1f}% of a {core_area / 1e6:.3f} mm2 core, target {100 * UTILIZATION_TARGET:.0f}% "
           f"within {100 * UTILIZATION_TOLERANCE:.0f} points")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    report("aspect", abs(aspect / ASPECT_TARGET - 1.0) <= ASPECT_TOLERANCE, f"core is {aspect:.2f}:1, target {ASPECT_TARGET:g}:1")


def macros_of(design, masters):
    return [name for name, component in design["components"].items()
            if masters[component["master"]]["class"].startswith("BLOCK") and component["place"]]


def check_macros(design, masters, settings, core):
    macros = macros_of(design, masters)
    halo = float(settings.get("MACRO_HALO", "0") or 0) * design["units"]
    keep_outs = {name: grown(box_of(design, masters, name), halo) for name in macros}
    intruders = []
    for name, component in design["components"].items():
        if not masters[component["master"]]["class"].startswith("CORE") or not component["place"]:
            continue
        box = box_of(design, masters, name)
        for macro, keep_out in keep_outs.items():
            if overlap(box, keep_out):
                intruders.append(f"{name} in {macro}")
    report("keep_outs", not intruders, f"{len(intruders)} cells inside a macro keep-out of {halo / design['units']:g} um"
           + (": " + ", ".join(intruders[:5]) if intruders else ""))

    outside = []
    for name in macros:
        box = box_of(design, masters, name)
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            outside.append(name)
    report("macros_in_core", not outside, f"{len(outside)} of {len(macros)} macros outside the core" + (": " + ", ".join(outside) if outside else ""))

    middle = (core[1] + core[3]) / 2.0
    wrong = []
    placed = 0
    for row, orient in ROW_ORIENTATION.items():
        for side in ("WEST", "EAST"):
            for wrapper in settings.get(f"MACROS_{row}_{side}", "").split():
                found = [name for name in macros if re.search(rf"(^|[./]){re.escape(wrapper)}[./]", name)]
                if len(found) != 1:
                    wrong.append(f"{wrapper} matches {len(found)} macros")
                    continue
                component = design["components"][found[0]]
                box = box_of(design, masters, found[0])
                in_row = box[1] < middle if row == "SOUTH" else box[3] > middle
                if component["orient"] != orient or not in_row:
                    wrong.append(f"{wrapper} is {component['orient']} in the {'south' if box[1] < middle else 'north'} half")
                placed += 1
    report("orientation", not wrong and placed > 0,
           f"{placed} row macros, south row FS (MX) and north row N (R0)" + (": " + ", ".join(wrong) if wrong else ""))


def pad_on_port(design, masters, port):
    net = design["pins"].get(port, {}).get("net")
    return next((inst for inst, pin in design["nets"].get(net, {"ends": []})["ends"]
                 if pin == "pad" and inst in design["components"]
                 and masters[design["components"][inst]["master"]]["class"].startswith("PAD")), None)


def pin_nets(design):
    """Net on each pin of each instance."""
    pins = {}
    for net, body in design["nets"].items():
        for inst, pin in body["ends"]:
            if inst != "PIN":
                pins.setdefault(inst, {})[pin] = net
    return pins


def check_sides(design, masters):
    die = design["die"]
    wrong = []
    ports = {port: pin for port, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for port, pin in ports.items():
        place = pin["place"]
        if place is None:
            pad = pad_on_port(design, masters, port)
            if pad is None:
                wrong.append(f"{port} has no place and no pad")
                continue
            box = box_of(design, masters, pad)
            place = ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
        gaps = {"west": place[0] - die[0], "east": die[2] - place[0], "south": place[1] - die[1], "north": die[3] - place[1]}
        side = min(gaps, key=gaps.get)
        expected = next((want for pattern, want in PORT_SIDES if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", port))), None)
        if expected != side:
            wrong.append(f"{port} on the {side} side" + (f", not {expected}" if expected else ", in no port group"))
    report("pad_sides", not wrong and ports, f"{len(ports)} ports by group" + (": " + ", ".join(wrong[:8]) if wrong else ""))


def walk_chain(design):
    """Chain elements from scan_in on, whether the walk reached scan_out, and why it stopped if not."""
    scan_flops = {name for name, component in design["components"].items()
                  if component["master"].startswith("sg13g2_sdf")}
    sinks = {}
    for net, body in design["nets"].items():
        sinks[net] = [(inst, pin) for inst, pin in body["ends"] if inst != "PIN"]
    outputs = pin_nets(design)

    start = design["pins"].get("scan_in", {}).get("net")
    end = design["pins"].get("scan_out", {}).get("net")
    end_input = next((outputs[inst].get("c2p") for inst, pin in design["nets"].get(end, {"ends": []})["ends"]
                      if pin == "pad" and inst in outputs), None)

    def onward(net, seen):
        """Chain elements that a net reaches through pads, buffers and inverters."""
        found = []
        waiting = [net]
        while waiting:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in sinks.get(current, []):
                master = design["components"][inst]["master"]
                if inst in scan_flops and pin == "SCD" or master.startswith(("sg13g2_dllrq", "sg13g2_dlhq")) and pin == "D":
                    found.append(inst)
                elif master.startswith("sg13g2_IOPadOut") and pin == "c2p":
                    if outputs.get(inst, {}).get("pad") == end:
                        found.append(inst)
                elif re.match(r"sg13g2_(buf|inv|dlygate)", master) and pin == "A" or master == "sg13g2_IOPadIn" and pin == "pad":
                    for out_pin, out_net in outputs.get(inst, {}).items():
                        if out_pin in ("X", "Y", "p2c"):
                            waiting.append(out_net)
                elif master.startswith("sg13g2_and2_") and pin == "A" and end_input \
                        and outputs.get(inst, {}).get("X") == end_input:
                    waiting.append(end_input)
        return found

    order = []
    net = start
    seen = set()
    ended = False
    fault = ""
    while net and not ended:
        found = onward(net, seen)
        if len(found) != 1:
            fault = f"the chain {'forks' if found else 'stops'} after {order[-1] if order else 'scan_in'}"
            break
        inst = found[0]
        if inst in order:
            fault = f"the chain loops at {inst}"
            break
        if design["components"][inst]["master"].startswith("sg13g2_IOPadOut"):
            ended = True
            break
        order.append(inst)
        pins = outputs.get(inst, {})
        net = pins.get("Q", pins.get("Q_N"))
    return order, ended, fault


def check_chain(design, masters, used=()):
    flops = {name for name, component in design["components"].items()
             if re.match(r"sg13g2_s?df", component["master"])}

    # Spare flip-flops are walked like the others, so that one stitched in
    # by mistake shows as such, but they are counted apart. One that a
    # metal-only change uses, and lists, is a design flop and must be on the
    # chain.
    spares = {name for name in flops if name.startswith(SPARE_PREFIX) and name not in used}
    used_flops = sorted(flops & set(used) - spares)
    flops -= spares
    order, ended, fault = walk_chain(design)
    on_chain = flops & set(order)
    missing = sorted(flops - on_chain)
    stitched = sorted(spares & set(order))
    detail = f"{len(on_chain)} of {len(flops)} flops from scan_in to scan_out"
    if spares:
        detail += f"; {len(spares)} spare flip-flops counted apart"
    if used_flops:
        detail += f"; used spares among the flops: {', '.join(used_flops)}"
    if fault:
        detail += f"; {fault}"
    if missing:
        detail += f"; off the chain: {', '.join(missing[:5])}" + (" and more" if len(missing) > 5 else "")
    if stitched:
        detail += f"; spares on the chain: {', '.join(stitched[:5])}" + (" and more" if len(stitched) > 5 else "")
    report("scan_chain", ended and not missing and not stitched and not fault, detail)
    return order, ended


def check_scan_out_gate(design, masters, order, ended):
    """The scan_out pad input must come from an AND of the chain's last flop and test_mode."""
    pins = pin_nets(design)
    drivers = {}
    for inst, nets in pins.items():
        for pin, net in nets.items():
            if masters[design["components"][inst]["master"]]["pins"].get(pin) == "OUTPUT":
                drivers.setdefault(net, []).append((inst, pin))

    def source(net):
        """Driver of a net behind buffers and inverters, whether it is inverted, and the cells passed."""
        passed = []
        inverted = False
        while len(drivers.get(net, [])) == 1:
            inst, pin = drivers[net][0]
            master = design["components"][inst]["master"]
            if not re.match(r"sg13g2_(buf|inv|dlygate)", master) or inst in passed:
                return inst, pin, inverted, passed
            inverted ^= master.startswith("sg13g2_inv")
            passed.append(inst)
            net = pins[inst].get("A")
        return None, None, inverted, passed

    out_pad = pad_on_port(design, masters, "scan_out")
    test_pad = pad_on_port(design, masters, "test_mode")
    if out_pad is None or test_pad is None:
        report("scan_out_gate", False, f"no pad on {'scan_out' if out_pad is None else 'test_mode'}")
        return

    c2p = pins.get(out_pad, {}).get("c2p")
    driving = drivers.get(c2p, [])
    if len(driving) != 1:
        report("scan_out_gate", False, f"the scan_out pad input has {len(driving)} drivers")
        return
    gate, _ = driving[0]
    component = design["components"][gate]
    if not re.fullmatch(r"sg13g2_and2_\d+", component["master"]):
        report("scan_out_gate", False, f"the scan_out pad input is driven by {gate} ({component['master']}), "
                                       f"not by an AND gate")
        return

    # The chain side must be the last flop that the walk reached, or any
    # design scan flop where the walk broke off, which scan_chain reports
    last = order[-1] if ended and order else None
    found = {}
    faults = []
    for pin in ("A", "B"):
        inst, out, inverted, passed = source(pins[gate].get(pin))
        on_flop = inst is not None and out == "Q" and not inst.startswith(SPARE_PREFIX) \
            and design["components"][inst]["master"].startswith("sg13g2_sdf")
        if (inst, out) == (test_pad, "p2c") and not inverted:
            found["test_mode"] = passed
        elif on_flop and not inverted and (last is None or inst == last):
            found["chain"] = (inst, passed)
        else:
            faults.append(f"input {pin} comes from " + (f"{inst} {out}" if inst else "no single driver")
                          + (", inverted" if inverted else ""))
    if "test_mode" not in found:
        faults.append("no input from the test_mode pad")
    if "chain" not in found:
        faults.append(f"no input from the chain's last flop {last}" if last else "no input from a scan flop")
    if component["status"] not in ("PLACED", "FIXED"):
        faults.append("the gate is not placed")
    detail = f"{gate} ({component['master']})"
    if faults:
        report("scan_out_gate", False, f"{detail}: {'; '.join(faults)}")
        return
    flop, buffers = found["chain"]
    report("scan_out_gate", True,
           f"{detail} drives the scan_out pad from {flop} Q through {len(buffers)} buffers and from the "
           f"test_mode pad through {len(found['test_mode'])} buffers")


def check_layers(design):
    wrong = sorted({layer for body in design["nets"].values() for layer, _ in body["layers"] if layer not in SIGNAL_LAYERS})
    routed = sum(1 for body in design["nets"].values() if body["layers"])
    report("signal_layers", not wrong, f"{routed} routed signal nets" + (f", wires on {', '.join(wrong)}" if wrong else ", all on Metal1 to Metal5"))
    # Stacked vias leave short fill between their landing pads on the lower
    # layers, which is allowed. Anything longer is a supply stripe.
    limit = LANDING_PAD_UM * design["units"]
    wrong = sorted({f"{net} on {layer}" for net, wires in design["special"].items() for layer, length in wires
                    if layer not in SUPPLY_LAYERS and length > limit})
    wrong += [f"{net} without {layer}" for net in ("VDD", "VSS") for layer in SUPPLY_LAYERS[1:]
              if layer not in [on for on, _ in design["special"].get(net, [])]]
    report("supply_layers", not wrong,
           f"{len(design['special'])} supply nets" + (f": {', '.join(wrong)}" if wrong else ", straps on TopMetal1 and TopMetal2 only"))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/config.mk")
    parser.add_argument("--routed", action="store_true",
                        help="a routed DEF: utilization is reported, not held to the starting target")
    parser.add_argument("--used-spares", metavar="FILE",
                        help="spare cells that a metal-only change uses, one a line; the spare "
                             "flip-flops among them are design flops on the chain")
    arguments = parser.parse_args()
    used = read_used_spares(arguments.used_spares, "check_floorplan")

    masters = read_masters(kit_lefs())
    settings = read_settings(arguments.settings)
    design = read_def(arguments.def_file)
    unknown = sorted({component["master"] for component in design["components"].values() if component["master"] not in masters})
    if unknown:
        sys.exit(f"no LEF view for {', '.join(unknown)}")
    core = core_box(design)
    if design["die"] is None or core is None:
        sys.exit(f"{arguments.def_file} has no die area or no rows")

    check_settings(settings)
    check_utilization(design, masters, core, arguments.routed)
    check_macros(design, masters, settings, core)
    check_sides(design, masters)
    order, ended = check_chain(design, masters, used)
    check_scan_out_gate(design, masters, order, ended)
    check_layers(design)
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
