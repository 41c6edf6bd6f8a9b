#!/usr/bin/env python3
# Partition supply pins against the top's straps
import argparse
import re
import sys
from pathlib import Path

SUPPLIES = ("VDD", "VSS")


def read_lef(path):
    """Size and supply pin rectangles of each macro in a LEF, in microns."""
    macros = {}
    macro = pin = layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = macros.setdefault(words[1], {"size": None, "pins": {net: [] for net in SUPPLIES}})
        elif macro is None:
            continue
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1] if words[1] in SUPPLIES else None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin:
            macro["pins"][pin].append((layer, *map(float, words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            pin = None
    return macros


def read_def(path, masters):
    """Placed instances of the given masters, and the M7 straps and V6 vias of each supply net, in DEF units."""
    units = 1000
    instances = []
    straps = {net: [] for net in SUPPLIES}
    vias = {net: [] for net in SUPPLIES}
    section = net = None
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    wire = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(.*)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("SPECIALNETS"):
                section = "specialnets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = placed.match(line)
                if match and match.group(2) in masters:
                    name, master, x, y, orient = match.groups()
                    instances.append((name, master, int(x), int(y), orient))
            elif section == "specialnets":
                start = re.match(r"^\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1) if start.group(1) in SUPPLIES else None
                match = wire.search(line) if net else None
                if not match:
                    continue
                layer, width, x, y, rest = match.groups()
                end = re.match(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)", rest)
                if layer == "M7" and end and int(width) > 0:
                    x1 = int(x) if end.group(1) == "*" else int(end.group(1))
                    y1 = int(y) if end.group(2) == "*" else int(end.group(2))
                    half = int(width) // 2
                    straps[net].append((min(int(x), x1) - half, min(int(y), y1), max(int(x), x1) + half, max(int(y), y1)))
                elif layer == "M6" and rest.startswith("via6_7"):
                    vias[net].append((int(x), int(y)))
    return units, instances, straps, vias


def place(rect, orient, origin, size):
    """A rectangle of a macro, in microns, moved to the top, in DEF units."""
    x0, y0, x1, y1 = rect
    width, height = size
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "S", "FN", "FS"):
        raise ValueError(f"orientation {orient} is not handled")
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


def main():
    parser = argparse.ArgumentParser(description="Check that every supply pin piece of each partition lies under an M7 strap of its net in the top and takes a via.")
    parser.add_argument("--def", dest="layout", required=True, help="the top's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="the partitions' abstract LEFs")
    args = parser.parse_args()

    macros = {}
    for path in args.lef:
        macros.update(read_lef(path))
    for name, macro in macros.items():
        if macro["size"] is None or not all(macro["pins"][net] for net in SUPPLIES):
            print(f"check-power-sources: FAIL, {name} has no size or no supply pin in its LEF")
            return 1
    for name, macro in macros.items():
        print(f"check-power-sources: {name} has {len(macro['pins']['VDD'])} VDD and {len(macro['pins']['VSS'])} VSS pin pieces")

    units, instances, straps, vias = read_def(args.layout, macros)
    print(f"check-power-sources: read {len(instances)} partitions, {sum(map(len, straps.values()))} M7 straps and {sum(map(len, vias.values()))} V6 vias of the supplies")
    if not instances:
        print("check-power-sources: FAIL, the layout places no partition of the given LEFs")
        return 1

    faults = []
    pieces = 0
    for name, master, x, y, orient in instances:
        macro = macros[master]
        size = tuple(round(value * units) for value in macro["size"])
        for net in SUPPLIES:
            for layer, *rect in macro["pins"][net]:
                pieces += 1
                box = place([round(value * units) for value in rect], orient, (x, y), size)
                where = f"{name} {net} piece at ({box[0] / units:.3f}, {box[1] / units:.3f})"
                if layer != "M6":
                    faults.append(f"{where} is on {layer}, not M6")
                    continue
                if not any(s[0] >= box[0] and s[2] <= box[2] and s[1] <= box[1] and s[3] >= box[3] for s in straps[net]):
                    faults.append(f"{where} lies under no M7 strap of {net}")
                elif not any(box[0] <= vx <= box[2] and box[1] <= vy <= box[3] for vx, vy in vias[net]):
                    faults.append(f"{where} takes no via from the M7 strap over it")

    for fault in faults[:20]:
        print(f"check-power-sources: {fault}")
    if faults:
        print(f"check-power-sources: FAIL, {len(faults)} of {pieces} supply pin pieces are not fed from the top's straps")
        return 1
    print(f"check-power-sources: PASS, all {pieces} supply pin pieces of {len(instances)} partitions lie under an M7 strap of their net and take a via")
    return 0


if __name__ == "__main__":
    sys.exit(main())
