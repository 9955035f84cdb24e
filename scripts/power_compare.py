#!/usr/bin/env python3
# ============================================================================
# power_compare.py
# Power of two testbench runs on one layout
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_models

ROOT = Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser(description="Check that the first run draws more power than the second.")
parser.add_argument("higher", help="testbench run that must draw more power, such as power_virus")
parser.add_argument("lower", help="testbench run that must draw less, such as sustained")
parser.add_argument("--netlist", required=True, help="gate-level netlist to simulate")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout")
parser.add_argument("--spef", default="", help="extracted parasitics; without them placement estimates are used")
parser.add_argument("--design", default=str(ROOT / "design.json"),
                    help="design file of the level, whose core clock sets the runs' period")
parser.add_argument("--work", default="build/checks/power")
args = parser.parse_args()

simulator = shlex.split(os.environ.get("GATE_SIM", ""))
dump_option = os.environ.get("GATE_SIM_DUMP", "")
if not simulator or not dump_option:
    sys.exit("power_compare: FAIL, GATE_SIM and GATE_SIM_DUMP must name the simulator and its dump option")

work = Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)
try:
    design = json.loads(Path(args.design).read_text())
except (OSError, ValueError) as error:
    sys.exit(f"power_compare: FAIL, cannot read the design file {args.design}: {error}")
core_period = design["clocks"][0]["period_ns"]

files = gate_models.build(work / "models")
files += [str(Path(args.netlist).resolve())]
files += [str(ROOT / name) for name in design["bench"]["files"]]
(work / "files.f").write_text("\n".join(files) + "\n")


# ----------------------------------------------------------------------------
# Loop window of a dump
# ----------------------------------------------------------------------------

# The runs configure the tables before the loop starts, and that phase is
# alike in both. The loop window runs from the first rise of dac_frame at
# the chip's pins to its last change, and the dump is cut to it so that the
# loop alone is compared too.
def frame_window(vcd, scope):
    path = []
    code = None
    first = last = None
    time = 0
    with open(vcd) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                path.append(words[2])
            elif words[0] == "$upscope":
                path.pop()
            elif words[0] == "$var" and path == scope and words[4] == "dac_frame":
                code = words[3]
            elif words[0][0] == "#":
                time = int(words[0][1:])
            elif code is not None and words[0][1:] == code and words[0][0] in "01":
                if first is None and words[0][0] == "1":
                    first = time
                if first is not None:
                    last = time
    return first, last


def cut(vcd, out_path, start, end):
    values = {}
    time = 0
    with open(vcd) as stream, open(out_path, "w") as out:
        for line in stream:
            out.write(line)
            if line.startswith("$enddefinitions"):
                break
        opened = False
        for line in stream:
            if line[0] == "#":
                time = int(line[1:])
                if time > end:
                    out.write(f"#{end}\n")
                    break
                if time >= start and not opened:
                    out.write(f"#{start}\n$dumpvars\n")
                    out.writelines(values.values())
                    out.write("$end\n")
                    opened = True
                    if time == start:
                        continue
            if not opened:
                if line[0] in "01xz":
                    values[line[1:].strip()] = line
                elif line[0] == "b":
                    values[line.split()[1]] = line
                continue
            out.write(line)


# ----------------------------------------------------------------------------
# Simulation with a dump and power of one run
# ----------------------------------------------------------------------------


def power_of(stem, vcd):
    power_log = work / f"{stem}.power.log"
    environment = dict(os.environ, DEF_FILE=str(Path(args.def_file).resolve()), VCD_FILE=str(vcd),
                       VCD_SCOPE=f"{design['bench']['top']}/dut", SPEF_FILE=args.spef,
                       REPORT_FILE=str(work / f"{stem}.power.rpt"))
    with open(power_log, "w") as out:
        status = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit",
                                 str(ROOT / "scripts/power_report.tcl")],
                                stdout=out, stderr=subprocess.STDOUT, env=environment).returncode
    text = power_log.read_text()
    total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
    pad = re.search(r"^Pad\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
    annotated = re.search(r"Annotated (\d+) pin activities", text)
    pins = re.search(r"^pins (\d+)", text, re.M)
    if status != 0 or not (total and pad and annotated and pins):
        return f"no power figure for {stem}, see {power_log}"
    if int(annotated.group(1)) < 0.95 * int(pins.group(1)):
        return f"{stem}: the dump gives activity to {annotated.group(1)} of {pins.group(1)} pins"
    parasitics = re.search(r"^parasitics: (.*)$", text, re.M).group(1)
    return {"total": float(total.group(1)) * 1e3, "pad": float(pad.group(1)) * 1e3,
            "parasitics": parasitics}


def measure(position, test):
    stem = f"{position}_{test}"
    vcd = work / f"{stem}.vcd"
    sim_log = work / f"{stem}.sim.log"
    command = simulator + [dump_option, str(vcd), "-f", str(work / "files.f"),
                           "--top", design["bench"]["top"], f"+test={test}", f"+period_ns={core_period}"]
    with open(sim_log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    lines = sim_log.read_text().splitlines()
    if status != 0 or "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        return f"run {test} did not pass on the netlist, see {sim_log}"

    # The timer's reader takes the code of a real variable's change for a
    # time stamp when it starts with '#', and stops. Real variables are left
    # out, which loses no pin, since only the testbench and the SRAM models
    # hold them.
    dump = work / f"{stem}.dump.vcd"
    with open(dump, "w") as out:
        status = subprocess.run(["grep", "-v", "-e", "^r", "-e", r"^\$var real ", str(vcd)],
                                stdout=out).returncode
    vcd.unlink()
    if status != 0:
        return f"the dump of {test} could not be filtered"
    vcd = dump

    first, last = frame_window(vcd, [design["bench"]["top"], "dut"])
    if first is None or last <= first:
        return f"{test}: no heater frame at the pins in the dump"
    window = work / f"{stem}.loop.vcd"
    cut(vcd, window, first, last)

    whole = power_of(f"{stem}_whole", vcd)
    loop = power_of(f"{stem}_loop", window)
    if isinstance(whole, str) or isinstance(loop, str):
        return whole if isinstance(whole, str) else loop
    vcd.unlink()
    window.unlink()
    loop["window"] = (first, last)
    return {"whole": whole, "loop": loop}


runs = [args.higher, args.lower]
with ThreadPoolExecutor(max_workers=2) as pool:
    results = list(pool.map(measure, [1, 2], runs))

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

faults = [result for result in results if isinstance(result, str)]
if faults:
    sys.exit("power_compare: FAIL, " + "; ".join(faults))

print(f"typical corner, parasitics {results[0]['whole']['parasitics']}, core period {core_period} ns")
print(f"{'run':<14} {'part':<12} {'total mW':>10} {'pads mW':>10} {'core mW':>10}")
for test, figures in zip(runs, results):
    for part in ("whole", "loop"):
        power = figures[part]
        label = "whole run" if part == "whole" else "loop window"
        print(f"{test:<14} {label:<12} {power['total']:>10.2f} {power['pad']:>10.2f} "
              f"{power['total'] - power['pad']:>10.2f}")
for test, figures in zip(runs, results):
    first, last = figures["loop"]["window"]
    print(f"loop window of {test}: dump times {first} to {last}")
faults = []
for part, label in (("whole", "whole runs"), ("loop", "loop windows")):
    ratio = results[0][part]["total"] / results[1][part]["total"]
    print(f"ratio {args.higher} / {args.lower}, {label}: {ratio:.3f}")
    if ratio <= 1.0:
        faults.append(label)
if faults:
    sys.exit(f"power_compare: FAIL, {args.higher} does not exceed {args.lower} over the " + " and ".join(faults))
print("power_compare: PASS")
