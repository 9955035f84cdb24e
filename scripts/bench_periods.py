#!/usr/bin/env python3
# ============================================================================
# bench_periods.py
# Runs every bench run at several core periods and seeds
# ============================================================================

import argparse
import json
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

def last_line(text):
    lines = [line for line in text.splitlines() if line.strip()]
    return lines[-1] if lines else ""


def run_one(simulator, plusargs, period, seed, log_dir, timeout):
    name = plusargs.replace("+", "").replace(" ", "_")
    log = log_dir / f"{name}.p{period}.s{seed}.log"
    command = [*simulator, *plusargs.split(), f"+seed={seed}", f"+period_ns={period}"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\ntime-out\n"
        status = -1
    seconds = time.monotonic() - start
    log.write_text(" ".join(command) + "\n" + output)
    passed = status == 0 and last_line(output).strip() == "BENCH PASS" and "BENCH FAIL" not in output
    figures = {}
    for line in output.splitlines():
        if line.startswith("FIGURE "):
            parts = line.split()
            figures[parts[1]] = parts[2]
    reason = "" if passed else next((line for line in output.splitlines()
                                     if "BENCH FAIL" in line or "MISMATCH" in line), last_line(output))
    return name, period, seed, passed, seconds, figures, reason, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--command", required=True, help="the simulator's command line, without plusargs")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--periods", nargs="+", required=True)
    parser.add_argument("--seeds", nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=float, default=120.0)
    parser.add_argument("--logs", required=True)
    args = parser.parse_args()

    simulator = shlex.split(args.command)
    plusargs = json.loads(Path(args.design).read_text())["bench"]["plusargs"]
    log_dir = Path(args.logs)
    log_dir.mkdir(parents=True, exist_ok=True)

    jobs = [(simulator, p, period, seed, log_dir, args.timeout)
            for p in plusargs for period in args.periods for seed in args.seeds]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run_one(*job), jobs))

    # Pass table
    print(f"{'run':40s} {'period':>7s} {'seed':>4s} {'result':6s} {'s':>5s} {'window':>6s} {'first':>5s} {'last':>5s}")
    failures = 0
    for name, period, seed, passed, seconds, figures, reason, log in results:
        failures += not passed
        print(f"{name:40s} {period:>7s} {seed:>4s} {'PASS' if passed else 'FAIL':6s} {seconds:5.1f} "
              f"{figures.get('window_cycles', '-'):>6s} {figures.get('first_word_cycles', '-'):>5s} "
              f"{figures.get('last_word_cycles', '-'):>5s}" + ("" if passed else f"  {reason.strip()[:90]}"))

    # Seconds of all runs at each period and seed
    for period in args.periods:
        for seed in args.seeds:
            total = sum(r[4] for r in results if r[1] == period and r[2] == seed)
            print(f"period {period} seed {seed}: all runs {total:.1f} s")
    print(f"{len(results) - failures} of {len(results)} runs passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
