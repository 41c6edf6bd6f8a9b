#!/usr/bin/env python3
"""Partition via cells renamed after their level in its GDS."""

# The slice and the adaptation draw different vias under one DEF name
# (VIA56_4_2_66_58 differs in its M6 pad), and the top's merge keeps one of
# them. Each via cell becomes VIA_<level>_<name>.

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="GDS file, rewritten in place")
    parser.add_argument("--level", required=True, help="partition name, put into each via cell's name")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = [cell.name for cell in layout.top_cells()]
    if top != [args.level]:
        print(f"gds-level-vias: {args.gds} has top cells {top}, expected only {args.level}")
        return 1

    prefix = f"VIA_{args.level}_"
    renamed = 0
    kept = 0
    for cell in layout.each_cell():
        if cell.name.startswith(prefix):
            kept += 1
        elif cell.name.startswith("VIA_"):
            new = prefix + cell.name[len("VIA_"):]
            if layout.cell(new) is not None:
                print(f"gds-level-vias: {new} exists already in {args.gds}")
                return 1
            cell.name = new
            renamed += 1
    if renamed == 0 and kept == 0:
        print(f"gds-level-vias: {args.gds} has no via cell")
        return 1
    layout.write(args.gds)
    print(f"gds-level-vias: {args.gds}: {renamed} via cells renamed with {prefix}, {kept} had the name already")
    return 0


if __name__ == "__main__":
    sys.exit(main())
