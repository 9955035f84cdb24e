#!/usr/bin/env python3
# ============================================================================
# drc_split.py
# Kit's extra DRC rules (front end, latch-up, back end), run in groups side by side
# ============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET
from collections import Counter
from datetime import datetime, timezone
from pathlib import Path

KIT_DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"
REPORT = "markers.lyrdb"

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Each group holds rule families of the design manual, named by their
# section and matched on the rule name up to its first dot, or single rules,
# or rule names with * for any part of a name. A single rule goes to its own
# group before its family's, so the rules that were slowest on windows of the
# die stand alone. The groups fall into the three parts of the extra rules.
FRONT = [
    ("nwell_e",   "5.1",         ["NW.e"]),
    ("wells",     "5.1 to 5.3",  ["NW", "PWB", "NBL", "NBLB"]),
    ("activ_c",   "5.5",         ["Act.c"]),
    ("activ",     "5.5, 5.7",    ["Act", "TGO"]),
    ("gatpoly",   "5.8",         ["Gat"]),
    ("filler",    "5.6, 5.9",    ["AFil", "GFil"]),
    ("psd_d",     "5.10",        ["pSD.d"]),
    ("psd_e",     "5.10",        ["pSD.e"]),
    ("implant",   "5.10 to 5.13", ["pSD", "nSDB", "EXTB", "Sal"]),
    ("cont_b1",   "5.14",        ["Cnt.b1"]),
    ("contact",   "5.14, 5.15",  ["Cnt", "CntB"]),
    ("device",    "6.1 to 6.7",  ["npnG2", "npn13G2", "npn13G2L", "npn13G2V", "Rsil", "Rppd", "Rhi",
                                  "nmosi", "Sdiod"]),
    ("edge",      "6.9 to 6.11, 9.1", ["Pad", "Padc", "Seal", "MIM", "LBE"]),
]

# The latch-up rules, as the sign-off command cut them for its own runs
LATCHUP = [
    ("lu_a",      "7.2",         ["LU.a"]),
    ("lu_c",      "7.2",         ["LU.c", "LU.c1"]),
    ("lu_d",      "7.2",         ["LU.d"]),
    ("lu_d1",     "7.2",         ["LU.d1"]),
]

# The metal, via, metal filler and slit rules, the ones that a metal-only
# change can break
BACK = [
    ("metal",     "5.16, 5.17",  ["M1", "M2", "M3", "M4", "M5"]),
    ("via",       "5.19, 5.20",  ["V1", "V2", "V3", "V4"]),
    ("mfiller",   "5.18, 5.23, 5.26", ["M1Fil", "M2Fil", "M3Fil", "M4Fil", "M5Fil", "TM1Fil", "TM2Fil"]),
    ("slit_low",  "7.3",         ["Slt.*.M1", "Slt.h1", "Slt.*.M2", "Slt.*.M3"]),
    ("slit_high", "7.3",         ["Slt"]),
]

PARTS = {"front": FRONT, "latchup": LATCHUP, "back": BACK}
GROUPS = FRONT + LATCHUP + BACK


def family(rule):
    return rule.split(".")[0].split("_")[0]


def group_of(rule):
    for name, _, members in GROUPS:
        if rule in members or any("*" in member and fnmatch.fnmatchcase(rule, member) for member in members):
            return name
    for name, _, members in GROUPS:
        if family(rule) in members:
            return name
    return None


# ----------------------------------------------------------------------------
# Kit deck
# ----------------------------------------------------------------------------

ASSIGN = re.compile(r"^([A-Za-z_]\w*) = (.+)$")
OUTPUT = re.compile(r"""output\(["']([^"']+)["']""")
STRING = re.compile(r'"[^"]*"')
WORD = re.compile(r"[A-Za-z_]\w*")


def read_deck(path):
    lines = Path(path).read_text().splitlines()
    start = lines.index("$start_time = Time.now") + 1
    first_rule = next(at for at in range(start, len(lines)) if lines[at].lstrip().startswith("->"))
    tail = next(at for at in range(first_rule, len(lines)) if lines[at].startswith("puts(\"Number of DRC errors"))

    derived = []
    for line in lines[start:first_rule]:
        if not line.strip():
            continue
        match = ASSIGN.match(line)
        if not match:
            sys.exit(f"drc_split: FAIL, unexpected line among the kit deck's derivations: {line}")
        derived.append((match.group(1), line))

    # Rule blocks, each with the switch that guards it
    blocks = []
    guard = None
    at = first_rule
    while at < tail:
        text = lines[at].strip()
        if not text:
            at += 1
        elif text.startswith("if $"):
            guard = text
            at += 1
        elif text == "end":
            guard = None
            at += 1
        elif text.startswith("->"):
            body = [lines[at]]
            while not lines[at].strip().startswith("end.()"):
                at += 1
                body.append(lines[at])
            at += 1
            source = "\n".join(body)
            rules = OUTPUT.findall(source)
            if not rules:
                sys.exit(f"drc_split: FAIL, a rule block without output near line {at}")
            blocks.append({"rules": rules, "guard": guard, "text": source})
        else:
            sys.exit(f"drc_split: FAIL, unexpected line among the kit deck's rules: {text}")
    return lines[:start], derived, blocks, lines[tail:]


def names_in(text):
    return set(WORD.findall(STRING.sub('""', text)))


# ----------------------------------------------------------------------------
# Rewrites
# ----------------------------------------------------------------------------

# The kit selects the Activ that abuts a well tie with ext_interacting, whose
# universal DRC step carries the whole tie polygon into the check of every
# Activ shape near it. The p+ ties of the standard-cell rows merge into
# strips as long as a row, up to 18,000 points each, so this one derivation
# cost lu_c over 2 h. Each tie is therefore first cut down to its part
# within 10 nm of the opposite Activ. The two layers are disjoint, and the
# cut leaves the tie unchanged around every edge it can share with that
# Activ, so exactly the same shapes are selected.
REWRITES = {
    "Abut_NWell_Tie_PAct": ("Abut_NWell_Tie_PAct = PAct.ext_interacting(Abut_NWell_Tie)",
                            ["Abut_NWell_Tie_Near = Abut_NWell_Tie.ext_and(PAct.sized(0.01.um))",
                             "Abut_NWell_Tie_PAct = PAct.ext_interacting(Abut_NWell_Tie_Near)"]),
    "Abut_PWell_Tie_NAct": ("Abut_PWell_Tie_NAct = NAct.ext_interacting(Abut_PWell_Tie)",
                            ["Abut_PWell_Tie_Near = Abut_PWell_Tie.ext_and(NAct.sized(0.01.um))",
                             "Abut_PWell_Tie_NAct = NAct.ext_interacting(Abut_PWell_Tie_Near)"]),
}


def derivation(name, line, as_kit):
    if as_kit or name not in REWRITES:
        return [line]
    kit_line, lines = REWRITES[name]
    if line != kit_line:
        sys.exit(f"drc_split: FAIL, the kit derives {name} as '{line}', not as the rewrite expects")
    return lines


def group_deck(deck, group, as_kit=False):
    header, derived, blocks, tail = deck
    for block in blocks:
        if len({group_of(rule) for rule in block["rules"]}) > 1:
            sys.exit(f"drc_split: FAIL, rules {' '.join(block['rules'])} share one check but not one group")
    chosen = [block for block in blocks if all(group_of(rule) == group for rule in block["rules"])]

    # Derivations that the chosen rules reach, back through the derivation chain
    wanted = set()
    for block in chosen:
        wanted |= names_in(block["text"])
    known = {name for name, _ in derived}
    for name, line in reversed(derived):
        if name in wanted:
            wanted |= names_in(line.split(" = ", 1)[1]) & known

    # A progress line after every derivation, since the kit deck prints
    # nothing between loading the layout and its first rule
    text = header[:]
    text.append("logger.info('derivations')")
    for name, line in derived:
        if name in wanted:
            text.extend(derivation(name, line, as_kit))
            text.append(f"logger.info('derived {name}')")
    for block in chosen:
        if block["guard"]:
            text.append(block["guard"])
        text.append(f"logger.info('checking {' '.join(block['rules'])}')")
        text.append(block["text"])
        text.append(f"logger.info('checked {' '.join(block['rules'])}')")
        if block["guard"]:
            text.append("end")
    text.extend(tail)
    rules = [rule for block in chosen for rule in block["rules"]]
    return "\n".join(text) + "\n", rules, len([name for name, _ in derived if name in wanted])


def kit_deck(args):
    if args.deck:
        return Path(args.deck)
    return Path(os.environ["PDK_ROOT"]) / KIT_DECK


# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

def part_of(group):
    return next(part for part, groups in PARTS.items() if group in [name for name, _, _ in groups])


def chosen_groups(args):
    parts = args.part.split(",") if args.part != "all" else list(PARTS)
    unknown = set(parts) - set(PARTS)
    if unknown:
        sys.exit(f"drc_split: FAIL, no part {' '.join(sorted(unknown))}")
    return [name for part in parts for name, _, _ in PARTS[part]]


def show_groups(args):
    deck = read_deck(kit_deck(args))
    left = []
    for block in deck[2]:
        left += [rule for rule in block["rules"] if group_of(rule) is None]
    print(f"{'Group':10s} {'Part':8s} {'Sections':18s} {'Derived':>7s}  Rules")
    for name, sections, _ in GROUPS:
        if name not in chosen_groups(args):
            continue
        _, rules, derived = group_deck(deck, name)
        print(f"{name:10s} {part_of(name):8s} {sections:18s} {derived:7d}  {len(rules)}: {' '.join(rules)}")
    print(f"outside the groups: {len(left)}: {' '.join(left)}")


def cut_window(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    window = db.Layout()
    window.dbu = layout.dbu
    box = db.DBox(*args.box).to_itype(layout.dbu)
    clipped = layout.clip(top.cell_index(), box)
    target = window.create_cell(top.name)
    target.copy_tree(layout.cell(clipped))

    # Closed rings around the window
    if args.ring:
        frame = db.DBox(*args.box)
        for width, step, layers in ((2.0, 2.0, [(1, 0), (14, 0)]), (3.0, 6.0, [(31, 0)])):
            outer = db.Region(frame.enlarged(step + width, step + width).to_itype(window.dbu))
            inner = db.Region(frame.enlarged(step, step).to_itype(window.dbu))
            for layer, datatype in layers:
                target.shapes(window.layer(layer, datatype)).insert(outer - inner)
    window.write(args.out)
    print(f"drc_split: window {args.box} of {top.name} written to {args.out}")


def stamp():
    return datetime.now(timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")


def start(args):
    out = Path(args.out).resolve()
    gds = Path(args.gds).resolve()
    if not gds.is_file():
        sys.exit(f"drc_split: FAIL, no GDS at {gds}")
    deck = read_deck(kit_deck(args))
    names = args.only.split(",") if args.only else chosen_groups(args)
    unknown = set(names) - {name for name, _, _ in GROUPS}
    if unknown:
        sys.exit(f"drc_split: FAIL, no group {' '.join(sorted(unknown))}")
    per_group = args.per_group or max(1, args.threads // len(names))
    if per_group > args.threads:
        sys.exit(f"drc_split: FAIL, {per_group} threads a group exceed the budget of {args.threads}")

    out.mkdir(parents=True, exist_ok=True)
    for name in names:
        folder = out / name
        if folder.exists() and any(folder.iterdir()):
            sys.exit(f"drc_split: FAIL, {folder} is not empty")
        folder.mkdir(exist_ok=True)
        text, rules, _ = group_deck(deck, name, args.kit_derivations)
        (folder / "deck.drc").write_text(text)
        (folder / "rules.txt").write_text("\n".join(rules) + "\n")
        (folder / "threads").write_text(f"{per_group}\n")
    (out / "plan").write_text(f"gds {gds}\nbudget {args.threads}\nper_group {per_group}\n"
                              f"mode {args.mode}\ntimeout {args.timeout or 'none'}\n"
                              f"derivations {'kit' if args.kit_derivations else 'rewritten'}\ngroups {' '.join(names)}\n")

    command = [sys.executable, os.path.abspath(__file__), "queue", str(out), str(gds),
               "--threads", str(args.threads), "--mode", args.mode, "--topcell", args.topcell]
    if args.timeout:
        command += ["--timeout", str(args.timeout)]
    if args.no_recommended:
        command.append("--no-recommended")
    with open(out / "queue.log", "a") as log:
        queue = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    (out / "queue.pid").write_text(f"{queue.pid}\n")
    print(f"drc_split: {len(names)} groups in {out}, {per_group} threads each, at most {args.threads} in all, "
          f"{f'at most {args.timeout} min each' if args.timeout else 'no time limit'}, queue pid {queue.pid}")


def queue(args):
    out = Path(args.out)
    plan = dict(line.split(" ", 1) for line in (out / "plan").read_text().splitlines())
    names = plan["groups"].split()
    per_group = int(plan["per_group"])
    slots = max(1, args.threads // per_group)

    # Each group runs under a shell of its own, which writes the end time and
    # exit code even when the queue itself is stopped
    running = {}
    waiting = list(names)
    while waiting or running:
        for name, process in list(running.items()):
            if process.poll() is not None:
                code = out / name / "rc"
                print(f"{stamp()} {name} exited, KLayout "
                      f"{'exit ' + code.read_text().strip() if code.is_file() else 'left no exit code'}", flush=True)
                del running[name]
        while waiting and len(running) < slots:
            name = waiting.pop(0)
            folder = out / name
            klayout = (f"klayout -b -r deck.drc -rd input={args.gds} -rd report={folder / REPORT} "
                       f"-rd log={folder / 'deck.log'} -rd topcell={args.topcell} "
                       f"-rd threads={per_group} -rd run_mode={args.mode} "
                       f"-rd no_recommended={'true' if args.no_recommended else 'false'}")
            # timeout ends KLayout with exit 124 after the group's time
            limit = f"timeout --kill-after=60 {args.timeout * 60} " if args.timeout else ""
            shell = (f"date -u +%FT%TZ > start; echo $$ > pid; "
                     f"env time -v -o time.txt {limit}{klayout} > run.log 2>&1; "
                     f"echo $? > rc; date -u +%FT%TZ > end")
            running[name] = subprocess.Popen(["bash", "-c", shell], cwd=folder, start_new_session=True)
            print(f"{stamp()} {name} started, pid {running[name].pid}", flush=True)
        time.sleep(5)
    print(f"{stamp()} every group exited", flush=True)


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def read_time(path):
    return datetime.strptime(path.read_text().strip(), "%Y-%m-%dT%H:%M:%SZ").replace(tzinfo=timezone.utc)


def alive(folder):
    try:
        pid = int((folder / "pid").read_text())
        os.kill(pid, 0)
        return True
    except (OSError, ValueError):
        return False


def markers(path):
    """{rule: markers}, and {rule: {cell: markers}} for the markers in cells below the top cell"""
    root = ET.parse(path).getroot()
    top = root.findtext("top-cell")
    counts, below = {}, {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            counts[name.strip("'")] = 0
    items = root.find("items")
    if items is None:
        raise ValueError("no items element")
    for item in items.findall("item"):
        name = (item.findtext("category") or "").strip("'")
        counts[name] = counts.get(name, 0) + 1
        cell = item.findtext("cell") or top
        if cell != top:
            below.setdefault(name, {})
            below[name][cell] = below[name].get(cell, 0) + 1
    return counts, below


def duration(seconds):
    minutes, seconds = divmod(int(seconds), 60)
    hours, minutes = divmod(minutes, 60)
    return f"{hours}:{minutes:02d}:{seconds:02d}"


def peak_memory(folder):
    try:
        text = (folder / "time.txt").read_text()
        kbytes = int(re.search(r"Maximum resident set size \(kbytes\): (\d+)", text).group(1))
        return f"{kbytes / 1048576:.1f} GB"
    except (OSError, AttributeError):
        pass
    try:
        sizes = re.findall(r"Memory Usage \((\d+)K\)", (folder / "deck.log").read_text())
        return f"{max(map(int, sizes)) / 1048576:.1f} GB (log)"
    except (OSError, ValueError):
        return "n/a"


def busy_with(folder):
    try:
        lines = [line for line in (folder / "deck.log").read_text().splitlines() if " : " in line]
    except OSError:
        return "no log"
    if not lines:
        return "no step logged"
    last = lines[-1].split(" : ", 1)[1]
    steps = re.findall(r"logger\.info\('((?:derived|checking|checked) [^']*)'\)", (folder / "deck.drc").read_text())
    if last.startswith("checking") or last not in steps or steps.index(last) + 1 == len(steps):
        return last
    following = steps[steps.index(last) + 1]
    return following.replace("derived", "deriving", 1)


def summary(args):
    out = Path(args.out)
    order = [name for name, _, _ in GROUPS]
    folders = sorted((folder for folder in out.iterdir() if (folder / "deck.drc").is_file()),
                     key=lambda folder: (order.index(folder.name) if folder.name in order else len(order), folder.name))
    if not folders:
        sys.exit(f"drc_split: FAIL, no group folder in {out}")
    now = datetime.now(timezone.utc)
    plan = dict(line.split(" ", 1) for line in (out / "plan").read_text().splitlines()) if (out / "plan").is_file() else {}
    limit = int(plan["timeout"]) if plan.get("timeout", "none").isdigit() else None
    broken = False
    unfinished = []
    unreadable = []
    found = {}
    inside = {}

    print(f"{'Group':10s} {'Part':8s} {'State':22s} {'Time':>9s} {'Memory':>14s} {'Rules':>5s} {'Markers':>8s}")
    for folder in folders:
        name = folder.name
        rules = (folder / "rules.txt").read_text().split()
        begun = read_time(folder / "start") if (folder / "start").is_file() else None
        ended = read_time(folder / "end") if (folder / "end").is_file() else None
        code = (folder / "rc").read_text().strip() if (folder / "rc").is_file() else None
        log = (folder / "deck.log").read_text() if (folder / "deck.log").is_file() else ""

        if begun is None:
            state, seconds = "not started", 0
        elif code is None:
            state = "running" if alive(folder) else "failed, no end"
            seconds = ((now if alive(folder) else datetime.fromtimestamp(
                (folder / "run.log").stat().st_mtime, timezone.utc)) - begun).total_seconds()
        elif code == "124" or code == "137" and limit and (ended - begun).total_seconds() >= limit * 60:
            state, seconds = f"timed out, exit {code}", (ended - begun).total_seconds()
        elif code != "0":
            state, seconds = f"failed, exit {code}", (ended - begun).total_seconds()
        elif "completed in" not in log:
            state, seconds = "failed, exit 0, no end", (ended - begun).total_seconds()
        else:
            state, seconds = "ended", (ended - begun).total_seconds()

        # A killed KLayout can still write its database with no items, so the
        # counts of a group that has not ended are never read as clean
        report = folder / REPORT
        try:
            counts, below = markers(report)
            total = sum(counts.values())
        except FileNotFoundError:
            counts, total = None, "none"
            broken = True
        except (ET.ParseError, ValueError) as error:
            counts, total = None, "unreadable"
            broken = True
            print(f"drc_split: {report}: {error}", file=sys.stderr)

        part = part_of(name) if name in order else "-"
        print(f"{name:10s} {part:8s} {state:22s} {duration(seconds):>9s} {peak_memory(folder):>14s} "
              f"{len(rules):5d} {total if state == 'ended' else '-':>8}")
        if state != "ended":
            unfinished.append((name, state, seconds, "the queue" if begun is None else busy_with(folder)))
            if counts is None:
                print(f"{'':10s} no readable {REPORT}")
        elif counts is None:
            print(f"{'':10s} ended with no readable {REPORT}")
            unreadable.append(name)
        else:
            missing = [rule for rule in rules if rule not in counts]
            if missing:
                print(f"{'':10s} rules absent from {REPORT}: {' '.join(missing)}")
                broken = True
            for rule, count in counts.items():
                if count:
                    found[rule] = found.get(rule, 0) + count
            for rule, cells in below.items():
                inside.setdefault(rule, {}).update(cells)

    print()
    ended = len(folders) - len(unfinished)
    if unreadable:
        print(f"{ended} of {len(folders)} groups ended, {len(unreadable)} of them with no readable database.")
    else:
        print(f"{ended} of {len(folders)} groups ended.")
    if found:
        print("Markers by rule, in the groups that ended:")
        for rule, count in sorted(found.items()):
            cells = inside.get(rule, {})
            where = (f"  ({sum(cells.values())} of them in {len(cells)} {'cell' if len(cells) == 1 else 'cells'} below the top, once for each cell "
                     f"however often it is placed)" if cells else "")
            print(f"  {rule:20s} {count}{where}")
    elif ended:
        print("No marker in the groups that ended.")
    else:
        print("No group ended, so no rule has a verdict.")
    for name in unreadable:
        print(f"NO DATABASE {name}: no readable {REPORT}, so its rules have no verdict")
    for name, state, seconds, step in unfinished:
        print(f"NOT ENDED {name}: {state} after {duration(seconds)}, at: {step}")

    if broken or unfinished:
        sys.exit(2)
    sys.exit(1 if found else 0)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def marker_shapes(path):
    """{rule: Counter of (cell, marker)}, each marker in KLayout's normal form"""
    import klayout.db  # noqa: F401, RdbItemValue returns its shape classes
    import klayout.rdb as rdb

    database = rdb.ReportDatabase("")
    database.load(str(path))
    found = {}
    for category in database.each_category():
        found[category.name()] = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        cell = database.cell_by_id(item.cell_id()).name()
        for value in item.each_value():
            if value.is_polygon():
                shape = str(value.polygon())
            elif value.is_edge_pair():
                shape = str(value.edge_pair().normalized())
            else:
                shape = str(value)
            found.setdefault(rule, []).append((cell, shape))
    return {rule: Counter(shapes) for rule, shapes in found.items()}


def has_ended(folder):
    code = folder / "rc"
    log = folder / "deck.log"
    return (code.is_file() and code.read_text().strip() == "0"
            and log.is_file() and "completed in" in log.read_text())


def compare(args):
    first, second = Path(args.first), Path(args.second)
    names = sorted({folder.name for folder in first.iterdir() if (folder / "deck.drc").is_file()}
                   & {folder.name for folder in second.iterdir() if (folder / "deck.drc").is_file()})
    if not names:
        sys.exit(f"drc_split: FAIL, no group in both {first} and {second}")
    for name in names:
        for folder in (first / name, second / name):
            if not has_ended(folder):
                print(f"NOT ENDED {folder}, so {name} is not compared")
                sys.exit(2)

    differ = 0
    print(f"{'Group':10s} {'Rule':20s} {'First':>8s} {'Second':>8s} {'Only first':>10s} {'Only second':>11s}")
    for name in names:
        left, right = marker_shapes(first / name / REPORT), marker_shapes(second / name / REPORT)
        for rule in sorted(set(left) | set(right)):
            in_first, in_second = left.get(rule, Counter()), right.get(rule, Counter())
            only_left, only_right = sum((in_first - in_second).values()), sum((in_second - in_first).values())
            print(f"{name:10s} {rule:20s} {sum(in_first.values()):8d} {sum(in_second.values()):8d} "
                  f"{only_left:10d} {only_right:11d}")
            if rule not in left or rule not in right or only_left or only_right:
                differ += 1
    print()
    if differ:
        print(f"MARKERS DIFFER in {differ} {'rule' if differ == 1 else 'rules'}")
        sys.exit(1)
    print(f"Same markers, rule by rule, in {len(names)} {'group' if len(names) == 1 else 'groups'}")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(
    description="Run the kit's extra DRC rules (front end, latch-up and back end) in groups, each in its own "
                "folder, and summarize them.",
    epilog="summary exits 0 when every group ended with no marker, 1 when every group ended and markers "
           "were found, and 2 when a group has not ended or its folder holds no readable marker database. "
           "compare exits 0 when the shared groups ended with the same markers, 1 when they differ and 2 when "
           "one of them has not ended.")
parser.add_argument("--deck", help="the kit's maximal deck, by default the one under $PDK_ROOT")
modes = parser.add_subparsers(dest="mode_name", required=True)

listing = modes.add_parser("groups", help="list the groups, their rules and derived layers")
listing.add_argument("--part", default="all", help="comma-separated parts: front, latchup, back, or all")
listing.set_defaults(run=show_groups)

clip = modes.add_parser("window", help="cut a window from a GDS")
clip.add_argument("gds")
clip.add_argument("out")
clip.add_argument("--box", type=float, nargs=4, required=True, metavar=("X1", "Y1", "X2", "Y2"), help="um")
clip.add_argument("--ring", action="store_true",
                  help="close a p-tap ring and an NWell ring around the window, as the seal ring and pad ring do")
clip.set_defaults(run=cut_window)

for mode, action in (("start", start), ("queue", queue)):
    launch = modes.add_parser(mode, help="start every group in the background" if mode == "start"
                              else "run the groups in the foreground, as start does in the background")
    launch.add_argument("gds" if mode == "start" else "out")
    launch.add_argument("out" if mode == "start" else "gds")
    launch.add_argument("--threads", type=int, required=True, help="threads for all groups together")
    launch.add_argument("--mode", choices=["deep", "flat"], default="deep")
    launch.add_argument("--topcell", default="biwa_cac")
    launch.add_argument("--no-recommended", action="store_true")
    launch.add_argument("--timeout", type=int, help="minutes after which a group is ended and counted as timed out")
    if mode == "start":
        launch.add_argument("--per-group", type=int, help="threads of each group, by default the budget shared")
        launch.add_argument("--part", default="front",
                            help="comma-separated parts of the extra rules: front, latchup, back, or all "
                                 "(default front)")
        launch.add_argument("--only", help="comma-separated groups, in place of --part")
        launch.add_argument("--kit-derivations", action="store_true",
                            help="derive every layer as the kit's deck writes it, without the rewrites of "
                                 "slow derivations into equal cheaper ones")
    launch.set_defaults(run=action)

same = modes.add_parser("compare", help="compare the markers of the groups that two run folders share")
same.add_argument("first")
same.add_argument("second")
same.set_defaults(run=compare)

report = modes.add_parser("summary", help="state, time, memory and markers by rule of every group")
report.add_argument("out")
report.set_defaults(run=summary)

args = parser.parse_args()
args.run(args)
