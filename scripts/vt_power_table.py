#!/usr/bin/env python3
"""Power and leakage of each level at each corner, from sign-off's power runs"""

import argparse
import csv
import json
import os
import re
import sys

SPLIT = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
         "leakage_power_mw"]


def flavour(cell):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
    if not match:
        return "macros"
    return {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}.get(match.group(1), "other")


def read_run(folder, corner):
    """Figures and leakage by flavour of one power run; any missing part fails"""
    report = os.path.join(folder, "report.json")
    instances = os.path.join(folder, "power", "instances.tsv")
    for path in (report, instances):
        if not os.path.isfile(path):
            sys.exit(f"vt-power-table: {path} is missing")
    with open(report) as stream:
        data = json.load(stream)
    power = data.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        sys.exit(f"vt-power-table: the power check of {folder} did not run or did not pass")
    totals = [item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"]
    if not totals or not re.search(rf"corner {corner}\b", totals[0]):
        sys.exit(f"vt-power-table: {folder} is not a run at {corner}: {totals}")
    figures = data.get("figures", {})
    missing = [name for name in SPLIT if name not in figures]
    if missing:
        sys.exit(f"vt-power-table: {report} has no {', '.join(missing)}")
    leakage = {}
    with open(instances) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            kind = flavour(row["cell"])
            leakage[kind] = leakage.get(kind, 0.0) + float(row["leakage_w"]) * 1e3
    return figures, leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LEVEL", "CORNER", "FOLDER"),
                        help="a power run of a level at a corner")
    parser.add_argument("--json", help="the table as JSON")
    parser.add_argument("--max", nargs=3, action="append", default=[], metavar=("LEVEL", "CORNER", "MW"),
                        help="a bound on a level's leakage_power_mw at a corner")
    parser.add_argument("--pending", help="open items: lines of leakage:LEVEL:CORNER and a reason")
    args = parser.parse_args()

    table = {}
    for level, corner, folder in args.run:
        figures, leakage = read_run(folder, corner)
        table.setdefault(level, {})[corner] = {"figures": {name: figures[name] for name in SPLIT},
                                               "leakage_mw": leakage}

    print("level  corner  power  clock  registers  combinational  macros  leakage (mW)   cells' leakage LVT / RVT (uW)")
    for level, corners in table.items():
        for corner, entry in corners.items():
            figures = entry["figures"]
            leakage = entry["leakage_mw"]
            print(f"{level} {corner} " + " ".join(f"{figures[name]:.4f}" for name in SPLIT)
                  + f"   {1e3 * leakage.get('LVT', 0):.2f} / {1e3 * leakage.get('RVT', 0):.2f}"
                  + f"  macros {leakage.get('macros', 0):.4f}")
    if args.json:
        with open(args.json, "w") as stream:
            json.dump(table, stream, indent=1)

    # Leakage bounds, each judged on a run that the table holds. A listed
    # miss stays a miss, printed as OPEN, but does not fail.
    listed = {}
    if args.pending:
        for line in open(args.pending):
            if line.strip() and not line.startswith("#"):
                key, _, reason = line.strip().partition(" ")
                listed[key] = reason.strip()
    failed = 0
    for level, corner, bound in args.max:
        entry = table.get(level, {}).get(corner)
        if entry is None:
            print(f"vt-power-table: FAIL no run of {level} at {corner} for its bound of {bound} mW")
            failed += 1
            continue
        value = entry["figures"]["leakage_power_mw"]
        verdict = "PASS" if value <= float(bound) else "FAIL"
        key = f"leakage:{level}:{corner}"
        note = ""
        if verdict == "FAIL" and key in listed:
            verdict = "OPEN"
            note = f" [listed as {key}: {listed[key]}]"
        failed += verdict == "FAIL"
        print(f"vt-power-table: {verdict} {level} leakage at {corner} {value:.5f} mW, bound {float(bound):.5f} mW{note}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
