#!/usr/bin/env python3
# Floorplan checks
import argparse
import json
import re
import sys
from pathlib import Path

UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.015
CHANNEL_MAX = 12.0
ADC_HALO = 10.0
ADC_HALO_NORTH = 3.0
RING_SPAN = 30.0
CENTRE_TOLERANCE = 2.0
STRIPS = {"north": 14.0, "east": 22.0, "west": 22.0}
STRIP_TOLERANCE = 0.5
TOP_LAYER = {"veq_slice": "M6", "veq_adapt": "M6", "veq_top": "M7"}
ORIENT = {"u_slice0": "N", "u_slice1": "N", "u_slice2": "S", "u_slice3": "S", "u_adapt": "N", "u_adc": "N"}
QUADRANT = {"u_slice0": "NW", "u_slice1": "NE", "u_slice2": "SE", "u_slice3": "SW"}

# Edge of each port group, by name
TOP_SIDES = [
    (r"dec_data|dec_valid|fec_clk|tx_clk|tx_in_data|tx_in_valid|tx_rst_n", "east"),
    (r"tx_out_data|tx_out_valid", "west"),
    (r"rx_rst_n|hclk|ahb_\w+|scan_clk|scan_mode|scan_en|scan_in|scan_out", "north"),
]
SLICE_SIDES = [
    (r"ring_in_sum|ring_in_carry", "west"),
    (r"ring_out_sum|ring_out_carry", "east"),
    (r"smp_\w+|dec_\w+|cap_\w+|upd_\w+|rx_clk|rst_n|scan_\w+", "south"),
]
ADAPT_SIDES = [
    (r"rx_clk|rst_n|cfg_\w+|cap_\w+|upd_\w+|scan_\w+", "south"),
]
MACROS = {"veq_slice": 1, "veq_adapt": 8}

failures = []
passes = []


def report(ok, check, message):
    print(f"{'PASS' if ok else 'FAIL'} {check}: {message}")
    (passes if ok else failures).append(check)


# Readers

def read_lef(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not area:
        raise ValueError(f"{path} has no UNITS or DIEAREA line")
    units = float(units.group(1))
    die = [float(v) / units for v in area.groups()]
    design = {"units": units, "die": die, "components": [], "pins": {}, "blockages": [], "rows": []}

    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        design["rows"].append((float(x) / units, float(y) / units, (float(x) + int(count) * float(step)) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?:\s+\+ \w+ \S+)*?\s+\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
            section.group(1) if section else "", re.M):
        design["components"].append({"name": name.replace("\\", ""), "master": master,
                                     "x": float(x) / units, "y": float(y) / units, "orient": orient})

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1) if section else "").split("\n    - ")[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][name.replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
        }

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for kind, soft, box in re.findall(r"- (PLACEMENT|LAYER \S+)( \+ SOFT)?[^;]*?RECT( \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))",
                                      section.group(1) if section else ""):
        values = [float(v) / units for v in re.findall(r"-?\d+", box)]
        design["blockages"].append({"kind": kind, "soft": bool(soft), "box": values})
    return design


def read_config(level):
    path = Path(__file__).resolve().parent.parent / "flow" / level / "config.mk"
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


# Geometry helpers

def bbox(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def side_of(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_number(layer):
    match = re.match(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else 0


# Checks

def check_pins(level, design, rules):
    die = design["die"]
    wrong = []
    if not design["pins"]:
        report(False, "pin_side", f"{level}: no signal pin read")
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        base = name.split("[")[0]
        for pattern, side in rules:
            if re.fullmatch(pattern, base):
                if side_of(pin, die) != side:
                    wrong.append(f"{name} on the {side_of(pin, die)} edge, wanted {side}")
                break
        else:
            wrong.append(f"{name} has no edge in the plan")
    report(not wrong, "pin_side", f"{level}: {len(design['pins'])} pins" + (f", {len(wrong)} misplaced, first {wrong[:3]}" if wrong else " on their edges"))

    if level == "veq_slice":
        high = [name for name, pin in design["pins"].items() if name.startswith("ring_") and pin["y"] is not None and pin["y"] > RING_SPAN]
        report(not high, "pin_side", f"{level}: ring pins within the southern {RING_SPAN:.0f} um" + (f", {len(high)} above it" if high else ""))
    if level in ("veq_slice", "veq_adapt"):
        clock = design["pins"].get("rx_clk")
        middle = (die[0] + die[2]) / 2
        off = abs(clock["x"] - middle) if clock and clock["x"] is not None else None
        report(off is not None and off <= CENTRE_TOLERANCE, "pin_side",
               f"{level}: rx_clk " + (f"{off:.3f} um from the middle of the south edge" if off is not None else "missing"))


def check_layers(level, design, settings):
    wanted = TOP_LAYER[level]
    configured = settings.get("MAX_ROUTING_LAYER")
    report(configured == wanted, "routing_layer", f"{level}: MAX_ROUTING_LAYER {configured}, wanted {wanted}")
    high = [name for name, pin in design["pins"].items() if layer_number(pin["layer"]) > layer_number(wanted)]
    report(not high, "routing_layer", f"{level}: pins up to {wanted}" + (f", {len(high)} above, first {high[:3]}" if high else ""))


def check_partition(level, design, plan, sizes):
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    start = (plan["cell_area_um2"] + plan["macro_area_um2"]) / core_area
    report(abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
           f"{level}: {100 * start:.1f}% at the start, wanted {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.1f}%")
    report(all(abs(a - b) < 0.002 for a, b in zip(design["die"], plan["die"])), "utilization",
           f"{level}: die {design['die'][2]:.3f} x {design['die'][3]:.3f} um as planned")

    # Placed utilization, for the record
    cells = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"] if c["master"] in sizes)
    print(f"INFO {level}: {100 * cells / core_area:.1f}% of the core taken by cells and macros as placed")

    # A memory's pin edge must face at least 14 um of rows
    macros = [c for c in design["components"] if c["master"].startswith("fake")]
    report(len(macros) == MACROS[level], "orientation", f"{level}: {len(macros)} memories placed, wanted {MACROS[level]}")
    for macro in macros:
        box = bbox(macro, sizes)
        if macro["orient"] in ("N", "FS"):
            edge, direction = box[0], -1
        elif macro["orient"] in ("FN", "S"):
            edge, direction = box[2], 1
        else:
            report(False, "orientation", f"{level}: {macro['name']} turned {macro['orient']}, its pins leave the west or east edge")
            continue
        room = (edge - core[0]) if direction < 0 else (core[2] - edge)
        for other in macros:
            if other is macro:
                continue
            obox = bbox(other, sizes)
            if obox[1] < box[3] and box[1] < obox[3]:
                gap = edge - obox[2] if direction < 0 else obox[0] - edge
                if gap >= 0:
                    room = min(room, gap)
        report(room >= 14.0, "orientation", f"{level}: {macro['name']} ({macro['orient']}) has {room:.1f} um of rows before its pins")


def check_top(design, plan, sizes):
    die = design["die"]
    parts = {c["name"]: c for c in design["components"] if c["name"] in ORIENT}
    missing = sorted(set(ORIENT) - set(parts))
    report(not missing, "placement", "partitions and ADC placed" + (f", missing {missing}" if missing else ""))
    boxes = {name: bbox(c, sizes) for name, c in parts.items()}

    # Orientation and quadrant
    for name, component in sorted(parts.items()):
        report(component["orient"] == ORIENT[name], "orientation", f"{name} is {component['orient']}, wanted {ORIENT[name]}")
    middle_x, middle_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    for name, quadrant in QUADRANT.items():
        if name in boxes:
            box = boxes[name]
            found = ("N" if (box[1] + box[3]) / 2 > middle_y else "S") + ("E" if (box[0] + box[2]) / 2 > middle_x else "W")
            report(found == quadrant, "placement", f"{name} in the {found} quadrant, wanted {quadrant}")

    # ADC centred on the south edge, with its halo kept
    if "u_adc" in boxes:
        adc = boxes["u_adc"]
        off = abs((adc[0] + adc[2]) / 2 - middle_x)
        report(off <= 1.0 and abs(adc[1] - die[1]) < 0.01, "placement", f"u_adc {off:.2f} um off the die's centre line, at y {adc[1]:.2f}")
        halo = [adc[0] - ADC_HALO, adc[1], adc[2] + ADC_HALO, adc[3] + ADC_HALO_NORTH]
        covered = any(b["kind"] == "PLACEMENT" and not b["soft"] and b["box"][0] <= halo[0] + 0.001 and b["box"][2] >= halo[2] - 0.001
                      and b["box"][1] <= halo[1] + 0.001 and b["box"][3] >= halo[3] - 0.001 for b in design["blockages"])
        report(covered, "keepout", f"a hard placement blockage covers the ADC halo {[round(v, 3) for v in halo]}")
        inside = [c["name"] for c in design["components"] if c["name"] not in ORIENT and c["master"] in sizes
                  and overlap(bbox(c, sizes), halo) and not overlap(bbox(c, sizes), adc)]
        report(not inside, "keepout", "no cell in the ADC halo" + (f", {len(inside)} there, first {inside[:3]}" if inside else ""))
        rows = [r for r in design["rows"] if overlap([r[0], r[1], r[2], r[1] + 0.27], halo)]
        report(not rows, "keepout", "no row in the ADC halo" + (f", {len(rows)} reach into it" if rows else ""))

    # Channels between neighbours
    def gap_x(west, east):
        return boxes[east][0] - boxes[west][2]

    channels = {}
    if all(name in boxes for name in ("u_slice0", "u_slice1", "u_slice2", "u_slice3", "u_adapt", "u_adc")):
        channels["u_slice0 to u_adapt"] = gap_x("u_slice0", "u_adapt")
        channels["u_adapt to u_slice1"] = gap_x("u_adapt", "u_slice1")
        channels["u_slice3 to the ADC halo"] = boxes["u_adc"][0] - ADC_HALO - boxes["u_slice3"][2]
        channels["the ADC halo to u_slice2"] = boxes["u_slice2"][0] - boxes["u_adc"][2] - ADC_HALO
        channels["middle, west"] = boxes["u_slice0"][1] - boxes["u_slice3"][3]
        channels["middle, east"] = boxes["u_slice1"][1] - boxes["u_slice2"][3]
    for name, width in channels.items():
        report(0 < width <= CHANNEL_MAX + 0.001, "channel", f"{name} {width:.2f} um, at most {CHANNEL_MAX:.0f}")

    # Strips at the die's edges
    if all(name in boxes for name in QUADRANT):
        strips = {
            "north": die[3] - max(boxes["u_slice0"][3], boxes["u_slice1"][3]),
            "west": min(boxes["u_slice0"][0], boxes["u_slice3"][0]) - die[0],
            "east": die[2] - max(boxes["u_slice1"][2], boxes["u_slice2"][2]),
        }
        for side, width in strips.items():
            report(width >= STRIPS[side] - STRIP_TOLERANCE, "strip", f"{side} strip {width:.2f} um, planned {STRIPS[side]:.0f}")


def main():
    parser = argparse.ArgumentParser(description="Hold placed levels to the floorplan targets.")
    parser.add_argument("--level", nargs=3, action="append", metavar=("LEVEL", "DEF", "PLAN"), required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    missing = [path for path in args.lef if not Path(path).is_file()]
    for path in missing:
        report(False, "input", f"{path} is missing")
    sizes = read_lef([path for path in args.lef if path not in missing])
    for level, def_path, plan_path in args.level:
        print(f"check_floorplan: {level} from {def_path}")
        if level not in TOP_LAYER:
            report(False, "input", f"unknown level {level}")
            continue
        for path in (def_path, plan_path):
            if not Path(path).is_file():
                report(False, "input", f"{level}: {path} is missing")
        if not (Path(def_path).is_file() and Path(plan_path).is_file()):
            continue
        try:
            design = read_def(def_path)
            plan = json.loads(Path(plan_path).read_text())
            settings = read_config(level)
        except (OSError, ValueError) as error:
            report(False, "input", f"{level}: {error}")
            continue
        unknown = sorted({c["master"] for c in design["components"]} - set(sizes))
        known = [c for c in design["components"] if c["master"] in sizes]
        print(f"INFO {level}: {len(design['components'])} components, {len(design['pins'])} pins, {len(unknown)} masters without a LEF size")
        if not known:
            report(False, "input", f"{level}: no component has a size in the LEF files given")
        check_layers(level, design, settings)
        try:
            if level == "veq_top":
                check_pins(level, design, TOP_SIDES)
                check_top(design, plan, sizes)
            else:
                check_pins(level, design, SLICE_SIDES if level == "veq_slice" else ADAPT_SIDES)
                check_partition(level, design, plan, sizes)
        except (KeyError, TypeError, ValueError) as error:
            report(False, "input", f"{level}: stopped on {type(error).__name__} {error}")

    print(f"check_floorplan: {len(passes)} passed, {len(failures)} failed")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
