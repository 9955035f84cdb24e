#!/usr/bin/env python3
# ============================================================================
# check_spares.py
# Spare cell clusters of the final layout
# ============================================================================

import argparse
import math
import os
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import box_of, kit_lefs, read_def, read_masters, read_settings, read_used_spares

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

PREFIX             = "spare_"
TIE_FANOUT         = 8
FLOP_REACH_UM      = 150.0
PLACE_TOLERANCE_UM = 0.005
CLOCK_PORT         = "core_clk"
FLOP_MASTER        = re.compile(r"sg13g2_s?df")
CLOCK_PATH_PINS    = ("A", "A0", "CLK", "pad")

# The placement report may give the database's names of orientations
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------


def numbers(settings, key, kind, count):
    words = settings.get(key, "").split()
    try:
        values = [kind(word) for word in words]
    except ValueError:
        values = []
    if len(values) != count:
        sys.exit(f"check_spares: FAIL, {key} is '{settings.get(key, '')}', not {count} numbers")
    return values


def read_recipe(settings):
    recipe = []
    for entry in settings.get("SPARE_RECIPE", "").split():
        found = re.fullmatch(r"(\w+):(\w+):(\d+)", entry)
        if not found:
            sys.exit(f"check_spares: FAIL, SPARE_RECIPE entry '{entry}' is not role:master:count")
        recipe.append((found.group(1), found.group(2), int(found.group(3))))
    if not recipe or not any(role == "tie" for role, _, _ in recipe):
        sys.exit("check_spares: FAIL, SPARE_RECIPE is empty or has no tie cells")
    return recipe


def read_placement(path):
    placement = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5:
            sys.exit(f"check_spares: FAIL, {path} has a line that is not name, master, x, y, orientation: {line}")
        placement[words[0]] = (words[1], float(words[2]), float(words[3]), ORIENTATIONS.get(words[4], words[4]))
    return placement


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

results = []


def report(name, faults, detail):
    results.append(not faults)
    print(f"{'FAIL' if faults else 'PASS'} {name}: {detail}")
    for fault in faults[:12]:
        print(f"    {fault}")
    if len(faults) > 12:
        print(f"    and {len(faults) - 12} more")


# ----------------------------------------------------------------------------
# Netlist views
# ----------------------------------------------------------------------------


def pin_nets(design):
    nets = {}
    for net, body in design["nets"].items():
        for inst, pin in body["ends"]:
            if inst != "PIN":
                nets[(inst, pin)] = net
    return nets


def direction(masters, design, inst, pin):
    return masters[design["components"][inst]["master"]]["pins"].get(pin, "")


def clock_port(design, masters, on_net, net):
    """Port whose functional clock reaches a net, through buffers, gates and mux data inputs 0."""
    seen = set()
    while net and net not in seen:
        seen.add(net)
        ends = design["nets"][net]["ends"]
        ports = [pin for inst, pin in ends if inst == "PIN"]
        if ports:
            return ports[0]
        drivers = [inst for inst, pin in ends
                   if inst in design["components"] and direction(masters, design, inst, pin) == "OUTPUT"]
        if len(drivers) != 1:
            return None
        net = next((on_net[(drivers[0], pin)] for pin in CLOCK_PATH_PINS if (drivers[0], pin) in on_net), None)
    return None


def uses_of(design, masters, on_net, name, cluster, role, index, ties):
    """Pins by which a metal-only change uses a spare: an input off its cluster's tie nets, or an
    output, diode pin or tie net that reaches beyond the cluster."""
    found = []
    for pin, kind in sorted(masters[design["components"][name]["master"]]["pins"].items()):
        net = on_net.get((name, pin))
        if net is None:
            continue
        ends = design["nets"][net]["ends"]
        if role == "tie":
            outside = [inst for inst, _ in ends if inst == "PIN" or not inst.startswith(f"{PREFIX}{cluster}_")]
            if kind == "OUTPUT" and (net != f"{PREFIX}{cluster}_low{index}" or outside):
                found.append(f"{pin} on {net}")
        elif kind == "INPUT" and role != "diode":
            own = re.fullmatch(rf"{PREFIX}{cluster}_low(\d+)", net)
            if not (role == "flop" and pin == "CLK") and not (own and int(own.group(1)) < ties):
                found.append(f"{pin} on {net}")
        elif (kind == "OUTPUT" or role == "diode" and kind == "INPUT") and len(ends) > 1:
            found.append(f"{pin} on {net}")
    return found


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Hold the spare cell clusters of a layout to the recipe and grid.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/config.mk")
    parser.add_argument("--placement", help="spare_cells.rpt written when the spares were placed")
    parser.add_argument("--synth-cells", type=int, required=True, help="cell count of the synthesized netlist")
    parser.add_argument("--used-spares", metavar="FILE",
                        help="spare cells that a metal-only change uses, one a line; they are counted apart, "
                             "and a used spare that the list does not name, or a named one unused, fails")
    arguments = parser.parse_args()
    listing = arguments.used_spares
    listed = read_used_spares(listing, "check_spares")

    for path in (arguments.def_file, arguments.settings):
        if not Path(path).is_file():
            sys.exit(f"check_spares: FAIL, {path} is missing")
    settings = read_settings(arguments.settings)

    # SPARE_CELLS is assigned with ?= in the settings, so a value from the
    # make command line, which make passes on in the environment, wins.
    enabled = os.environ.get("SPARE_CELLS", settings.get("SPARE_CELLS", ""))
    if enabled not in ("0", "1"):
        sys.exit(f"check_spares: FAIL, SPARE_CELLS is '{enabled}', not 0 or 1")

    masters = read_masters(kit_lefs())
    design = read_def(arguments.def_file)
    components = design["components"]
    units = design["units"]
    unknown = sorted({component["master"] for component in components.values() if component["master"] not in masters})
    if unknown:
        sys.exit(f"check_spares: FAIL, no LEF view for {', '.join(unknown)}")
    spares = sorted(name for name in components if name.startswith(PREFIX))

    # Design built without spares
    if enabled == "0":
        report("no_spares", [f"{name} {components[name]['master']}" for name in spares],
               f"SPARE_CELLS is 0, {len(spares)} instances named {PREFIX}*")
        if listing:
            report("used", [f"{name} is in {listing} but not in the layout" for name in listed
                            if name not in components], f"{len(listed)} spare cells in {listing}")
        return finish()

    recipe = read_recipe(settings)
    origin = numbers(settings, "SPARE_ORIGIN", float, 2)
    pitch = numbers(settings, "SPARE_PITCH", float, 2)
    columns, rows = numbers(settings, "SPARE_GRID", int, 2)
    ties = next(count for role, _, count in recipe if role == "tie")
    if not arguments.placement or not Path(arguments.placement).is_file():
        sys.exit(f"check_spares: FAIL, the placement report {arguments.placement or ''} is missing")
    placement = read_placement(arguments.placement)

    # Expected instances
    centres = {}
    for row in range(rows):
        for column in range(columns):
            centres[f"{row * columns + column:02d}"] = (origin[0] + column * pitch[0], origin[1] + row * pitch[1])
    expected = {}
    for cluster in centres:
        for role, master, count in recipe:
            for index in range(count):
                expected[f"{PREFIX}{cluster}_{role}{index}"] = (cluster, role, master)

    present = [name for name in sorted(expected) if name in components
               and components[name]["master"] == expected[name][2]]
    on_net = pin_nets(design)

    # Spares that a metal-only change uses. Those that the list names are
    # counted apart from the remaining ones, and each check below holds the
    # remaining ones alone to the rules of unused spares.
    uses = {}
    for name in present:
        cluster, role, _ = expected[name]
        index = int(name[len(f"{PREFIX}{cluster}_{role}"):] or 0)
        found = uses_of(design, masters, on_net, name, cluster, role, index, ties)
        if found:
            uses[name] = found
    taken = [name for name in present if name in uses and name in listed] if listing else []
    column = lambda value: f" {value:>5}" if listing else ""

    # Counts by type
    print(f"{'role':<8} {'master':<22} {'each':>5} {'expected':>9} {'found':>6}{column('used')} {'area um2':>10}")
    faults = []
    total_found = 0
    total_area = 0.0
    for role, master, count in recipe:
        names = [name for name, (_, own_role, _) in expected.items() if own_role == role]
        found = [name for name in names if name in components and components[name]["master"] == master
                 and name not in taken]
        area = len(found) * masters[master]["width"] * masters[master]["height"] if master in masters else 0.0
        total_found += len(found)
        total_area += area
        print(f"{role:<8} {master:<22} {count:>5} {len(names):>9} {len(found):>6}"
              f"{column(sum(1 for name in taken if expected[name][1] == role))} {area:>10.1f}")
        for name in names:
            if name not in components:
                faults.append(f"{name} missing")
            elif components[name]["master"] != master:
                faults.append(f"{name} is {components[name]['master']}, not {master}")
    print(f"{'total':<8} {'':<22} {len(expected) // len(centres):>5} {len(expected):>9} {total_found:>6}"
          f"{column(len(taken))} {total_area:>10.1f}")
    share = 100.0 * total_found / arguments.synth_cells if arguments.synth_cells else float("nan")
    print(f"{total_found} spare cells {'remaining ' if listing else ''}in {len(centres)} clusters, {share:.2f}% "
          f"of the {arguments.synth_cells:,} synthesized cells")
    for name in taken:
        print(f"used {name:<20} {components[name]['master']:<22} {', '.join(uses[name])}")
    faults += [f"{name} {components[name]['master']} is not in the recipe or grid" for name in spares
               if name not in expected]
    report("counts", faults, f"{total_found} of {len(expected)} spare cells of the recipe"
           + (f" remaining and {len(taken)} used" if listing else "") + f", {columns} x {rows} clusters")

    # The list of used spares against their use
    if listing:
        faults = [f"{name} is not in {listing} but used: {', '.join(found)}" for name, found in uses.items()
                  if name not in listed]
        for name in listed:
            if name not in components:
                faults.append(f"{name} is in {listing} but not in the layout")
            elif name not in present:
                faults.append(f"{name} in {listing} is {components[name]['master']}, not a spare cell of the "
                              f"recipe and grid")
            elif name not in uses:
                faults.append(f"{name} is in {listing} but not used")
        report("used", faults, f"{len(taken)} used spare cells, as {listing} lists"
               + (f": {', '.join(taken)}" if taken else ""))

    # Placement against the report
    faults = []
    for name in present:
        component = components[name]
        if component["status"] != "FIXED":
            faults.append(f"{name} is {component['status'] or 'unplaced'}, not FIXED")
        if name not in placement:
            faults.append(f"{name} has no line in {arguments.placement}")
            continue
        master, x, y, orient = placement[name]
        place = (component["place"][0] / units, component["place"][1] / units) if component["place"] else None
        if master != component["master"]:
            faults.append(f"{name} is {master} in the report, {component['master']} in the layout")
        if place is None or max(abs(place[0] - x), abs(place[1] - y)) > PLACE_TOLERANCE_UM \
                or orient != component["orient"]:
            where = f"({place[0]:.3f}, {place[1]:.3f}) {component['orient']}" if place else "nowhere"
            faults.append(f"{name} moved from ({x:.3f}, {y:.3f}) {orient} in the report to {where}")
    stray = sorted(name for name in placement if name not in expected)
    faults += [f"{name} in the report is not in the recipe or grid" for name in stray]
    report("placement", faults, f"{len(present)} spare cells against {arguments.placement}, "
           f"FIXED at the place and orientation given")

    # Tie nets
    faults = []
    loads = {}
    for cluster in centres:
        for index in range(ties):
            tie = f"{PREFIX}{cluster}_tie{index}"
            net = f"{PREFIX}{cluster}_low{index}"
            if tie not in present or tie in taken:
                continue
            if on_net.get((tie, "L_LO")) != net:
                faults.append(f"{tie} drives {on_net.get((tie, 'L_LO'), 'no net')}, not {net}")
                continue
            others = [(inst, pin) for inst, pin in design["nets"][net]["ends"] if (inst, pin) != (tie, "L_LO")]
            loads[net] = len(others)
            outside = [f"{inst}/{pin}" for inst, pin in others
                       if not inst.startswith(f"{PREFIX}{cluster}_") or inst == "PIN"]
            if outside:
                faults.append(f"{net} reaches outside cluster {cluster}: {', '.join(outside[:4])}")
            if len(others) > TIE_FANOUT:
                faults.append(f"{net} drives {len(others)} pins, over the fanout limit of {TIE_FANOUT}")
    report("tie_nets", faults, f"{len(loads)} tie nets, held to their own cluster and {TIE_FANOUT} pins each")

    # Inputs on their own cluster's tie nets
    faults = []
    tied = 0
    for name in present:
        cluster, role, master = expected[name]
        if role in ("tie", "diode"):
            continue
        for pin, kind in sorted(masters[master]["pins"].items()):
            if kind != "INPUT" or role == "flop" and pin == "CLK":
                continue
            net = on_net.get((name, pin))
            if name in taken:
                # A used spare's inputs go where the change takes them, but none is left open
                if net is None:
                    faults.append(f"{name}/{pin} on no net, in a used spare")
                continue
            own = re.fullmatch(rf"{PREFIX}{cluster}_low(\d+)", net or "")
            if own and int(own.group(1)) < ties:
                tied += 1
            else:
                faults.append(f"{name}/{pin} on {net or 'no net'}, not on its cluster's tie net")
    report("inputs", faults, f"{tied} input pins on their own cluster's tie nets")

    # Open outputs and diode pins
    faults = []
    for name in present:
        _, role, master = expected[name]
        if role == "tie" or name in taken:
            continue
        for pin, kind in sorted(masters[master]["pins"].items()):
            if kind != "OUTPUT" and not (role == "diode" and kind == "INPUT"):
                continue
            net = on_net.get((name, pin))
            if net and len(design["nets"][net]["ends"]) > 1:
                faults.append(f"{name}/{pin} on {net}, which has {len(design['nets'][net]['ends']) - 1} other pins")
    report("outputs", faults, "outputs and diode pins open")

    # Flip-flop clocks on the core clock tree
    # A used one may have moved to a leaf of another domain, and must be on a
    # clock port's tree still.
    faults = []
    clocked = 0
    used_clocks = []
    for name in present:
        if expected[name][1] != "flop":
            continue
        net = on_net.get((name, "CLK"))
        port = clock_port(design, masters, on_net, net) if net else None
        if name in taken:
            if port is None:
                faults.append(f"{name}/CLK on {net or 'no net'}, which is clocked from no port, in a used spare")
            used_clocks.append(f"{name} on {port or 'no port'}")
        elif port != CLOCK_PORT:
            faults.append(f"{name}/CLK on {net or 'no net'}, which is clocked from {port or 'no port'}, not {CLOCK_PORT}")
        else:
            clocked += 1
    report("clocks", faults, f"{clocked} spare flip-flops on {CLOCK_PORT} tree leaves"
           + (f"; used: {', '.join(used_clocks)}" if used_clocks else ""))

    # Clusters and their reach
    macros = {name: box_of(design, masters, name) for name, component in components.items()
              if masters[component["master"]]["class"].startswith("BLOCK") and component["place"]}
    print(f"{'cluster':<8} {'grid centre um':>16} {'placed centre um':>18} {'cells':>7} {'spread um':>10}  tie loads")
    placed_centres = []
    for cluster, (x, y) in centres.items():
        members = [name for name in present if expected[name][0] == cluster and name not in taken]
        boxes = [box_of(design, masters, name) for name in members if components[name]["place"]]
        middles = [((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units) for box in boxes]
        each = sum(1 for entry in expected.values() if entry[0] == cluster)
        if middles:
            centre = (sum(p[0] for p in middles) / len(middles), sum(p[1] for p in middles) / len(middles))
            spread = max(math.hypot(p[0] - x, p[1] - y) for p in middles)
            placed_centres.append(centre)
            placed = f"{centre[0]:8.1f} {centre[1]:8.1f}"
        else:
            spread = float("nan")
            placed = f"{'none':>17}"
        tie_loads = " ".join(str(loads.get(f"{PREFIX}{cluster}_low{index}", "-")) for index in range(ties))
        covered = [macro for macro, box in macros.items()
                   if box[0] <= x * units <= box[2] and box[1] <= y * units <= box[3]]
        used_here = [name for name in taken if expected[name][0] == cluster]
        print(f"{cluster:<8} {x:8.1f} {y:7.1f} {placed:>18} {len(members):>3}/{each:<3} {spread:>10.1f}  {tie_loads}"
              + (f"  (grid centre on {covered[0]})" if covered else "")
              + (f"  used: {', '.join(used_here)}" if used_here else ""))

    # A used spare flip-flop is a design flip-flop
    design_flops = [name for name, component in components.items()
                    if FLOP_MASTER.match(component["master"]) and (not name.startswith(PREFIX) or name in taken)]
    faults = []
    worst, worst_flop = 0.0, None
    for name in design_flops:
        box = box_of(design, masters, name)
        x, y = (box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units
        reach = min((math.hypot(x - cx, y - cy) for cx, cy in placed_centres), default=math.inf)
        if reach > worst:
            worst, worst_flop = reach, name
    if not design_flops:
        faults.append("no design flip-flops in the layout")
    elif worst > FLOP_REACH_UM:
        faults.append(f"{worst_flop} is {worst:.1f} um from the nearest cluster")
    report("reach", faults, f"{worst:.1f} um at most from any of {len(design_flops)} design flip-flops to the "
           f"nearest cluster's placed centre, limit {FLOP_REACH_UM:g} um" + (f" ({worst_flop})" if worst_flop else ""))
    return finish()


def finish():
    failed = results.count(False)
    print(f"check_spares: {'PASS' if not failed else f'FAIL, {failed} of {len(results)} checks'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
