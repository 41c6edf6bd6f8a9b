#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists."""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\((.*)\)\s*,?\s*$")


def log(message):
    print(f"eco-cones: {message}", flush=True)


class Problem(Exception):
    pass


# Readers

def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                directions[macro] = {}
            elif words[:1] == ["END"] and macro and words[1:2] == [macro]:
                macro = None
            elif macro and words[:1] == ["PIN"]:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif macro and pin and words[:1] == ["DIRECTION"]:
                directions[macro][pin] = words[1].rstrip(";").lower()
    return directions


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [unescape(part) for part in text[1:-1].split(",")]
    return [unescape(text)]


class Netlist:
    """One flat gate netlist: cells, their pins' nets, and each net's driver."""

    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(path, directions)

    def read(self, path, directions):
        name = None
        lines = Path(path).read_text().splitlines()
        for line in lines:
            stripped = line.strip()
            if stripped.startswith(("input ", "output ")):
                kind, rest = stripped.split(None, 1)
                rest = rest.rstrip(";")
                match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
                names = []
                if match:
                    high, low, base = int(match.group(1)), int(match.group(2)), match.group(3)
                    for bit in range(min(high, low), max(high, low) + 1):
                        names.append(f"{unescape(base)}[{bit}]")
                else:
                    names = [unescape(part) for part in rest.split(",")]
                (self.inputs if kind == "input" else self.outputs).update(names)
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "wire", "input", "output"):
                master, name = match.group(1), unescape(match.group(2))
                self.cells[name] = {"master": master, "pins": {}}
                continue
            if name is None:
                continue
            if stripped.startswith(");"):
                name = None
                continue
            match = PIN.search(stripped)
            if match:
                pin, text = match.group(1), match.group(2)
                bits = split_bits(text)
                pins = self.cells[name]["pins"]
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net
        for name, cell in self.cells.items():
            table = directions.get(cell["master"])
            if table is None:
                raise Problem(f"{path}: no LEF for {cell['master']} ({name})")
            for pin, net in cell["pins"].items():
                direction = table.get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    raise Problem(f"{path}: {cell['master']} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        log(f"{path}: {len(self.cells)} cells, {len(self.driver)} driven nets")

    def kind(self, name):
        master = self.cells[name]["master"]
        if SEQUENTIAL.match(master):
            return "sequential"
        if not master.endswith(tuple(f"_ASAP7_75t_{flavor}" for flavor in ("R", "L", "SL"))):
            return "macro"
        return "gate"


# Structural keys: registers, macros and ports are leaves by name

def constant(net):
    if net in ("1'b0", "1'h0"):
        return "c0"
    if net in ("1'b1", "1'h1"):
        return "c1"
    return None


def liberty_functions(paths):
    """Output functions of each cell, as Python expressions of its inputs."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = pin = None
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


def signatures(netlist, directions, functions, width, seed):
    """Values of every net under random register, macro and port values."""
    mask = (1 << width) - 1
    values = {}

    # Leaves take values in segments of different bias, so that a change
    # behind a wide OR or AND of registers still shows
    segments = (1, 2, 4, 6, -2, -4)
    part = width // len(segments)

    def leaf(name):
        generator = random.Random(f"{seed}:{name}")
        value = 0
        for index, bias in enumerate(segments):
            bits = (1 << part) - 1
            for _ in range(abs(bias)):
                bits &= generator.getrandbits(part)
            if bias < 0:
                bits = ~bits & ((1 << part) - 1)
            value |= bits << (index * part)
        return value

    def value_of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            fixed = constant(current)
            if fixed:
                values[current] = 0 if fixed == "c0" else mask
                stack.pop()
                continue
            if current not in netlist.driver:
                values[current] = leaf("net:" + current)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            cell = netlist.cells[name]
            if netlist.kind(name) != "gate":
                values[current] = leaf(f"{name}:{pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in cell["pins"].items()
                      if directions[cell["master"]].get(re.sub(r"\[\d+\]$", "", p)) != "output"}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            table = functions.get(cell["master"])
            if table is None or pin not in table:
                raise Problem(f"no Liberty function for {cell['master']}/{pin}")
            scope = {p: values[n] for p, n in inputs.items()}
            values[current] = eval(table[pin], {}, scope) & mask
            stack.pop()
        return values[net]

    return value_of


def function_of(master):
    """A cell's function, without its drive strength and threshold voltage."""
    return re.sub(r"x\d+(p\d+)?f?_ASAP7_75t_[A-Z]+$", "", master)


SYMMETRIC = re.compile(r"^(AND|NAND|OR|NOR|XOR|XNOR|MAJ|FA|HA)\d*$")


def input_text(master, inputs, keys):
    """Inputs of a gate in an order that does not depend on pin swaps."""
    function = function_of(master)
    if SYMMETRIC.match(function) and function not in ("FA", "HA"):
        return ",".join(sorted(keys[n] for p, n in inputs))
    groups = defaultdict(list)
    for pin, net in inputs:
        groups[re.sub(r"\d+$", "", pin)].append(keys[net])
    if function in ("FA",):
        return ",".join(sorted(keys[n] for p, n in inputs))
    return ";".join(f"{group}=" + ",".join(sorted(members)) for group, members in sorted(groups.items()))


def structural_keys(netlist, directions):
    keys = {}

    def key_of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in keys:
                stack.pop()
                continue
            fixed = constant(current)
            if fixed:
                keys[current] = fixed
                stack.pop()
                continue
            if current not in netlist.driver:
                if current in netlist.inputs:
                    keys[current] = "p:" + current
                else:
                    keys[current] = "u:" + current
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            cell = netlist.cells[name]
            if netlist.kind(name) == "gate" and function_of(cell["master"]) == "BUF":
                source = cell["pins"].get("A")
                if source not in keys:
                    stack.append(source)
                    continue
                keys[current] = keys[source]
                stack.pop()
                continue
            if netlist.kind(name) != "gate":
                keys[current] = f"s:{name}:{pin}"
                stack.pop()
                continue
            inputs = [(p, n) for p, n in sorted(cell["pins"].items())
                      if directions[cell["master"]].get(re.sub(r"\[\d+\]$", "", p)) != "output"]
            missing = [n for p, n in inputs if n not in keys]
            if missing:
                stack.extend(missing)
                continue
            text = function_of(cell["master"]) + "|" + input_text(cell["master"], inputs, keys)
            keys[current] = hashlib.sha1(text.encode()).hexdigest() + ":" + pin
            stack.pop()
        return keys[net]

    return key_of


def sinks(netlist, directions):
    """Every input pin of a register, clock gate or macro, and every output port."""
    found = {}
    for name, cell in netlist.cells.items():
        if netlist.kind(name) == "gate":
            continue
        for pin, net in cell["pins"].items():
            if directions[cell["master"]].get(re.sub(r"\[\d+\]$", "", pin)) != "output":
                found[(name, pin)] = net
    for port in netlist.outputs:
        found[("port", port)] = port
    return found


def net_name(text):
    return "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", text).strip("_")


def scan_twin(master):
    match = re.match(r"^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$", master)
    if not match:
        raise Problem(f"new register of {master}, which has no scan twin")
    return f"SDF{match.group(1)}{match.group(2)}{match.group(3)}"


def routed_instances(path):
    """Instance names of the netlist written from the routed database."""
    names = set()
    pattern = re.compile(r"^ ([A-Za-z_][A-Za-z0-9_]*) (\\\S+|[A-Za-z_][A-Za-z0-9_$]*) +\(")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in ("wire", "input", "output", "module", "assign"):
            names.add(unescape(match.group(2)))
    log(f"{path}: {len(names)} instances")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist of the base design")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--routed", required=True, help="netlist written from the routed base database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell functions")
    parser.add_argument("--out", required=True, help="patch file for the layout")
    parser.add_argument("--peers", required=True, help="base registers that share a new register's clock")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    try:
        directions = lef_directions(args.lef)
        base = Netlist(args.base, directions)
        patched = Netlist(args.patched, directions)
        routed = routed_instances(args.routed)
        base_key = structural_keys(base, directions)
        patched_key = structural_keys(patched, directions)
        functions = liberty_functions(args.liberty)
        width = 6 * 2048
        base_value = signatures(base, directions, functions, width, 1)
        patched_value = signatures(patched, directions, functions, width, 1)

        # A net that is nearly constant under random values, such as an
        # address decode, is matched by structure alone
        def telling(value):
            ones = bin(value).count("1")
            return width // 50 < ones < width - width // 50

        # Index the base's nets by structure, where the driving gate still
        # stands in the routed database
        by_key = {}
        for net in base.driver:
            key = base_key(net)
            name, pin = base.driver[net]
            if base.kind(name) == "gate" and name not in routed:
                continue
            by_key.setdefault(key, (name, pin))
        by_value = {}
        for net in base.driver:
            name, pin = base.driver[net]
            if base.kind(name) == "gate" and name not in routed:
                continue
            value = base_value(net)
            if telling(value):
                by_value.setdefault(value, (name, pin))

        # Gates near registers, such as address decodes, are copied rather
        # than loaded further, since their start paths are short of slack
        # too; deep logic, such as stage 3 of the trim, is shared
        base_levels = {}

        def base_level(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in base_levels:
                    stack.pop()
                    continue
                driver = base.driver.get(current)
                if driver is None or base.kind(driver[0]) != "gate":
                    base_levels[current] = 0
                    stack.pop()
                    continue
                cell = base.cells[driver[0]]
                inputs = [n for p, n in cell["pins"].items()
                          if directions[cell["master"]].get(re.sub(r"\[\d+\]$", "", p)) != "output"]
                missing = [n for n in inputs if n not in base_levels]
                if missing:
                    stack.extend(missing)
                    continue
                base_levels[current] = 1 + max((base_levels[n] for n in inputs), default=0)
                stack.pop()
            return base_levels[net]

        shared_level = 8
        by_key = {key: found for key, found in by_key.items()
                  if base.kind(found[0]) != "gate" or base_level(base.cells[found[0]]["pins"][found[1]]) >= shared_level}
        by_value = {value: found for value, found in by_value.items()
                    if base.kind(found[0]) != "gate" or base_level(base.cells[found[0]]["pins"][found[1]]) >= shared_level}

        # Compare sinks
        base_sinks = sinks(base, directions)
        patched_sinks = sinks(patched, directions)
        new_registers = sorted(name for name in patched.cells
                               if patched.kind(name) != "gate" and name not in base.cells)
        removed = sorted(name for name in base.cells if base.kind(name) != "gate" and name not in patched.cells)
        if removed:
            raise Problem(f"registers or macros removed by the patch: {removed[:5]}")
        # A sink whose cone reaches a new register has changed, however
        # rarely random values show it: the read-back of a register behind a
        # wide OR is one such
        reaches_new = {}

        def reaches(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in reaches_new:
                    stack.pop()
                    continue
                driver = patched.driver.get(current)
                if driver is None:
                    reaches_new[current] = False
                    stack.pop()
                    continue
                if patched.kind(driver[0]) != "gate":
                    reaches_new[current] = driver[0] in new_registers
                    stack.pop()
                    continue
                cell = patched.cells[driver[0]]
                inputs = [n for p, n in cell["pins"].items()
                          if directions[cell["master"]].get(re.sub(r"\[\d+\]$", "", p)) != "output"]
                missing = [n for n in inputs if n not in reaches_new]
                if missing:
                    stack.extend(missing)
                    continue
                reaches_new[current] = any(reaches_new[n] for n in inputs)
                stack.pop()
            return reaches_new[net]

        changed = []
        for sink, net in sorted(patched_sinks.items()):
            if sink[0] in new_registers:
                changed.append(sink)
            elif sink not in base_sinks:
                raise Problem(f"pin {sink} is new on a cell of the base")
            elif reaches(net) or (patched_key(net) != base_key(base_sinks[sink]) and
                                  patched_value(net) != base_value(base_sinks[sink])):
                changed.append(sink)
        log(f"{len(new_registers)} new registers, {len(changed)} sink pins to connect")

        # Resolve the patched cones into the routed database
        resolved = {}
        new_cells = {}

        def resolve(net):
            if net in resolved:
                return resolved[net]
            fixed = constant(net)
            if fixed:
                resolved[net] = fixed
                return fixed
            if net not in patched.driver:
                if net in patched.inputs:
                    resolved[net] = "port:" + net
                    return resolved[net]
                raise Problem(f"net {net} of the patched netlist has no driver")
            name, pin = patched.driver[net]
            if patched.kind(name) != "gate":
                if name in new_registers:
                    resolved[net] = "new:" + net_name(f"{name}_{pin}")
                elif name in routed:
                    resolved[net] = f"db:{name}/{pin}"
                else:
                    raise Problem(f"register {name} is not in the routed database")
                return resolved[net]
            key = patched_key(net)
            value = patched_value(net)
            found = by_key.get(key) or (by_value.get(value) if telling(value) else None)
            if found:
                resolved[net] = f"db:{found[0]}/{found[1]}"
                return resolved[net]
            cell = patched.cells[name]
            copy = net_name(name)
            if copy not in new_cells:
                new_cells[copy] = {"master": cell["master"], "pins": {}, "source": name}
                for cell_pin, cell_net in sorted(cell["pins"].items()):
                    if directions[cell["master"]].get(re.sub(r"\[\d+\]$", "", cell_pin)) == "output":
                        new_cells[copy]["pins"][cell_pin] = "new:" + net_name(f"{name}_{cell_pin}")
            resolved[net] = new_cells[copy]["pins"][pin]
            for cell_pin, cell_net in sorted(cell["pins"].items()):
                if directions[cell["master"]].get(re.sub(r"\[\d+\]$", "", cell_pin)) != "output":
                    new_cells[copy]["pins"][cell_pin] = resolve(cell_net)
            return resolved[net]

        connections = []
        for sink in changed:
            name, pin = sink
            net = patched_sinks[sink]
            if name == "port":
                raise Problem(f"output port {pin} changed, which the frozen pins do not allow")
            master = patched.cells[name]["master"]
            if pin in ("CLK",) and name not in new_registers:
                raise Problem(f"clock of {name} changed")
            if pin == "CLK":
                continue
            connections.append((name, pin, resolve(net)))

        # Anchor each new cell at the start cell that drives its deepest
        # input, so that the new logic sits beside the path that limits it
        levels = {}

        def level(net):
            if net in levels:
                return levels[net]
            levels[net] = 0
            if net in patched.driver:
                name, pin = patched.driver[net]
                if patched.kind(name) == "gate":
                    cell = patched.cells[name]
                    inputs = [n for p, n in cell["pins"].items()
                              if directions[cell["master"]].get(re.sub(r"\[\d+\]$", "", p)) != "output"]
                    levels[net] = 1 + max((level(n) for n in inputs), default=0)
            return levels[net]

        copy_of = {cell["source"]: copy for copy, cell in new_cells.items()}
        anchors = {}
        visiting = set()

        def anchor_of(net):
            ref = resolved.get(net)
            if ref is None:
                return None
            if ref.startswith("db:"):
                return ref[3:].split("/")[0]
            if net not in patched.driver:
                return None
            name, pin = patched.driver[net]
            target = name if name in new_registers else copy_of.get(name)
            if target is None or target in visiting:
                return None
            if target in anchors:
                return anchors[target]
            visiting.add(target)
            cell = patched.cells[name]
            if name in new_registers:
                inputs = [cell["pins"]["D"]]
            else:
                inputs = sorted((n for p, n in cell["pins"].items()
                                 if directions[cell["master"]].get(re.sub(r"\[\d+\]$", "", p)) != "output"),
                                key=lambda n: -level(n))
            found = None
            for input_net in inputs:
                found = anchor_of(input_net)
                if found:
                    break
            visiting.discard(target)
            anchors[target] = found
            return found

        for name in new_registers:
            anchor_of(patched.cells[name]["pins"]["QN"])
        for copy, cell in new_cells.items():
            source = patched.cells[cell["source"]]
            output = next(n for p, n in source["pins"].items()
                          if directions[source["master"]].get(re.sub(r"\[\d+\]$", "", p)) == "output")
            anchor_of(output)

        # The new registers' own cones stay beside their anchors, since they
        # carry the paths from stage 3; the rest are drawn between their nets
        held = set(new_registers)
        stack = [patched.cells[name]["pins"]["D"] for name in new_registers]
        while stack:
            net = stack.pop()
            if net not in patched.driver:
                continue
            name, pin = patched.driver[net]
            copy = copy_of.get(name)
            if copy is None or copy in held:
                continue
            held.add(copy)
            cell = patched.cells[name]
            stack.extend(n for p, n in cell["pins"].items()
                         if directions[cell["master"]].get(re.sub(r"\[\d+\]$", "", p)) != "output")

        # Write the patch
        with open(args.out, "w") as out:
            out.write("# generated by scripts/eco_cones.py from the base and patched netlists\n")
            for name in new_registers:
                cell = patched.cells[name]
                master = scan_twin(cell["master"]) if cell["master"].startswith("DFF") else cell["master"]
                clock = cell["pins"].get("CLK", "")
                out.write(f"register\t{name}\t{master}\t{clock}\tnew:{net_name(name + '_QN')}\n")
            for copy, cell in sorted(new_cells.items()):
                out.write(f"cell\t{copy}\t{cell['master']}\t{cell['source']}\n")
                for pin, ref in sorted(cell["pins"].items()):
                    out.write(f"pin\t{copy}\t{pin}\t{ref}\n")
            for name, pin, ref in connections:
                out.write(f"sink\t{name}\t{pin}\t{ref}\n")
            for name, target in sorted(anchors.items()):
                if target:
                    kind = "held" if name in held else "drawn"
                    out.write(f"anchor\t{name}\t{target}\t{kind}\n")
        # Base registers of the same clock net and master edge, whose clock
        # leaves the new registers may join
        peers = set()
        for name in new_registers:
            cell = patched.cells[name]
            edge = cell["master"][:4]
            clock = cell["pins"].get("CLK")
            for other, other_cell in base.cells.items():
                if other_cell["master"][:4] == edge and other_cell["pins"].get("CLK") == clock:
                    peers.add(other)
        Path(args.peers).write_text("".join(f"{name}\n" for name in sorted(peers)))
        log(f"{len(peers)} base registers share the new registers' clocks")
        masters = Counter(cell["master"] for cell in new_cells.values())
        reused = sum(1 for ref in resolved.values() if ref.startswith("db:"))
        log(f"{len(new_cells)} new gates, {reused} nets of the routed database reused")
        for master, count in masters.most_common():
            log(f"  {count:5d} {master}")
        log(f"patch in {args.out}")
    except Problem as problem:
        log(f"ERROR {problem}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
