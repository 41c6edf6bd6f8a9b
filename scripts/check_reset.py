#!/usr/bin/env python3
"""Reset from unknown state in the four-state simulator."""

import argparse
import os
import shlex
import subprocess
import sys

from cell_models import write_cell_models

BENCH_DIR = "tests/reset"
TOP = "veq_reset_tb"
LEVELS = ("veq_top", "veq_slice", "veq_adapt")
MACRO_MODELS = [
    "macros/rx_adc/rx_adc_model.sv",
    "macros/fakeram7_64x256/fakeram7_64x256.sv",
    "macros/fakeregfile_32x46/fakeregfile_32x46.sv",
]


def log(message):
    print(f"check-reset: {message}", flush=True)


def rtl_files():
    with open(os.path.join(BENCH_DIR, "rtl.f")) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser(description=(
        "Run the reset bench on the RTL, or with one --netlist for each of veq_top, veq_slice and veq_adapt "
        "on those netlists with the kit's cell models from --cells. A --replace file takes the place of the "
        "listed file of the same name. Only the bench's RESET PASS line with exit status 0 passes."))
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--cells")
    parser.add_argument("--replace", action="append", default=[])
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    files = rtl_files()

    # Netlists take the place of the design's RTL
    if args.netlist:
        netlists = dict(item.split("=", 1) for item in args.netlist)
        missing = [level for level in LEVELS if level not in netlists]
        if missing:
            raise SystemExit(f"check-reset: FAIL, no netlist for {' '.join(missing)}")
        for level, path in netlists.items():
            if not os.path.isfile(path):
                raise SystemExit(f"check-reset: FAIL, missing netlist {path}")
        if not args.cells:
            raise SystemExit("check-reset: FAIL, a netlist run needs --cells")
        cells = os.path.join(args.out, "cells.v")
        count = write_cell_models(args.cells, cells)
        log(f"{count} cell models written to {cells}")
        bench = [path for path in files if path.startswith(BENCH_DIR)]
        files = bench[:1] + MACRO_MODELS + [cells] + [netlists[level] for level in LEVELS] + bench[1:]
        log("netlists: " + ", ".join(f"{level} {netlists[level]}" for level in LEVELS))

    # Swap in replacement files by name
    for path in args.replace:
        names = [os.path.basename(item) for item in files]
        if os.path.basename(path) not in names:
            raise SystemExit(f"check-reset: FAIL, {path} replaces no listed file")
        files[names.index(os.path.basename(path))] = path
        log(f"{path} replaces the listed file of that name")

    for path in files:
        if not os.path.isfile(path):
            raise SystemExit(f"check-reset: FAIL, missing {path}")
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    # Run the bench and keep its log
    command = args.simulate + " " + shlex.join(["-f", file_list, "--top", TOP, "--seed", str(args.seed)])
    log(f"simulating {len(files)} files, seed {args.seed}")
    log_path = os.path.join(args.out, "sim.log")
    result_line = None
    with open(log_path, "w") as log_file:
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, env=dict(os.environ, TMPDIR="/tmp"))
        for line in process.stdout:
            log_file.write(line)
            if "reset bench" in line or "ERROR" in line or line.startswith("RESET"):
                print(line, end="", flush=True)
            if line.startswith("RESET PASS") or line.startswith("RESET FAIL"):
                result_line = line.strip()
        status = process.wait()

    if status == 0 and result_line and result_line.startswith("RESET PASS"):
        log(f"PASS, control outputs known after the minimum resets (log {log_path})")
        return 0
    reason = result_line or "no result line from the bench"
    log(f"FAIL, {reason}, simulator exit {status} (log {log_path})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
