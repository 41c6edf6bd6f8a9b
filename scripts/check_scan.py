#!/usr/bin/env python3
"""Scan shift through every chain of the top."""

import argparse
import math
import os
import re
import subprocess
import sys

USAGE = """
The chain list has one line for each flop:

    CHAIN POSITION INSTANCE EDGE

CHAIN is the chain's index at the top (0 to 23, the bit of scan_in and
scan_out). POSITION counts the flops of a chain from the one next to
scan_in, from 0 or from 1, without gaps. INSTANCE is the flop's hierarchical
name and is only reported. EDGE is rise or fall (also pos, neg, posedge,
negedge, r, f). Fields are separated by blanks, commas or tabs. Blank lines,
lines starting with # and a header line whose first field is not a number
are skipped.

A partition's list numbers its chains at its own ports. Give it as
FILE@OFFSET, once for every placement, so that its chain k is the top's
chain OFFSET+k (a slice's lists at @0, @4, @8 and @12, the adaptation's at
@16, the top's own list without an offset).
"""

CHAINS = 24
EDGES = {"rise": "rise", "pos": "rise", "posedge": "rise", "r": "rise",
         "fall": "fall", "neg": "fall", "negedge": "fall", "f": "fall"}
BENCH = "tests/scan/veq_scan_tb.sv"
TOP = "veq_scan_tb"


def log(message):
    print(f"check-scan: {message}", flush=True)


def read_chains(path, offset, chains, problems):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = [field for field in re.split(r"[\s,]+", text) if field]
            if not fields[0].lstrip("-").isdigit():
                if chains or number > 5:
                    problems.append(f"{path} line {number}: unparsed: {text}")
                continue
            if len(fields) != 4 or not fields[1].isdigit() or fields[3].lower() not in EDGES:
                problems.append(f"{path} line {number}: unparsed: {text}")
                continue
            chain, position = int(fields[0]) + offset, int(fields[1])
            if not 0 <= chain < CHAINS:
                problems.append(f"{path} line {number}: chain {chain} outside 0 to {CHAINS - 1}")
                continue
            if position in chains.setdefault(chain, {}):
                problems.append(f"{path} line {number}: chain {chain} position {position} given twice")
            chains[chain][position] = (fields[2], EDGES[fields[3].lower()])


def check_positions(chains, problems):
    for chain, flops in chains.items():
        first = min(flops)
        if first not in (0, 1) or sorted(flops) != list(range(first, first + len(flops))):
            problems.append(f"chain {chain}: positions are not contiguous from 0 or 1")


def latency(edges):
    # Each flop captures at the next active edge after the one before it:
    # rising edges at whole cycles, falling ones halfway
    time = 0.0
    for edge in edges:
        if edge == "rise":
            time = math.floor(time) + 1.0
        else:
            time = math.floor(time + 0.5) + 0.5
    return math.floor(time)


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain." + USAGE,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--simulate", required=True, help="four-state simulator command for netlists")
    parser.add_argument("--chains", action="append", required=True, help="chain list, FILE or FILE@OFFSET")
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the top's first")
    parser.add_argument("--model", action="append", default=[], help="macro and cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    lists = [(item.rsplit("@", 1)[0], int(item.rsplit("@", 1)[1])) if "@" in item else (item, 0)
             for item in args.chains]
    for path in [path for path, _ in lists] + args.netlist + args.model:
        if not os.path.isfile(path):
            log(f"FAIL, missing {path}")
            return 1

    # Read and check the chain list
    chains = {}
    problems = []
    for path, offset in lists:
        log(f"reading {path}" + (f" as chains {offset} on" if offset else ""))
        read_chains(path, offset, chains, problems)
    check_positions(chains, problems)
    for problem in problems:
        log(f"FAIL {problem}")
    if problems or not chains:
        log("FAIL, the chain lists are not usable")
        return 1
    lengths = [0] * CHAINS
    latencies = [0] * CHAINS
    for chain, flops in sorted(chains.items()):
        edges = [flops[position][1] for position in sorted(flops)]
        lengths[chain] = len(edges)
        latencies[chain] = latency(edges)
        log(f"chain {chain}: {len(edges)} flops ({edges.count('fall')} on the falling edge), "
            f"latency {latencies[chain]} cycles")

    # Chain table for the bench
    used = ", ".join("1" if lengths[chain] else "0" for chain in range(CHAINS))
    with open(os.path.join(args.out, "scan_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS_USED = {len(chains)};\n")
        handle.write(f"localparam int MAX_LATENCY = {max(latencies)};\n")
        handle.write(f"localparam bit USED [{CHAINS}] = '{{{used}}};\n")
        handle.write(f"localparam int LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam int LATENCY [{CHAINS}] = '{{{', '.join(map(str, latencies))}}};\n")
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write(f"+incdir+{os.path.abspath(args.out)}\n")
        for path in args.model + args.netlist + [BENCH]:
            handle.write(os.path.abspath(path) + "\n")

    # Shift and compare
    command = f"{args.simulate} -f {file_list} --top {TOP} --seed {args.seed}"
    log(f"simulating {len(chains)} chains")
    log_path = os.path.join(args.out, "sim.log")
    result_line = None
    with open(log_path, "w") as log_file:
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, env=dict(os.environ, TMPDIR="/tmp"))
        for line in process.stdout:
            log_file.write(line)
            if line.startswith(("scan bench", "ERROR", "SCAN")):
                print(line, end="", flush=True)
            if line.startswith(("SCAN PASS", "SCAN FAIL")):
                result_line = line.strip()
        status = process.wait()

    if status == 0 and result_line and result_line.startswith("SCAN PASS"):
        log(f"PASS, {len(chains)} chains shift intact (log {log_path})")
        return 0
    log(f"FAIL, {result_line or 'no result line from the bench'}, simulator exit {status} (log {log_path})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
