#!/usr/bin/env python3
"""Kit cell models for four-state netlist runs."""

import os
import re
import sys

FLAVOURS = ("_L", "_SL")


def write_cell_models(cell_dir, path):
    # Take every module and primitive once, because each file of the kit
    # repeats the primitives, and skip the two-state stand-ins
    units = {}
    pattern = re.compile(r"^\s*(module|primitive)\s+(\w+).*?^\s*end\1\b", re.S | re.M)
    for name in sorted(os.listdir(cell_dir)):
        if not name.endswith(".v") or name == "dff.v":
            continue
        with open(os.path.join(cell_dir, name)) as handle:
            text = handle.read()
        for match in pattern.finditer(text):
            units.setdefault(match.group(2), match.group(0))
    if not units:
        raise SystemExit(f"cell models: FAIL, no cell models in {cell_dir}")

    # Give the LVT and SLVT cells the RVT cells' function, since the kit's
    # models are of RVT only
    flavoured = {}
    for name, text in units.items():
        if name.endswith("_ASAP7_75t_R"):
            for flavour in FLAVOURS:
                other = name[:-2] + flavour
                if other not in units:
                    flavoured[other] = re.sub(rf"\b{name}\b", other, text, count=1)
    units.update(flavoured)

    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for text in units.values():
            handle.write(text + "\n\n")
    return len(units)



if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: cell_models.py KIT_VERILOG_DIR OUTPUT.v")
    print(f"cell models: {write_cell_models(sys.argv[1], sys.argv[2])} modules written to {sys.argv[2]}")
