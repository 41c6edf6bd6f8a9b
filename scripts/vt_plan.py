#!/usr/bin/env python3
"""Threshold-voltage mix, slack histogram and leakage recovery estimate"""

import argparse
import csv
import glob
import gzip
import json
import re
import sys
from collections import Counter, defaultdict

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CORNERS = ("SS", "TT", "FF")
BINS = [float("-inf"), 0, 5, 10, 15, 20, 30, 40, 60, 80, 120, 160, 240, float("inf")]


def flavour(master):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    return FLAVOURS.get(match.group(1), "other") if match else "other"


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_leakage(paths):
    """Mean leakage over the listed states of each cell, in nW"""
    leakage = {}

    def close(cell, states, plain, scale):
        if cell and states:
            leakage[cell] = sum(states.values()) / len(states) * scale
        elif cell and plain:
            leakage[cell] = plain * scale

    for path in paths:
        scale = 1e-3
        cell = None
        states = defaultdict(float)
        plain = 0.0
        pending = None
        with open_text(path) as stream:
            for line in stream:
                line = line.strip()
                if line.startswith("leakage_power_unit"):
                    scale = {"1pW": 1e-3, "1nW": 1.0, "1uW": 1e3, "1mW": 1e6}[line.split('"')[1]]
                    continue
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    close(cell, states, plain, scale)
                    cell = match.group(1)
                    states = defaultdict(float)
                    plain = 0.0
                    pending = None
                    continue
                if line.startswith("cell_leakage_power") and cell:
                    plain = float(line.split(":")[1].strip(' ;"'))
                elif line.startswith("value :") and cell:
                    pending = float(line.split(":")[1].strip(' ;"'))
                elif line.startswith("when :") and cell and pending is not None:
                    states[line.split(":", 1)[1].strip(' ;"')] += pending
                    pending = None
            close(cell, states, plain, scale)
    return leakage


def read_table(path):
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for line in stream:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            fields["slack"] = None if fields["slack_ps"] == "-" else float(fields["slack_ps"])
            rows.append(fields)
    if not rows:
        sys.exit(f"vt-plan: {path} holds no cells")
    return rows


def bin_label(low, high):
    if low == float("-inf"):
        return f"< {high:g}"
    if high == float("inf"):
        return f">= {low:g}"
    return f"{low:g} to {high:g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="the cell table of the slack step")
    parser.add_argument("--hold-table", required=True, help="the cell table at FF, hold slack")
    parser.add_argument("--hold-guard", type=float, required=True, help="hold guard of a register, in ps")
    parser.add_argument("--level", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--guard", type=float, nargs="+", required=True, help="guard bands in ps")
    parser.add_argument("--json", help="figures for the records")
    parser.add_argument("--power", action="append", default=[], metavar="CORNER=FOLDER",
                        help="sign-off's power run of the start at a corner, for the bound there")
    parser.add_argument("--savings", help="leakage saved at TT by each master's swap, for the swap's order")
    parser.add_argument("--allowance", type=float, default=30.0,
                        help="slack beyond the guard that a cell needs in the estimate, in ps")
    args = parser.parse_args()

    rows = read_table(args.table)
    hold = {row["instance"]: row["slack"] for row in read_table(args.hold_table)}

    # A register swaps only with the hold guard to spare at FF
    for row in rows:
        if row["held"] == "-" and row["swap"] != "-" and re.match(r"(SDF|DFF|DHL|DLL|ASYNC_DFF)", row["master"]):
            slack = hold.get(row["instance"])
            if slack is None or slack < args.hold_guard:
                row["held"] = "hold"
    leakage = {}
    for corner in CORNERS:
        paths = sorted(glob.glob(f"{args.liberty_dir}/asap7sc7p5t_*_{corner}_nldm_*.lib*"))
        if not paths:
            sys.exit(f"vt-plan: no Liberty for {corner} in {args.liberty_dir}")
        leakage[corner] = read_leakage(paths)

    # Flavour mix and leakage of the cells as built
    mix = Counter(flavour(row["master"]) for row in rows)
    total = {corner: 0.0 for corner in CORNERS}
    by_flavour = {corner: Counter() for corner in CORNERS}
    missing = set()
    for row in rows:
        for corner in CORNERS:
            value = leakage[corner].get(row["master"])
            if value is None:
                missing.add(row["master"])
                continue
            total[corner] += value
            by_flavour[corner][flavour(row["master"])] += value
    if missing:
        sys.exit(f"vt-plan: no leakage for {len(missing)} masters, e.g. {sorted(missing)[:3]}")

    print(f"vt-plan: {args.level}, {len(rows)} cells with signal pins")
    print("flavour  cells  share  leakage SS/TT/FF (uW)")
    for name in ("LVT", "RVT", "SLVT", "SRAM", "other"):
        if mix[name]:
            print(f"{name:7} {mix[name]:6d} {100 * mix[name] / len(rows):5.1f}%  "
                  + " / ".join(f"{by_flavour[c][name] / 1e3:.3f}" for c in CORNERS))
    print("total cells' leakage SS/TT/FF (uW): " + " / ".join(f"{total[c] / 1e3:.3f}" for c in CORNERS))

    # Slack histogram of the cells that may swap
    swappable = [row for row in rows if row["held"] == "-" and row["swap"] != "-"]
    held = Counter(row["held"] for row in rows if row["held"] != "-" and flavour(row["master"]) == "LVT")
    held_leakage = {c: sum(leakage[c][row["master"]] for row in rows
                           if row["held"] != "-" and flavour(row["master"]) == "LVT") for c in CORNERS}
    no_slack = [row for row in swappable if row["slack"] is None]
    print(f"LVT cells open to the swap: {len(swappable)}; held: "
          + ", ".join(f"{rule} {count}" for rule, count in sorted(held.items()))
          + f"; unconstrained: {len(no_slack)}")
    print("held LVT cells' share of the leakage SS/TT/FF: "
          + " / ".join(f"{100 * held_leakage[c] / total[c]:.1f}%" for c in CORNERS))
    histogram = []
    print("slack at SS (ps)  cells  leakage recoverable at SS (uW)")
    for low, high in zip(BINS, BINS[1:]):
        cells = [row for row in swappable if row["slack"] is not None and low <= row["slack"] < high]
        saving = sum(leakage["SS"][row["master"]] - leakage["SS"][row["swap"]] for row in cells)
        histogram.append({"bin": bin_label(low, high), "cells": len(cells), "saving_uw_ss": saving / 1e3})
        print(f"{bin_label(low, high):16} {len(cells):6d}  {saving / 1e3:.3f}")

    # Recovery at each guard band, unconstrained cells counted as open
    estimates = []
    for guard in args.guard:
        chosen = [row for row in swappable if row["slack"] is None or row["slack"] >= guard]
        saving = {c: sum(leakage[c][row["master"]] - leakage[c][row["swap"]] for row in chosen) for c in CORNERS}
        after = {c: total[c] - saving[c] for c in CORNERS}
        estimates.append({"guard_ps": guard, "cells": len(chosen),
                          "saving_share": {c: saving[c] / total[c] for c in CORNERS},
                          "after_uw": {c: after[c] / 1e3 for c in CORNERS}})
        print(f"guard {guard:g} ps: {len(chosen)} cells swap, leakage falls by "
              + " / ".join(f"{100 * saving[c] / total[c]:.1f}%" for c in CORNERS) + " at SS/TT/FF")

    # The bounds: sign-off's leakage at a corner, less what the cells with
    # the guard and the allowance to spare save, each by its own leakage in
    # that run and its masters' ratio in Liberty
    goals = {}
    guard = min(args.guard)
    chosen = [row for row in swappable if row["slack"] is None or row["slack"] >= guard + args.allowance]
    for entry in args.power:
        corner, folder = entry.split("=", 1)
        with open(f"{folder}/report.json") as stream:
            start = json.load(stream)["figures"]
        instance_leakage = {}
        with open(f"{folder}/power/instances.tsv") as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                instance_leakage[row["instance"]] = float(row["leakage_w"]) * 1e3

        # The layout escapes brackets in names, sign-off does not
        missing = [row["instance"] for row in chosen if row["instance"].replace("\\", "") not in instance_leakage]
        if missing:
            sys.exit(f"vt-plan: {len(missing)} cells are not in {folder}, e.g. {missing[:3]}")
        saving = sum(instance_leakage[row["instance"].replace("\\", "")]
                     * (1 - leakage[corner][row["swap"]] / leakage[corner][row["master"]]) for row in chosen)
        goals[corner] = {"guard_ps": guard, "allowance_ps": args.allowance, "cells": len(chosen),
                         "start_leakage_mw": start["leakage_power_mw"], "start_power_mw": start["power_mw"],
                         "saving_mw": saving, "leakage_power_mw_max": start["leakage_power_mw"] - saving}
        print(f"bound at {corner}: {len(chosen)} cells with {guard + args.allowance:g} ps at SS save {1e3 * saving:.3f} uW, "
              f"{100 * saving / start['leakage_power_mw']:.2f}% of the level's {start['leakage_power_mw']:.5f} mW "
              f"(cells and macros), so leakage_power_mw max = {goals[corner]['leakage_power_mw_max']:.5f}")

    if args.savings:
        with open(args.savings, "w") as stream:
            stream.write("master\tswap\tsaving_nw\n")
            for master, swap in sorted({(row["master"], row["swap"]) for row in rows if row["swap"] != "-"}):
                stream.write(f"{master}\t{swap}\t{leakage['TT'][master] - leakage['TT'][swap]:.6f}\n")

    if args.json:
        with open(args.json, "w") as stream:
            json.dump({"level": args.level, "cells": len(rows), "mix": dict(mix),
                       "leakage_uw": {c: total[c] / 1e3 for c in CORNERS},
                       "leakage_by_flavour_uw": {c: {k: v / 1e3 for k, v in by_flavour[c].items()} for c in CORNERS},
                       "held_lvt": dict(held),
                       "held_lvt_share": {c: held_leakage[c] / total[c] for c in CORNERS}, "swappable": len(swappable), "histogram": histogram,
                       "estimates": estimates, "bounds": goals}, stream, indent=1)


if __name__ == "__main__":
    main()
