#!/usr/bin/env python3
"""Picture of a level's cells by threshold-voltage flavour after the swap"""

import argparse
import csv
import re
import struct
import sys
import zlib

# Colours: swapped to RVT, kept LVT, RVT from the start, macros, background
COLOURS = {"swapped": (40, 170, 70), "lvt": (215, 50, 40), "rvt": (150, 165, 190),
           "macro": (60, 60, 70), "empty": (255, 255, 255)}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    """Die box, units and placed components of a DEF"""
    units = 1000
    die = None
    cells = []
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = COMPONENT.match(line)
                if match:
                    cells.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
    if die is None or not cells:
        sys.exit(f"vt-map: no die or no placed cells in {path}")
    return units, die, cells


def read_sizes(paths):
    """Width and height of each LEF macro, in microns"""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, width, height, rows):
    """An RGB PNG from rows of (r, g, b) pixels"""
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--swapped", required=True, help="the swap's list of cells")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs that give the cells' sizes")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, cells = read_def(args.def_path)
    sizes = read_sizes(args.lef)
    with open(args.swapped) as stream:
        swapped = {row["instance"] for row in csv.DictReader(stream, delimiter="\t")}

    # One pixel covers the same distance both ways; each cell fills its
    # outline, drawn with the orientation taken as north
    scale = args.width / (die[2] - die[0])
    height = max(1, int((die[3] - die[1]) * scale))
    pixels = [[COLOURS["empty"]] * args.width for _ in range(height)]
    counts = {"swapped": 0, "lvt": 0, "rvt": 0, "macro": 0}
    for name, master, x, y in cells:
        if master.startswith(("FILLER", "DECAP", "TAPCELL")) or name.startswith(("FILLER", "TAP", "PHY")):
            continue
        if name in swapped:
            kind = "swapped"
        elif master.endswith("_ASAP7_75t_L"):
            kind = "lvt"
        elif "_ASAP7_75t_" in master:
            kind = "rvt"
        else:
            kind = "macro"
        counts[kind] += 1
        size = sizes.get(master)
        if size is None:
            sys.exit(f"vt-map: no LEF size for {master}")
        left = int((x - die[0]) * scale)
        right = max(left + 1, int((x + size[0] * units - die[0]) * scale))
        bottom = int((y - die[1]) * scale)
        top = max(bottom + 1, int((y + size[1] * units - die[1]) * scale))
        for row in range(max(0, height - top), min(height, height - bottom)):
            for column in range(max(0, left), min(args.width, right)):
                if kind == "macro" and pixels[row][column] != COLOURS["empty"]:
                    continue
                pixels[row][column] = COLOURS[kind]
    write_png(args.out, args.width, height, pixels)
    print(f"vt-map: {args.out}, {args.width} x {height}: " + ", ".join(f"{kind} {count}" for kind, count in counts.items()))


if __name__ == "__main__":
    main()
