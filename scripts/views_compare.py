#!/usr/bin/env python3
# ============================================================================
# views_compare.py
# Liberty model against flat timing at the chip's ports
# ============================================================================

"""Compare the port timing of the chip's Liberty model with that of the
routed netlist and its parasitics, for every mode and corner.

usage: views_compare.py --design NAME --scratch DIR --modes M [M ...] --corners C [C ...]
                        --limit NS --report FILE
"""

import argparse
import sys
from pathlib import Path

KINDS = {
    "setup": "input setup",
    "hold": "input hold",
    "output_max": "clock to output, max",
    "output_min": "clock to output, min",
}


def read_figures(path):
    rows = {}
    for line in path.read_text().splitlines():
        kind, port, check, edge, figure, slack = line.split()
        rows[(kind, port)] = {"check": check, "edge": edge,
                              "figure": float(figure), "slack": float(slack)}
    return rows


def compare(flat, model):
    """Split the rows into compared, bounded and unmatched ones."""
    compared, bounded, unmatched = [], [], []
    for key in sorted(set(flat) | set(model)):
        if key not in flat or key not in model:
            unmatched.append((key, "flat" if key in flat else "model"))
            continue
        row = (key, flat[key], model[key])
        if "path_delay" in (flat[key]["check"], model[key]["check"]):
            bounded.append(row)
        elif flat[key]["edge"] != model[key]["edge"]:
            unmatched.append((key, f"captured on the {flat[key]['edge']} edge flat and the "
                                   f"{model[key]['edge']} edge in the model"))
        else:
            compared.append(row)
    return compared, bounded, unmatched


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--scratch", type=Path, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    summary, slacks, details, faults = [], [], [], []
    for mode in args.modes:
        for corner in args.corners:
            name = f"{mode}_{corner}"
            paths = [args.scratch / f"{view}_{name}.txt" for view in ("netlist", "model")]
            missing = [str(path) for path in paths if not path.is_file()]
            if missing:
                faults.append(f"{name}: no figures in {', '.join(missing)}")
                continue
            flat, model = (read_figures(path) for path in paths)
            worst = {kind: (flat.pop((kind, args.design), None), model.pop((kind, args.design), None))
                     for kind in ("worst_setup", "worst_hold")}
            compared, bounded, unmatched = compare(flat, model)
            for kind, (flat_worst, model_worst) in worst.items():
                if flat_worst is None or model_worst is None:
                    faults.append(f"{name}: no {kind.replace('_', ' ')} slack")
                    continue
                slacks.append(f"{mode:<6} {corner:<16} {kind.replace('worst_', ''):<6} "
                              f"{flat_worst['slack']:>8.3f} {model_worst['slack']:>8.3f}")
            if bounded:
                differences = [model["slack"] - flat["slack"] for _, flat, model in bounded]
                summary.append(f"{mode:<6} {corner:<16} {'bounds, slack':<22} {min(differences):>+8.3f} "
                               f"to {max(differences):+.3f}, {len(bounded)} ports")

            for kind, label in KINDS.items():
                rows = [row for row in compared if row[0][0] == kind]
                if not rows:
                    summary.append(f"{mode:<6} {corner:<16} {label:<22} {'none':>8}")
                    continue
                key, flat, model = max(rows, key=lambda row: abs(row[2]["figure"] - row[1]["figure"]))
                difference = model["figure"] - flat["figure"]
                summary.append(f"{mode:<6} {corner:<16} {label:<22} {difference:>+8.3f}  "
                               f"{key[1]:<16} {len(rows):>4} ports")
                if abs(difference) > args.limit:
                    faults.append(f"{name}: {label} of {key[1]} differs by {difference:+.3f} ns")

            details.append(f"{mode}, {corner}")
            details.append(f"  {'check':<11} {'port':<18} {'flat':>9} {'model':>9} {'model-flat':>10}")
            for (kind, port), flat, model in compared:
                details.append(f"  {kind:<11} {port:<18} {flat['figure']:>9.3f} {model['figure']:>9.3f} "
                               f"{model['figure'] - flat['figure']:>+10.3f}")
            for (kind, port), flat, model in bounded:
                details.append(f"  {kind:<11} {port:<18} bound by set_max_delay, slack {flat['slack']:.3f} "
                               f"flat, {model['slack']:.3f} in the model")
            for (kind, port), reason in unmatched:
                details.append(f"  {kind:<11} {port:<18} not compared: {reason}")
                if reason in ("flat", "model"):
                    faults.append(f"{name}: {kind} of {port} is timed only in the {reason} view")
            details.append("")

    with open(args.report, "w") as report:
        report.write("Port timing of the Liberty model against the routed netlist, in ns\n\n")
        report.write(f"Largest difference (model - flat) of each kind, limit {args.limit:.3f} ns\n\n")
        report.write("\n".join(summary) + "\n\n")
        report.write("Worst slack of each view, flat and model, with the signed-off constraints\n\n")
        report.write("\n".join(slacks) + "\n\n")
        report.write("\n".join(details) + "\n")
        for fault in faults:
            report.write(f"fault: {fault}\n")
        report.write(f"views_compare: {'FAIL' if faults else 'PASS'}\n")

    print("\n".join(summary))
    for fault in faults:
        print(f"views_compare: {fault}")
    print(f"views_compare: {'FAIL' if faults else 'PASS'}, see {args.report}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
