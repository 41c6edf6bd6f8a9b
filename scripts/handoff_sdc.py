#!/usr/bin/env python3
"""Stand-alone constraints of one level, mode and corner for the hand-off."""

import argparse
import csv
import os
import re
import subprocess
import sys

DELAY = re.compile(r"^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{([^}]+)\}\](.*)$")
REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^}]+)\}\]")
PORT = re.compile(r"\[get_ports \{([^}]+)\}\]")
CLOCK = re.compile(r"^create(?:_generated)?_clock -name (\S+)(.*)$")
TOLERANCE_PS = 0.5


def log(message):
    print(f"handoff-sdc: {message}", flush=True)


def fail(message):
    log(f"FAIL, {message}")
    sys.exit(1)


def read_lines(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    with open(path) as file:
        return file.read().splitlines()


def run_timer(args, step, sdc, stem):
    env = dict(os.environ,
               HANDOFF_STEP=step,
               HANDOFF_LEVEL=args.level,
               HANDOFF_OUT=stem,
               HANDOFF_SDC=os.path.abspath(sdc),
               HANDOFF_LEF=" ".join(os.path.abspath(path) for path in args.lef),
               HANDOFF_LIBERTY=" ".join(os.path.abspath(path) for path in args.liberty),
               HANDOFF_NETLIST=os.path.abspath(args.netlist),
               HANDOFF_SPEF=os.path.abspath(args.spef))
    for path in args.lef + args.liberty + [args.netlist, args.spef, sdc]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    log_path = f"{stem}.{step}.log"
    command = ["env"] + args.timer.split() + [os.path.abspath(args.script)]
    log(f"{step}: {args.level} {args.mode} at {args.corner}, log {log_path}")
    with open(log_path, "w") as output:
        status = subprocess.run(command, env=env, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"the timer stopped with status {status} in the {step} step; see {log_path}")
    with open(log_path) as output:
        errors = [line for line in output if line.startswith(("Error", "[ERROR"))]
    if errors:
        fail(f"the timer reported {errors[0].strip()} in the {step} step")


def clock_edges(lines):
    edges = {}
    for line in lines:
        match = CLOCK.match(line)
        if not match:
            continue
        name, rest = match.groups()
        waveform = re.search(r"-waveform \{([^}]+)\}", rest)
        period = re.search(r"-period ([0-9.]+)", rest)
        if waveform:
            rise, fall = (float(value) for value in waveform.group(1).split()[:2])
        elif period:
            rise, fall = 0.0, float(period.group(1)) / 2
        else:
            # A generated clock takes its master's edges
            master = re.search(r"-master_clock \[get_clocks \{([^}]+)\}\]", rest)
            if not master or master.group(1) not in edges:
                fail(f"cannot read the edges of clock {name}: {line}")
            rise, fall = edges[master.group(1)]
        edges[name] = (rise, fall)
    return edges


def read_arrivals(path):
    """Clock arrival at each reference pin, by clock edge, as {(pin, clock, edge): {side: ps}}."""
    arrivals = {}
    lines = read_lines(path)
    if lines[0].split("\t") != ["pin", "clock", "edge", "rise_min", "rise_max", "fall_min", "fall_max"]:
        fail(f"unexpected header in {path}")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 7 or fields[2] not in ("^", "v"):
            fail(f"cannot parse '{line}' in {path}")
        pin, clock, edge = fields[:3]
        # A rising-edge register sees the clock's rising edge as a rise at its pin
        values = fields[3:5] if edge == "^" else fields[5:7]
        try:
            arrivals[(pin, clock, "rise" if edge == "^" else "fall")] = {"min": float(values[0]), "max": float(values[1])}
        except ValueError:
            continue
    return arrivals


def resolve(lines, arrivals, edges):
    """Replace every reference pin by its clock arrival, and collect the budgets."""
    resolved = []
    budgets = {}
    for line in lines:
        if not line.startswith(("set_input_delay", "set_output_delay")):
            resolved.append(line)
            continue
        match = DELAY.match(line)
        ports = PORT.findall(line)
        if not match or len(ports) != 1 or line.endswith("\\"):
            fail(f"cannot parse '{line}'")
        direction, delay, clock, options = match.groups()
        delay = float(delay)
        edge = "fall" if "-clock_fall" in options else "rise"
        sides = [side for side in ("min", "max") if f"-{side}" in options.split()] or ["min", "max"]
        reference = REFERENCE.search(options)
        value = delay
        if reference:
            pin = reference.group(1)
            if (pin, clock, edge) not in arrivals or clock not in edges:
                fail(f"no {edge} arrival of {clock} at {pin}")
            if len(sides) != 1:
                fail(f"a reference pin with both -min and -max: '{line}'")
            latency = arrivals[(pin, clock, edge)][sides[0]] - edges[clock][0 if edge == "rise" else 1]
            value = delay + latency if direction == "input" else delay - latency
            options = REFERENCE.sub("", options)
        resolved.append(f"set_{direction}_delay {value:.3f} -clock [get_clocks {{{clock}}}]{options}")
        entry = budgets.setdefault(ports[0], {"direction": direction, "clock": clock, "edge": edge})
        for side in sides:
            entry[side] = delay
            entry[f"{side}_resolved"] = value
    return resolved, budgets


def bounded_ports(lines):
    """Ports that a set_max_delay starts from, such as asynchronous resets."""
    text = "\n".join(lines).replace("\\\n", " ")
    found = set()
    for line in text.splitlines():
        if line.startswith("set_max_delay") and "-from" in line:
            found.update(PORT.findall(line.split("-to")[0]))
    return found


def read_slacks(path, timed):
    """Port slacks, 'none' where the port has no constraint or reaches no endpoint."""
    slacks = {}
    lines = read_lines(path)
    if lines[0].split("\t") != ["port", "direction", "endpoints", "setup", "hold"]:
        fail(f"unexpected header in {path}")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5 or not (fields[2] == "-" or fields[2].isdigit()):
            fail(f"cannot parse '{line}' in {path}")
        port, direction, endpoints, setup, hold = fields
        if port not in timed or endpoints == "0":
            setup = hold = "none"
        slacks[port] = [port, direction, setup, hold]
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a timing script")
    parser.add_argument("--script", default="scripts/handoff_timing.tcl")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the project's constraints of the mode")
    parser.add_argument("--work", required=True, help="folder for the timer's files")
    parser.add_argument("--out", required=True, help="the stand-alone SDC to write")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    stem = os.path.abspath(os.path.join(args.work, f"{args.mode}_{args.corner}"))

    # Read the project's constraints on the final layout
    run_timer(args, "measure", args.sdc, stem)
    written = read_lines(f"{stem}.written.sdc")
    arrivals = read_arrivals(f"{stem}.arrival.tsv")
    edges = clock_edges(written)
    resolved, budgets = resolve(written, arrivals, edges)
    if not budgets:
        fail(f"no port delay in {stem}.written.sdc")
    log(f"{len(budgets)} ports with delays, {len({key[0] for key in arrivals})} reference pins resolved")

    # Write the stand-alone file
    header = [
        f"# Generated by scripts/handoff_sdc.py from {args.sdc} on the final layout of {args.level} at the {args.corner} corner.",
        "# Port delays count from the ideal clock edge. They include the mean clock arrival at the port",
        f"# registers of this layout at the {args.corner} corner, so use this file at that corner only.",
    ]
    for (pin, clock, edge), times in sorted(arrivals.items()):
        if edge == "rise":
            start = edges[clock][0]
            header.append(f"# {clock} reaches the port registers {times['max'] - start:.1f} ps late and {times['min'] - start:.1f} ps early "
                          f"after its rising edge (at {pin}).")
    for line in resolved:
        if line.startswith("source") or "-reference_pin" in line:
            fail(f"the written constraints still depend on other files: '{line}'")
    unchecked = f"{stem}.unchecked.sdc"
    with open(unchecked, "w") as file:
        file.write("\n".join(header + resolved) + "\n")

    # Time the layout again with the written file alone
    run_timer(args, "verify", unchecked, stem)
    timed = set(budgets) | bounded_ports(written)
    before = read_slacks(f"{stem}.measure.tsv", timed)
    after = read_slacks(f"{stem}.verify.tsv", timed)
    if set(before) != set(after):
        fail("the two sessions timed different ports")
    differences = []
    for port, fields in before.items():
        for index, check in ((2, "setup"), (3, "hold")):
            old, new = fields[index], after[port][index]
            if old == "none" and new == "none":
                continue
            if "none" in (old, new) or abs(float(old) - float(new)) > TOLERANCE_PS:
                differences.append(f"{port} {check} {old} against {new}")
    for difference in differences[:10]:
        log(f"differs: {difference}")
    if differences:
        fail(f"{len(differences)} port slacks differ by more than {TOLERANCE_PS} ps with the written file")

    # Keep the budgets and slacks for the tables
    with open(f"{stem}.budgets.tsv", "w", newline="") as file:
        table = csv.writer(file, delimiter="\t", lineterminator="\n")
        table.writerow(["port", "direction", "clock", "edge", "min", "max", "min_resolved", "max_resolved", "setup", "hold"])
        for port, fields in before.items():
            entry = budgets.get(port, {})
            table.writerow([port, fields[1], entry.get("clock", ""), entry.get("edge", ""),
                            *(f"{entry[key]:.3f}" if key in entry else "" for key in ("min", "max", "min_resolved", "max_resolved")),
                            fields[2], fields[3]])
    os.replace(unchecked, args.out)
    log(f"PASS, {len(before)} ports time alike with {args.out} alone")


if __name__ == "__main__":
    main()
