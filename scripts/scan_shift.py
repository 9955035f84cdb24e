#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation of a gate-level netlist
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_models
from check_floorplan import read_used_spares

parser = argparse.ArgumentParser(description="Shift a flush and a random pattern through the scan chain.")
parser.add_argument("netlist", help="gate-level netlist of biwa_cac")
parser.add_argument("--work", default="build/checks/scan", help="folder for models, file list and log")
parser.add_argument("--report", help="the flow's scan_chain.rpt, compared with the netlist's count")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--used-spares", metavar="FILE",
                    help="spare cells that a metal-only change uses, one a line; the spare flip-flops "
                         "among them are on the chain")
args = parser.parse_args()
used = set(read_used_spares(args.used_spares, "scan_shift"))

simulator = shlex.split(os.environ.get("GATE_SIM", ""))
if not simulator:
    sys.exit("scan_shift: FAIL, GATE_SIM names no simulator")

# ----------------------------------------------------------------------------
# Chain length
# ----------------------------------------------------------------------------

# Every scan flip-flop adds one shift cycle. Spare flip-flops are left off
# the chain and counted apart, and each must keep its scan input on a tie
# net; one that a metal-only change uses, and lists, is on the chain. A
# lockup latch opens while its launching clock is low, and the input latch
# while the first flop's clock is high, so neither adds one.
text = Path(args.netlist).read_text()
names = re.findall(r"^\s*sg13g2_sdf\w+\s+\\?(\S+)", text, re.M)
used_flops = sorted(name for name in names if name.startswith("spare_") and name in used)
spares = sum(1 for name in names if name.startswith("spare_")) - len(used_flops)
flops = len(names) - spares
latches = len(re.findall(r"^\s*sg13g2_dl\w+\s+scan_lockup_\w+\s", text, re.M))
print(f"netlist: {flops} scan flip-flops, {spares} spare flip-flops, {latches} lockup latches"
      + (f", used spares among the scan flip-flops: {', '.join(used_flops)}" if used_flops else ""))
if flops == 0:
    sys.exit("scan_shift: FAIL, no scan flip-flops in the netlist")
stitched = []
for name, pins in re.findall(r"^\s*sg13g2_sdf\w+\s+(spare_\w+)\s*\((.*?)\);", text, re.M | re.S):
    scan_in = re.search(r"\.SCD\(\s*([^)]*?)\s*\)", pins)
    if name not in used and not (scan_in and re.fullmatch(r"spare_\d+_low\d+", scan_in.group(1))):
        stitched.append(f"{name} on {scan_in.group(1) if scan_in else 'no net'}")
if stitched:
    sys.exit(f"scan_shift: FAIL, spare flip-flops with their scan input off the tie nets and not among "
             f"the used spares: {', '.join(stitched[:5])}" + (" and more" if len(stitched) > 5 else ""))

if args.report:
    report = Path(args.report).read_text()
    figures = dict(re.findall(r"^(on the chain|lockup latches|spare flip-flops|used spare flip-flops)\s+(\d+)",
                              report, re.M))
    expected = (int(figures.get("on the chain", -1)), int(figures.get("lockup latches", -1)))
    if expected != (flops, latches):
        sys.exit(f"scan_shift: FAIL, {args.report} gives {expected[0]} flip-flops and "
                 f"{expected[1]} lockup latches on the chain")
    if int(figures.get("spare flip-flops", 0)) != spares or spares and "spare flip-flops" not in figures:
        sys.exit(f"scan_shift: FAIL, {args.report} gives {figures.get('spare flip-flops', 'no count of')} "
                 f"spare flip-flops, the netlist {spares}")
    if "used spare flip-flops" in figures and int(figures["used spare flip-flops"]) != len(used_flops):
        sys.exit(f"scan_shift: FAIL, {args.report} gives {figures['used spare flip-flops']} used spare "
                 f"flip-flops, the netlist {len(used_flops)}")

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
root = Path(__file__).resolve().parent.parent
files = gate_models.build(work / "models")
files += [str(Path(args.netlist).resolve()), str(root / "tb/scan_shift_tb.sv")]
(work / "files.f").write_text("\n".join(files) + "\n")

log = work / "scan_shift.log"
command = simulator + ["-f", str(work / "files.f"), "--top", "scan_shift_tb",
                       f"+chain_length={flops}", f"+seed={args.seed}"]
with open(log, "w") as out:
    status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode

lines = log.read_text().splitlines()
verdict = [line for line in lines if line.startswith(("SCAN PASS", "SCAN FAIL"))]
print("\n".join(line for line in lines if line.startswith(("[", "shifting", "SCAN FAIL"))))
if status != 0 or len(verdict) != 1 or not verdict[0].startswith("SCAN PASS"):
    if not verdict:
        print("\n".join(lines[-5:]))
    sys.exit(f"scan_shift: FAIL, see {log}")
print(f"scan_shift: PASS, {verdict[0][len('SCAN PASS: '):]}")
