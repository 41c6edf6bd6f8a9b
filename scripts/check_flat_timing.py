#!/usr/bin/env python3
"""Flat timing of the top with the partitions' netlists and parasitics."""

import argparse
import glob
import os
import re
import subprocess
import sys

LEVELS = ("veq_top", "veq_slice", "veq_adapt")
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
KIT_CORNER = {"slow": "SS", "fast": "FF"}
ADC_CORNER = {"slow": "ss", "fast": "ff"}
RESULT = re.compile(r"^flat-timing: RESULT (\w+) (\w+) (.*)$")


def log(message):
    print(f"check-flat-timing: {message}", flush=True)


def liberty_files(lib_dir, corner):
    kit = KIT_CORNER[corner]
    files = []
    for family in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for flavour in ("RVT", "LVT", "SLVT"):
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{family}_{flavour}_{kit}_nldm_*.lib*")))
            if not found:
                raise SystemExit(f"check-flat-timing: FAIL, no {family} {flavour} {kit} library in {lib_dir}")
            files.append(found[-1])
    files += [os.path.join(lib_dir, "fakeram7_64x256.lib"), os.path.join(lib_dir, "fakeregfile_32x46.lib"),
              f"macros/rx_adc/rx_adc_{ADC_CORNER[corner]}.lib"]
    return files


def pairs(items, what):
    table = dict(item.split("=", 1) for item in items)
    for level, path in table.items():
        if level not in LEVELS:
            raise SystemExit(f"check-flat-timing: FAIL, unknown level {level} in --{what}")
        if not os.path.isfile(path):
            raise SystemExit(f"check-flat-timing: FAIL, missing {what} {path}")
    return table


def judge(mode, results, floors, ceilings):
    failures = []

    # Figures held to an earlier release's: a slack no lower, a skew no higher
    for key, bound in floors.items():
        floor_mode, name = key.split(":")
        values = results.get(name)
        if floor_mode != mode:
            continue
        if not values or values[0] == "none":
            failures.append(f"{mode} {name}: no result to hold to the floor of {bound} ps")
        elif float(values[0]) < bound:
            failures.append(f"{mode} {name}: {values[0]} ps, below the floor of {bound} ps")
    for key, bound in ceilings.items():
        ceiling_mode, name = key.split(":")
        values = results.get(name)
        if ceiling_mode != mode:
            continue
        if not values or values[0] == "none":
            failures.append(f"{mode} {name}: no result to hold to the ceiling of {bound} ps")
        elif float(values[0]) > bound:
            failures.append(f"{mode} {name}: {values[0]} ps, above the ceiling of {bound} ps")
    for check in ("setup", "hold"):
        values = results.get(check)
        if not values or values[0] == "none":
            failures.append(f"{mode} {check}: no timed path")
        elif float(values[0]) < 0:
            failures.append(f"{mode} {check}: worst slack {values[0]} ps, {values[1]} failing endpoints")
    if mode == "func":
        for bound in ("adc_late", "adc_early"):
            values = results.get(bound)
            if not values or values[0] == "none":
                failures.append(f"{mode} {bound}: no path through u_adc/dout")
            elif float(values[0]) < 0:
                failures.append(f"{mode} {bound}: slack {values[0]} ps")
        values = results.get("boundary_skew")
        if not values or len(values) != 5:
            failures.append("func boundary skew: no result")
        elif int(values[1]) == 0:
            failures.append("func boundary skew: no register pair found across a partition port")
        else:
            if float(values[0]) > float(values[3]):
                failures.append(f"func boundary skew: {values[0]} ps worst, {values[2]} of {values[1]} register pairs "
                                f"above {values[3]} ps")
            if int(values[4]) != 0:
                failures.append(f"func boundary skew: {values[4]} partition port groups without a register pair")
        values = results.get("port_spread")
        if not values or len(values) != 4:
            failures.append("func port spread: no result")
        elif int(values[1]) == 0 or int(values[3]) != 0:
            failures.append(f"func port spread: no port register found in {values[3]} partition level(s)")
        elif int(values[2]) != 0:
            failures.append(f"func port spread: {values[2]} of {values[1]} port registers are more than the skew "
                            f"limit from their level's mean, worst {values[0]} ps")
        values = results.get("transmit")
        if not values:
            failures.append("func transmit: no result")
        elif int(values[0]) != 145 or int(values[1]) != 0:
            failures.append(f"func transmit: {values[1]} of {values[0]} bits not three one-cycle tx_clk stages")
    return failures


def main():
    parser = argparse.ArgumentParser(
        description="Time veq_top flat with the partitions' netlists and parasitics at one corner.")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script and exits")
    parser.add_argument("--corner", choices=KIT_CORNER, required=True)
    parser.add_argument("--mode", choices=("func", "shift"), action="append")
    parser.add_argument("--netlist", action="append", required=True, metavar="LEVEL=FILE")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=FILE",
                        help="a level's parasitics; a level without one is timed without wires")
    parser.add_argument("--lib-dir", required=True, help="the kit's NLDM Liberty folder")
    parser.add_argument("--ideal-clocks", action="store_true", help="for netlists without a clock tree")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pending", help="open items: lines of CORNER:MODE:CHECK and a reason")
    parser.add_argument("--floor", action="append", default=[], metavar="MODE:RESULT=PS",
                        help="a result's least value, such as func:hold=24.38")
    parser.add_argument("--ceiling", action="append", default=[], metavar="MODE:RESULT=PS",
                        help="a result's greatest value, such as func:boundary_skew=27.70")
    args = parser.parse_args()
    floors = {key: float(value) for key, value in (item.split("=", 1) for item in args.floor)}
    ceilings = {key: float(value) for key, value in (item.split("=", 1) for item in args.ceiling)}

    netlists = pairs(args.netlist, "netlist")
    missing = [level for level in LEVELS if level not in netlists]
    if missing:
        raise SystemExit(f"check-flat-timing: FAIL, no netlist for {' '.join(missing)}")
    spefs = pairs(args.spef, "spef")
    for level in LEVELS:
        if level not in spefs:
            log(f"WARNING {level} has no parasitics, its wires are not timed")

    # Parasitics by instance path, the top's own last
    spef_paths = []
    for path in SLICES:
        if "veq_slice" in spefs:
            spef_paths += [path, os.path.abspath(spefs["veq_slice"])]
    if "veq_adapt" in spefs:
        spef_paths += ["u_adapt", os.path.abspath(spefs["veq_adapt"])]
    if "veq_top" in spefs:
        spef_paths += ["-", os.path.abspath(spefs["veq_top"])]

    os.makedirs(args.out, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
    failures = []
    for mode in args.mode or ["func", "shift"]:
        stem = os.path.join(args.out, f"{args.corner}_{mode}")
        env = dict(os.environ, TMPDIR="/tmp",
                   FLAT_MODE=mode,
                   FLAT_LIBERTY=" ".join(os.path.abspath(path) for path in liberty_files(args.lib_dir, args.corner)),
                   FLAT_NETLISTS=" ".join(os.path.abspath(netlists[level]) for level in ("veq_slice", "veq_adapt", "veq_top")),
                   FLAT_SDC=os.path.abspath(f"constraints/veq_top_{mode}.sdc"),
                   FLAT_SPEF=" ".join(spef_paths),
                   FLAT_CLOCKS="ideal" if args.ideal_clocks else "propagated",
                   FLAT_REPORT=os.path.abspath(stem + ".rpt"),
                   FLAT_SKEW=os.path.abspath(stem + "_skew.rpt"))
        log(f"{args.corner} corner, {mode} mode, {env['FLAT_CLOCKS']} clocks: log {stem}.log")

        # Run the timer and echo its own progress lines
        results = {}
        with open(stem + ".log", "w") as log_file:
            process = subprocess.Popen(f"{args.timer} {script}", shell=True, env=env, text=True,
                                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
            for line in process.stdout:
                log_file.write(line)
                match = RESULT.match(line)
                if match:
                    results[match.group(2)] = match.group(3).split()
                if line.startswith("flat-timing:") or "Error" in line or "ERROR" in line:
                    print(line, end="", flush=True)
            status = process.wait()
        if status != 0 or "flat-timing: done" not in open(stem + ".log").read():
            failures.append(f"{mode}: the timer stopped (exit {status}), see {stem}.log")
        failures += judge(mode, results, floors, ceilings)

        # Clock arrival table, for the timing document
        if mode == "func" and os.path.isfile(stem + "_skew.rpt"):
            log(f"clock arrival across the partition ports at the {args.corner} corner ({stem}_skew.rpt)")
            print(open(stem + "_skew.rpt").read(), end="", flush=True)

    # Keep a listed open item as a miss, but do not fail on it
    listed = {}
    if args.pending:
        for line in open(args.pending):
            if line.strip() and not line.startswith("#"):
                key, _, reason = line.strip().partition(" ")
                listed[key] = reason.strip()
    open_items = []
    for failure in failures:
        key = f"{args.corner}:" + failure.split(":")[0].replace(" ", ":", 1).replace(" ", "_")
        if key in listed:
            log(f"OPEN {failure} [listed as {key}: {listed[key]}]")
            open_items.append(failure)
        else:
            log(f"FAIL {failure}")
    failures = [failure for failure in failures if failure not in open_items]
    if failures:
        log(f"FAIL, {len(failures)} problem(s) at the {args.corner} corner")
        return 1
    if open_items:
        log(f"OPEN, {len(open_items)} listed problem(s) and nothing else at the {args.corner} corner")
        return 0
    log(f"PASS, setup, hold, ADC window and transmit stages clean at the {args.corner} corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
