#!/usr/bin/env python3
"""Ring hand-off between the slices."""

import argparse
import re
import sys
from collections import defaultdict

from check_scan_chains import Level, Problem, expand, lef_directions, read_netlist

SLICES = [f"u_slice{index}" for index in range(4)]
BUSES = ("sum", "carry")
RING_CLOSE = "u_ring_close"
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^INV\w*_ASAP7")
REGISTER = re.compile(r"^(SDF|DFF)\w*_ASAP7")


def log(message):
    print(f"check-slice-handoff: {message}", flush=True)


def read_level(path, name, directions):
    modules = read_netlist(path)
    if name not in modules:
        raise Problem(f"{path}: no module {name}")
    return Level(name, modules[name], modules, directions)


def pin_bits(level, instance, pin):
    # Bits of one instance pin, index 0 first
    bits = [bit for bit in level.instances[instance]["pins"] if re.fullmatch(re.escape(pin) + r"\[\d+\]", bit)]
    return sorted(bits, key=lambda bit: int(bit[len(pin) + 1:-1]))


def forward(level, net):
    # Places a net reaches through buffers and inverters, with the cells
    # passed. A chain's end may tap a ring register, so scan inputs and
    # scan_out ports are left out.
    found = []
    pending = [(net, ())]
    while pending:
        net, path = pending.pop()
        for instance, pin in level.loads.get(net, []):
            if instance == "":
                if not re.match(r"scan_out(\[|$)", pin):
                    found.append((f"port {pin}", pin, path))
                continue
            cell = level.instances[instance]["cell"]
            if pin == "SI" and REGISTER.match(cell):
                continue
            if BUFFER.match(cell) or INVERTER.match(cell):
                if len(path) > 50:
                    found.append((instance, pin, path + (cell,)))
                    continue
                output = level.passes(instance)
                pending.append((output, path + (cell,)))
                continue
            found.append((instance, pin, path))
    return found


def backward(level, net):
    # Driver of a net behind buffers and inverters, with the cells passed
    path = ()
    for _ in range(50):
        if net not in level.drivers:
            return None, None, path
        instance, pin = level.drivers[net]
        if instance == "":
            return f"port {pin}", pin, path
        cell = level.instances[instance]["cell"]
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            return instance, pin, path
        path = (cell,) + path
        inputs = [name for name, direction in level.instances[instance]["directions"].items()
                  if direction == "input"]
        net = level.instances[instance]["pins"].get(inputs[0])
    return None, None, path


def between(path, inversions):
    # What stands between two registers besides buffers, or None if nothing.
    # The kit's scan flops give only QN, so a register driven from QN is
    # followed by exactly one inverter.
    inverters = sum(1 for cell in path if INVERTER.match(cell))
    logic = [cell for cell in path if not BUFFER.match(cell) and not INVERTER.match(cell)]
    if logic:
        return " ".join(logic)
    if inverters != inversions:
        return f"{inverters} inverters where {inversions} restore the flop's polarity"
    return None


def describe(level, instance, pin, path):
    cell = level.instances.get(instance, {}).get("cell")
    place = f"{instance}/{pin}" + (f" of {cell}" if cell and not instance.startswith("u_slice") else "")
    return f"{place} through {', '.join(path)}" if path else f"{place} directly"


def check_top(level, problems):
    buffers = defaultdict(list)
    for index, sender in enumerate(SLICES):
        receiver = SLICES[(index + 1) % len(SLICES)]
        if sender not in level.instances or receiver not in level.instances:
            problems.append(f"{sender} or {receiver} is not in {level.name}")
            continue
        for bus in BUSES:
            outputs = pin_bits(level, sender, f"ring_out_{bus}")
            inputs = pin_bits(level, receiver, f"ring_in_{bus}")
            if not outputs or len(outputs) != len(inputs):
                problems.append(f"{sender}.ring_out_{bus} has {len(outputs)} bits, "
                                f"{receiver}.ring_in_{bus} {len(inputs)}")
                continue
            for output, wanted in zip(outputs, inputs):
                label = f"{sender}/{output}"
                found = forward(level, level.instances[sender]["pins"][output])
                if len(found) != 1:
                    places = "; ".join(describe(level, *item) for item in found[:3]) or "nothing"
                    problems.append(f"{label} reaches {len(found)} places: {places}")
                    continue
                instance, pin, path = found[0]

                # Slice 3 to slice 0 through the ring-close register
                if sender == SLICES[-1]:
                    cell = level.instances.get(instance, {}).get("cell", "")
                    if not (instance.startswith(RING_CLOSE) and REGISTER.match(cell) and pin == "D"):
                        problems.append(f"{label} reaches {describe(level, instance, pin, path)}, "
                                        f"not a {RING_CLOSE} register")
                        continue
                    extra = between(path, 0)
                    if extra:
                        problems.append(f"{label} reaches {instance}/D through {extra}")
                        continue
                    buffers[(sender, RING_CLOSE)].append(len(path))
                    outputs_of = [(name, net) for name, net in level.instances[instance]["pins"].items()
                                  if level.instances[instance]["directions"].get(name) == "output"]
                    if len(outputs_of) != 1:
                        problems.append(f"{instance} has {len(outputs_of)} outputs")
                        continue
                    flop_pin, flop_net = outputs_of[0]
                    label = f"{instance}/{flop_pin}"
                    found = forward(level, flop_net)
                    if len(found) != 1:
                        places = "; ".join(describe(level, *item) for item in found[:3]) or "nothing"
                        problems.append(f"{label} reaches {len(found)} places: {places}")
                        continue
                    instance, pin, path = found[0]
                    inversions = 1 if flop_pin == "QN" else 0
                else:
                    inversions = 0

                if (instance, pin) != (receiver, wanted):
                    problems.append(f"{label} reaches {describe(level, instance, pin, path)}, "
                                    f"not {receiver}/{wanted}")
                    continue
                extra = between(path, inversions)
                if extra:
                    problems.append(f"{label} reaches {receiver}/{wanted} through {extra}")
                    continue
                buffers[(sender if sender != SLICES[-1] else RING_CLOSE, receiver)].append(
                    sum(1 for cell in path if BUFFER.match(cell)))
    return buffers


def check_slice(level, problems):
    bits = 0
    for bus in BUSES:
        for port in expand(f"ring_out_{bus}", level.module["widths"]):
            bits += 1
            instance, pin, path = backward(level, level.net(port))
            cell = level.instances.get(instance, {}).get("cell", "") if instance else ""
            if not REGISTER.match(cell) or pin not in ("Q", "QN"):
                problems.append(f"{level.name}/{port} is driven by "
                                f"{describe(level, instance, pin, path) if instance else 'nothing'}")
                continue
            extra = between(path, 1 if pin == "QN" else 0)
            if extra:
                problems.append(f"{level.name}/{port} is driven by {instance}/{pin} through {extra}")
        for port in expand(f"ring_in_{bus}", level.module["widths"]):
            bits += 1
            found = forward(level, level.net(port))
            if not found:
                problems.append(f"{level.name}/{port} reaches nothing")
            for instance, pin, path in found:
                cell = level.instances.get(instance, {}).get("cell", "")
                if not REGISTER.match(cell) or pin != "D":
                    problems.append(f"{level.name}/{port} reaches {describe(level, instance, pin, path)}, not a register")
                elif between(path, 0):
                    problems.append(f"{level.name}/{port} reaches {instance}/D through {between(path, 0)}")
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", required=True, help="netlist of veq_top")
    parser.add_argument("--slice", help="netlist of veq_slice, for the registers behind its ring pins")
    args = parser.parse_args()

    problems = []
    try:
        directions = lef_directions(args.lef)
        log(f"reading {args.top}")
        top = read_level(args.top, "veq_top", directions)
        buffers = check_top(top, problems)
        for (sender, receiver), counts in buffers.items():
            buffered = sum(1 for count in counts if count)
            most = max(counts)
            detail = f", {buffered} through up to {most} buffer{'s' if most > 1 else ''}" if buffered else ""
            log(f"{sender} to {receiver}: {len(counts)} clean bits, {len(counts) - buffered} with no buffer{detail}")
        if args.slice:
            log(f"reading {args.slice}")
            bits = check_slice(read_level(args.slice, "veq_slice", directions), problems)
            log(f"veq_slice: {bits} ring pins checked against their registers")
    except (Problem, OSError) as error:
        log(f"FAIL {error}")
        return 1

    for problem in problems[:40]:
        log(f"FAIL {problem}")
    if problems:
        log(f"FAIL, {len(problems)} ring bits with logic or a wrong end")
        return 1
    log("PASS, every ring hop runs register to register with only buffers between, "
        "and one inverter behind each QN")
    return 0


if __name__ == "__main__":
    sys.exit(main())
