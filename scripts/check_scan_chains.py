#!/usr/bin/env python3
"""Scan chain structure of the routed netlists."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

PARTITIONS = ("veq_slice", "veq_adapt")
FLOP = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC)")
NEGATIVE = re.compile(r"^(SDFL|DFFL)")


def log(message):
    print(f"check-scan-chains: {message}", flush=True)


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
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
            elif macro and pin and words[:1] == ["DIRECTION"]:
                directions[macro][pin] = words[1].rstrip(";").lower()
    return directions


def strip_name(name):
    return name[1:] if name.startswith("\\") else name


def expand(expression, widths):
    # Bits of a connection, most significant first
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for item in expression[1:-1].split(","):
            bits += expand(item, widths)
        return bits
    if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", expression):
        return [f"constant {expression}"]
    part = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", expression)
    if part:
        high, low = int(part.group(2)), int(part.group(3))
        step = -1 if high >= low else 1
        return [f"{strip_name(part.group(1))}[{index}]" for index in range(high, low + step, step)]
    name = strip_name(expression)
    if name in widths and widths[name] is not None:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_netlist(path):
    modules = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        module = {"ports": {}, "widths": {}, "instances": [], "assigns": []}
        statements = re.split(r";\s*\n", body)
        for statement in statements[1:]:
            statement = " ".join(statement.split())
            if not statement:
                continue
            words = statement.split()
            if words[0] in ("input", "output", "inout", "wire"):
                ranged = re.fullmatch(r"(\w+)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)", statement)
                if not ranged:
                    raise Problem(f"{path}: unparsed declaration: {statement[:80]}")
                width = (int(ranged.group(2)), int(ranged.group(3))) if ranged.group(2) else None
                for net in ranged.group(4).split(","):
                    net = strip_name(net.strip())
                    module["widths"][net] = width
                    if words[0] != "wire":
                        module["ports"][net] = words[0]
                continue
            if words[0] == "assign":
                sides = re.fullmatch(r"assign (\S+) = (\S+)", statement)
                if not sides:
                    raise Problem(f"{path}: unparsed assignment: {statement[:80]}")
                module["assigns"].append((strip_name(sides.group(1)), strip_name(sides.group(2))))
                continue
            instance = re.fullmatch(r"(\S+) (\\\S+|\S+) ?\((.*)\)", statement)
            if not instance:
                raise Problem(f"{path}: unparsed statement: {statement[:80]}")
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(3)):
                connections[pin] = expression
            module["instances"].append({"cell": instance.group(1), "name": strip_name(instance.group(2)),
                                        "connections": connections})
        modules[name] = module
    if not modules:
        raise Problem(f"{path}: no module")
    return modules


# Connectivity of one module

class Level:
    def __init__(self, name, module, modules, directions):
        self.name = name
        self.module = module
        self.drivers = {}
        self.loads = defaultdict(list)
        self.instances = {}
        alias = {}
        for left, right in module["assigns"]:
            for left_bit, right_bit in zip(expand(left, module["widths"]), expand(right, module["widths"])):
                alias[left_bit] = right_bit
        self.alias = alias

        for instance in module["instances"]:
            cell = instance["cell"]
            if cell in modules:
                pins = {}
                for port, direction in modules[cell]["ports"].items():
                    width = modules[cell]["widths"][port]
                    bits = expand(port, {port: width})
                    for bit in bits:
                        pins[bit] = direction
                submodule = modules[cell]
            elif cell in directions:
                pins = directions[cell]
                submodule = None
            else:
                raise Problem(f"{name}: cell {cell} of {instance['name']} has no LEF or module")
            bits_of = {}
            for pin, expression in instance["connections"].items():
                nets = [self.net(bit) for bit in expand(expression, module["widths"])]
                if submodule is not None:
                    width = submodule["widths"].get(pin)
                    pin_bits = expand(pin, {pin: width})
                elif pin in pins:
                    pin_bits = [pin]
                else:
                    indices = sorted((int(bit[len(pin) + 1:-1]) for bit in pins
                                      if re.fullmatch(re.escape(pin) + r"\[\d+\]", bit)), reverse=True)
                    pin_bits = [f"{pin}[{index}]" for index in indices] or [pin]
                if len(nets) != len(pin_bits):
                    raise Problem(f"{name}: {instance['name']}.{pin} has {len(nets)} bits, wanted {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, nets):
                    bits_of[pin_bit] = net
                    direction = pins.get(pin_bit)
                    if direction is None:
                        raise Problem(f"{name}: {cell} has no pin {pin_bit}")
                    if direction == "output":
                        self.drivers[net] = (instance["name"], pin_bit)
                    else:
                        self.loads[net].append((instance["name"], pin_bit))
            self.instances[instance["name"]] = {"cell": cell, "pins": bits_of, "directions": pins}
        for port, direction in module["ports"].items():
            for bit in expand(port, module["widths"]):
                net = self.net(bit)
                if direction == "input":
                    self.drivers[net] = ("", bit)
                else:
                    self.loads[net].append(("", bit))

    def net(self, bit):
        seen = 0
        while bit in self.alias and seen < 100:
            bit = self.alias[bit]
            seen += 1
        return bit

    def passes(self, instance):
        # A buffer or an inverter: one input, one output
        directions = self.instances[instance]["directions"]
        cell = self.instances[instance]["cell"]
        if FLOP.match(cell) or cell.startswith("ICG"):
            return None
        inputs = [pin for pin, direction in directions.items() if direction == "input"]
        outputs = [pin for pin, direction in directions.items() if direction == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            return self.instances[instance]["pins"].get(outputs[0])
        return None

    def flops(self):
        return sorted(name for name, instance in self.instances.items() if FLOP.match(instance["cell"]))

    def forward(self, net):
        # Scan inputs, partition pins and ports reached through buffers
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance == "":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin))
                    continue
                cell = self.instances[instance]["cell"]
                if FLOP.match(cell):
                    if pin == "SI":
                        found.append(("flop", instance))
                    continue
                if cell in PARTITIONS and pin.startswith("scan_in"):
                    found.append(("partition", instance, pin))
                    continue
                output = self.passes(instance)
                if output is not None:
                    pending.append(output)
        return found

    def clock_root(self, flop):
        net = self.instances[flop]["pins"].get("CLK")
        inversions = 0
        for _ in range(200):
            if net is None or net not in self.drivers:
                return f"undriven net {net}", inversions
            instance, pin = self.drivers[net]
            if instance == "":
                return f"port {pin}", inversions
            cell = self.instances[instance]["cell"]
            if cell.startswith("ICG") and pin == "GCLK":
                net = self.instances[instance]["pins"].get("CLK")
                continue
            if self.passes(instance) is not None:
                inputs = [name for name, direction in self.instances[instance]["directions"].items()
                          if direction == "input"]
                inversions += "INV" in cell
                net = self.instances[instance]["pins"].get(inputs[0])
                continue
            return f"{cell} {instance}/{pin}", inversions
        return "loop", inversions


def outputs_of(level, flop):
    instance = level.instances[flop]
    return [net for pin, net in instance["pins"].items() if instance["directions"].get(pin) == "output"]


def trace(level, start_net, problems, label):
    # Follow one chain from its scan input to a scan output
    flops = []
    hops = []
    net = start_net
    for _ in range(1000000):
        found = []
        for candidate in ([net] if isinstance(net, str) else net):
            found += level.forward(candidate)
        if len(found) != 1:
            problems.append(f"{label}: after {len(flops)} flops the chain reaches {len(found)} places "
                            f"({', '.join(' '.join(item[1:]) for item in found[:4])})")
            return flops, hops, None
        item = found[0]
        if item[0] == "port":
            return flops, hops, item[1]
        if item[0] == "partition":
            instance, pin = item[1], item[2]
            hops.append(f"{instance}/{pin}")
            out_pin = pin.replace("scan_in", "scan_out")
            net = level.instances[instance]["pins"].get(out_pin)
            if net is None:
                problems.append(f"{label}: {instance} has no {out_pin}")
                return flops, hops, None
            continue
        if item[1] in flops:
            problems.append(f"{label}: {item[1]} reached twice")
            return flops, hops, None
        flops.append(item[1])
        net = outputs_of(level, item[1])
    problems.append(f"{label}: does not end")
    return flops, hops, None


def read_chain_list(path):
    chains = defaultdict(list)
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise Problem(f"{path}: unparsed line: {line}")
        chains[int(fields[0])].append((int(fields[1]), fields[2], fields[3]))
    if not chains:
        raise Problem(f"{path}: no chain")
    return {chain: [(name, edge) for _, name, edge in sorted(flops)] for chain, flops in chains.items()}


def check_level(level, chain_list, problems):
    ports = [bit for port in level.module["ports"] if port == "scan_in"
             for bit in expand(port, level.module["widths"])]
    if not ports:
        problems.append(f"{level.name}: no scan_in port")
        return
    on_chain = {}
    reached = []
    partition_chains = 0
    print(f"  {'chain':<7} {'flops':>7} {'falling':>8}  {'clock root':<36} through")
    for port in sorted(ports, key=lambda bit: int(re.search(r"\d+", bit).group())):
        index = int(re.search(r"\d+", port).group())
        label = f"{level.name} chain {index}"
        direct = [f"{instance}/{pin}" for instance, pin in level.loads.get(level.net(port), [])
                  if instance and (FLOP.match(level.instances[instance]["cell"])
                                   or level.instances[instance]["cell"] in PARTITIONS)]
        if direct:
            problems.append(f"{label}: {port} meets {direct[0]} with no buffer")
        flops, hops, end = trace(level, level.net(port), problems, label)
        if end is None:
            continue
        if end != f"scan_out[{index}]":
            problems.append(f"{label}: ends at {end}")
        if hops and flops:
            problems.append(f"{label}: {len(flops)} flops of {level.name} and the partition chain {hops[0]}")
        if len(hops) > 1:
            problems.append(f"{label}: passes {len(hops)} partitions ({', '.join(hops)})")
        if not hops and not flops:
            problems.append(f"{label}: no flop")
        roots = {}
        edges = []
        for flop in flops:
            root, inversions = level.clock_root(flop)
            roots.setdefault(root, 0)
            roots[root] += 1
            negative = bool(NEGATIVE.match(level.instances[flop]["cell"]))
            edges.append("fall" if (inversions + negative) % 2 else "rise")
            if flop in on_chain:
                problems.append(f"{label}: {flop} is also on chain {on_chain[flop]}")
            on_chain[flop] = index
        falling = edges.count("fall")
        if len(roots) > 1:
            problems.append(f"{label}: flops of {len(roots)} clock roots ({', '.join(f'{r} x{n}' for r, n in roots.items())})")
        partition_chains += bool(hops)
        reached += hops
        print(f"  {index:<7} {len(flops):>7} {falling:>8}  {', '.join(roots) or '-':<36} {' '.join(hops)}")

        # Order against the chain list of the simulation
        if chain_list is not None and flops:
            listed = chain_list.get(index)
            if listed is None:
                problems.append(f"{label}: not in the chain list")
            elif listed != list(zip(flops, edges)):
                first = next((position for position, (a, b) in enumerate(zip(listed, zip(flops, edges))) if a != b),
                             min(len(listed), len(flops)))
                problems.append(f"{label}: the chain list differs from the netlist at position {first} "
                                f"({len(listed)} listed, {len(flops)} traced)")

    # Every partition chain reached once from the top
    for name, instance in sorted(level.instances.items()):
        if instance["cell"] not in PARTITIONS:
            continue
        for pin in sorted(pin for pin in instance["pins"] if pin.startswith("scan_in")):
            count = reached.count(f"{name}/{pin}")
            if count != 1:
                problems.append(f"{level.name}: {name}/{pin} is reached by {count} chains")

    # Every flop on a chain
    flops = level.flops()
    off = [flop for flop in flops if flop not in on_chain]
    log(f"{level.name}: {len(flops)} flops, {len(on_chain)} on {len(ports) - partition_chains} chains of its own, "
        f"{partition_chains} chains through partitions, {len(off)} off every chain")
    if not flops:
        problems.append(f"{level.name}: no flop found")
    if off:
        problems.append(f"{level.name}: {len(off)} flops on no chain, first {off[:3]}")


def main():
    parser = argparse.ArgumentParser(
        description="Trace every scan chain through the netlists: every flop on a chain, one clock and one level a chain.")
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("LEVEL", "NETLIST"))
    parser.add_argument("--chains", action="append", default=[], metavar="LEVEL=FILE",
                        help="the level's chain list, compared in order with the traced chains")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files, for pin directions")
    args = parser.parse_args()

    problems = []
    try:
        for path in args.lef + [path for _, path in args.level] + [item.split("=", 1)[1] for item in args.chains]:
            if not Path(path).is_file():
                raise Problem(f"missing {path}")
        directions = lef_directions(args.lef)
        if not directions:
            raise Problem("no cell in the LEF files")
        modules = {}
        for level, path in args.level:
            log(f"reading {level} from {path}")
            modules.update(read_netlist(path))
        lists = {level: read_chain_list(path) for level, path in (item.split("=", 1) for item in args.chains)}
        for level, _ in args.level:
            if level not in modules:
                raise Problem(f"no module {level} in the netlists")
            log(f"tracing {level}")
            check_level(Level(level, modules[level], modules, directions), lists.get(level), problems)
    except (Problem, OSError, ValueError) as error:
        problems.append(str(error))

    for problem in problems[:40]:
        log(f"FAIL {problem}")
    if problems:
        log(f"FAIL, {len(problems)} problem(s)")
        return 1
    log(f"PASS, every flop of {len(args.level)} levels on a chain of one clock and one level")
    return 0


if __name__ == "__main__":
    sys.exit(main())
