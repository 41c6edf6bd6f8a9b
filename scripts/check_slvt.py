#!/usr/bin/env python3
"""Threshold-voltage share of the cells."""

import argparse
import re
import sys
from collections import Counter

LIMIT = 25.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
COPIES = {"veq_slice": 4, "veq_adapt": 1, "veq_top": 1}

# Taps, fillers and decaps carry no logic and are not counted
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def log(message):
    print(f"check-slvt: {message}", flush=True)


def verilog_masters(path):
    with open(path) as handle:
        text = handle.read()
    return [match.group(1) for match in VERILOG_INSTANCE.finditer(text) if match.group(1) not in KEYWORDS]


def def_masters(path):
    masters = []
    inside = False
    declared = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = DEF_COMPONENT.match(line)
                if match:
                    masters.append(match.group(1))
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if len(masters) != declared:
        raise ValueError(f"{path}: COMPONENTS declares {declared}, {len(masters)} read")
    return masters


def count(masters):
    flavours = Counter()
    other = Counter()
    for master in masters:
        match = CELL.match(master)
        if match:
            if not PHYSICAL.match(match.group(1)):
                flavours[FLAVOURS[match.group(2)]] += 1
        else:
            other[master] += 1
    return flavours, other


def share(flavours):
    total = sum(flavours.values())
    return 100.0 * flavours["SLVT"] / total if total else 0.0


def row(name, flavours):
    total = sum(flavours.values())
    return (f"  {name:<22} {flavours['RVT']:>9} {flavours['LVT']:>9} {flavours['SLVT']:>9} "
            f"{total:>9} {share(flavours):>7.2f}%")


def main():
    parser = argparse.ArgumentParser(
        description="Count cells by threshold voltage in each level and fail above the SLVT limit.")
    parser.add_argument("--level", nargs=2, action="append", metavar=("LEVEL", "FILE"), required=True,
                        help="a level and its netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest SLVT share in percent")
    args = parser.parse_args()

    failures = []
    overall = Counter()
    lines = []
    for level, path in args.level:
        log(f"reading {level} from {path}")
        try:
            masters = def_masters(path) if path.endswith(".def") else verilog_masters(path)
        except (OSError, ValueError) as error:
            failures.append(f"{level} unreadable: {error}")
            continue
        flavours, other = count(masters)
        if sum(flavours.values()) == 0:
            failures.append(f"{level}: no standard cell found in {path}")
            continue
        copies = COPIES.get(level, 1)
        log(f"{level}: {sum(flavours.values())} cells, not counted: "
            + (", ".join(f"{name} x{number}" for name, number in sorted(other.items())) or "none"))
        lines.append(row(level, flavours))
        if share(flavours) > args.limit:
            failures.append(f"{level} SLVT share {share(flavours):.2f}% above {args.limit:g}%")
        for flavour, number in flavours.items():
            overall[flavour] += copies * number

    # Whole die with every placement of a partition
    print(f"  {'level':<22} {'RVT':>9} {'LVT':>9} {'SLVT':>9} {'cells':>9} {'SLVT':>8}")
    for line in lines:
        print(line)
    if not failures or sum(overall.values()):
        copies = ", ".join(f"{COPIES.get(level, 1)} {level}" for level, _ in args.level)
        print(row("overall", overall))
        log(f"overall counts {copies}")
        if share(overall) > args.limit:
            failures.append(f"overall SLVT share {share(overall):.2f}% above {args.limit:g}%")

    for failure in failures:
        log(f"FAIL {failure}")
    if failures:
        log(f"FAIL, {len(failures)} problem(s)")
        return 1
    log(f"PASS, SLVT share {share(overall):.2f}% overall, at most {args.limit:g}% allowed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
