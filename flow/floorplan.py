#!/usr/bin/env python3
# Floorplan generator
import argparse
import json
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.62
CHANNEL = 12.0
STRIP_NORTH = 14.0
STRIP_EAST = 22.0
STRIP_WEST = 22.0
ADC_HALO = 10.0
ADC_HALO_NORTH = 3.0
SLICE_ASPECT = 130.0 / 128.0
PARTITION_MARGIN = 1.08
RING_SPAN = 30.0
ROW = 0.27
SITE = 0.054

# Track grids of the ASAP7 platform: offset and pitch of each routing layer
TRACKS = {
    "M3": (0.009, 0.036), "M4": (0.012, 0.048), "M5": (0.012, 0.048),
    "M6": (0.016, 0.064), "M7": (0.016, 0.064),
}

# Power grid on M8 and M9, and the bumps
MESH_WIDTH = 1.6
MESH_PITCH = 5.6
MESH_OFFSET = 2.0
BUMP_PITCH = 30.0
BUMP_PAD = 16.0
BUMP_EDGE = 10.0

# M7 strap pairs of the top over each partition, where the partitions' M6
# supply pins are cut. The adaptation's banks draw three times the slice's
# power density, so its pairs repeat at its own M6 pitch.
STRAP_WIDTH = 0.544
STRAP_SPACING = 0.072
STRAP_PITCH = {"veq_slice": 10.8, "veq_adapt": 2.7}

LEVELS = ("veq_slice", "veq_adapt", "veq_top")
PARTITIONS = {"u_slice0": "R0", "u_slice1": "R0", "u_slice2": "R180", "u_slice3": "R180"}


def snap(value, grid, mode="nearest"):
    steps = value / grid
    if mode == "down":
        steps = math.floor(steps + 1e-9)
    elif mode == "up":
        steps = math.ceil(steps - 1e-9)
    else:
        steps = round(steps)
    return round(steps * grid, 4)


def on_track(layer, position):
    offset, pitch = TRACKS[layer]
    return round(offset + round((position - offset) / pitch) * pitch, 4)


# Netlist and LEF readers

def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS":
                classes[macro] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def read_ports(netlist, module):
    text = Path(netlist).read_text()
    start = re.search(r"^\s*module\s+\\?%s\b" % re.escape(module), text, re.M)
    if not start:
        sys.exit(f"floorplan: module {module} not found in {netlist}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    pattern = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
    for direction, msb, lsb, names in pattern.findall(body):
        for name in names.replace(" ", "").split(","):
            if msb:
                high, low = int(msb), int(lsb)
                step = 1 if high >= low else -1
                bits = [f"{name}[{i}]" for i in range(low, high + step, step)]
            else:
                bits = [name]
            ports.append((name, direction, bits))
    return ports


def read_instances(netlist, module, masters):
    text = Path(netlist).read_text()
    start = re.search(r"^\s*module\s+\\?%s\b" % re.escape(module), text, re.M)
    end = text.find("endmodule", start.end())
    counts = {}
    names = {}
    for match in re.finditer(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\(", text[start.end():end], re.M):
        master, name = match.group(1), match.group(2)
        if master in masters:
            counts[master] = counts.get(master, 0) + 1
            names.setdefault(master, []).append(name.lstrip("\\"))
    return counts, names


# Pin order

def bus(ports, name):
    for port, _, bits in ports:
        if port == name:
            return bits
    return []


def interleave(*groups):
    out = []
    for items in zip(*groups):
        out.extend(items)
    return out


def partition_pin_groups(level, ports):
    names = {port for port, _, _ in ports}
    groups = []
    if level == "veq_slice":
        # Positions run west to east, so ring_in (positions 0 to 5) is met
        # at the west end and ring_out leaves from the east end.
        positions = []
        for m in range(18):
            positions.append(bus(ports, "smp_data")[6 * m:6 * m + 6] + bus(ports, "dec_data")[2 * m:2 * m + 2])
        west = bus(ports, "scan_in") + ["scan_en"] + bus(ports, "smp_prev")
        for m in range(9):
            west += positions[m]
        west += ["rst_n", "smp_valid"] + bus(ports, "upd_valid") + bus(ports, "upd_index") + bus(ports, "upd_data")[:20]
        east = bus(ports, "upd_data")[20:] + ["cap_start", "cap_busy", "cap_rd_en"]
        east += bus(ports, "cap_rd_word") + bus(ports, "cap_rd_pos") + ["cap_rd_valid"] + bus(ports, "cap_rd_data") + ["dec_valid"]
        for m in range(9, 18):
            east += positions[m]
        east += bus(ports, "scan_out")
        groups.append(("south", "M5", "frac", 0.02, 0.49, west))
        groups.append(("south", "M5", "frac", 0.5, 0.5, ["rx_clk"]))
        groups.append(("south", "M5", "frac", 0.51, 0.98, east))
        groups.append(("west", "M4", "um", 1.5, RING_SPAN - 0.5, interleave(bus(ports, "ring_in_sum"), bus(ports, "ring_in_carry"))))
        groups.append(("east", "M4", "um", 1.5, RING_SPAN - 0.5, interleave(bus(ports, "ring_out_sum"), bus(ports, "ring_out_carry"))))
    elif level == "veq_adapt":
        west = bus(ports, "scan_in") + ["scan_en"] + ["cfg_req", "cfg_write"] + bus(ports, "cfg_addr") + bus(ports, "cfg_wdata")
        west += ["cfg_ack", "cfg_err"] + bus(ports, "cfg_rdata") + ["rst_n"]
        east = ["cap_start", "cap_busy", "cap_rd_en"] + bus(ports, "cap_rd_slice") + bus(ports, "cap_rd_word") + bus(ports, "cap_rd_pos")
        east += ["cap_rd_valid"] + bus(ports, "cap_rd_data")
        east += bus(ports, "upd_valid") + bus(ports, "upd_index") + bus(ports, "upd_data") + bus(ports, "scan_out")
        groups.append(("south", "M5", "frac", 0.03, 0.49, west))
        groups.append(("south", "M5", "frac", 0.5, 0.5, ["rx_clk"]))
        groups.append(("south", "M5", "frac", 0.51, 0.97, east))
    placed = {pin for group in groups for pin in group[5]}
    every = {bit for _, _, bits in ports for bit in bits}
    missing = sorted(every - placed)
    extra = sorted(placed - every)
    if missing or extra or not names:
        sys.exit(f"floorplan: {level} pin order does not match the netlist (missing {missing[:8]}, unknown {extra[:8]})")
    return groups


def top_pin_groups(ports):
    scan_in = bus(ports, "scan_in")
    scan_out = bus(ports, "scan_out")

    def chains(first, last):
        return interleave(scan_in[first:last], scan_out[first:last])

    # Scan chains sit above the slices and the adaptation they serve
    ahb_in = ["ahb_hsel"] + bus(ports, "ahb_haddr") + bus(ports, "ahb_htrans") + ["ahb_hwrite"] + bus(ports, "ahb_hsize")
    ahb_in += bus(ports, "ahb_hburst") + bus(ports, "ahb_hprot") + bus(ports, "ahb_hwdata") + ["ahb_hready"]
    ahb_out = ["ahb_hreadyout", "ahb_hresp"] + bus(ports, "ahb_hrdata")
    north_west = chains(0, 4) + chains(12, 16)
    north_middle = chains(16, 20) + ["scan_clk", "scan_mode", "scan_en", "rx_rst_n", "hclk", "ahb_hresetn"] + ahb_in + ahb_out + chains(20, 24)
    north_east = chains(4, 12)
    groups = [
        ("north", "M5", "frac", 0.08, 0.28, north_west),
        ("north", "M5", "frac", 0.36, 0.64, north_middle),
        ("north", "M5", "frac", 0.72, 0.92, north_east),
    ]

    # Decisions low on the east edge, the transmit bus high, clear of the
    # middle channel
    decisions = bus(ports, "dec_data")
    half = len(decisions) // 2
    east_low = decisions[:half] + ["fec_clk"] + decisions[half:] + ["dec_valid"]
    east_high = ["tx_rst_n", "tx_clk"] + bus(ports, "tx_in_data") + ["tx_in_valid"]
    groups.append(("east", "M4 M6", "frac", 0.03, 0.45, east_low))
    groups.append(("east", "M4 M6", "frac", 0.53, 0.97, east_high))
    groups.append(("west", "M4 M6", "frac", 0.53, 0.97, bus(ports, "tx_out_data") + ["tx_out_valid"]))

    placed = {pin for group in groups for pin in group[5]}
    every = {bit for _, _, bits in ports for bit in bits}
    if placed != every:
        sys.exit(f"floorplan: veq_top pin order does not match the netlist (missing {sorted(every - placed)[:8]}, unknown {sorted(placed - every)[:8]})")
    return groups


def write_pin_order(level, groups, path):
    lines = [f"# Generated by flow/floorplan.py pins for {level}; edit the generator, not this file.",
             "# group SIDE LAYERS UNIT FROM TO, then one port bit a line, west to east or south to north.",
             "# UNIT frac counts along the edge as a share of its length, um in microns from its start."]
    for side, layers, unit, low, high, pins in groups:
        lines.append(f"group {side} {layers.replace(' ', ',')} {unit} {low} {high}")
        lines.extend(pins)
    Path(path).write_text("\n".join(lines) + "\n")


def read_pin_order(path):
    groups = []
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "group":
            groups.append((words[1], words[2].split(","), words[3], float(words[4]), float(words[5]), []))
        else:
            groups[-1][5].append(words[0])
    return groups


def place_pins(groups, width, height):
    commands = []
    places = []
    for side, layers, unit, low, high, pins in groups:
        length = width if side in ("south", "north") else height
        if unit == "frac":
            low, high = low * length, high * length
        count = len(pins)
        for index, pin in enumerate(pins):
            along = (low + high) / 2 if count == 1 else low + (high - low) * index / (count - 1)
            layer = layers[index % len(layers)]
            along = on_track(layer, along)
            if side == "south":
                x, y = along, 0.0
            elif side == "north":
                x, y = along, height
            elif side == "west":
                x, y = 0.0, along
            else:
                x, y = width, along
            name = pin.replace("[", "\\[").replace("]", "\\]")
            commands.append(f"place_pin -pin_name {name} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")
            places.append({"pin": pin, "side": side, "layer": layer, "x": x, "y": y})
    return commands, places


# Plans

def cell_area(netlist, module, sizes, classes):
    counts, names = read_instances(netlist, module, sizes)
    cells = 0.0
    macros = {}
    count = 0
    for master, number in counts.items():
        w, h = sizes[master]
        if classes.get(master) == "CORE":
            cells += w * h * number
            count += number
        else:
            macros[master] = {"count": number, "width": w, "height": h, "instances": sorted(names[master])}
    return cells, macros, count


def plan_partition(level, cells, macros):
    macro_area = sum(m["count"] * m["width"] * m["height"] for m in macros.values())
    core_area = (cells + macro_area) / UTILIZATION
    if level == "veq_slice":
        core_width = math.sqrt(core_area * SLICE_ASPECT)
    else:
        # The adaptation spans the centre column, whose width the ADC and
        # its halo set.
        core_width = 140.0 + 2 * ADC_HALO - 2 * PARTITION_MARGIN
    core_width = snap(core_width, SITE * 8, "nearest")
    core_height = snap(core_area / core_width, ROW * 2, "up")

    # Leave a few rows under the tallest macro, whatever the area asks
    tallest = max(m["height"] for m in macros.values())
    core_height = max(core_height, snap(tallest + 2.0, ROW * 2, "up"))
    die = (0.0, 0.0, round(core_width + 2 * PARTITION_MARGIN, 4), round(core_height + 2 * PARTITION_MARGIN, 4))
    core = (PARTITION_MARGIN, PARTITION_MARGIN, round(PARTITION_MARGIN + core_width, 4), round(PARTITION_MARGIN + core_height, 4))
    places = []
    if level == "veq_slice":
        # Capture RAM flush in the north-east corner of the core, pins facing
        # west into the logic and away from the south edge's pins.
        ram = macros["fakeram7_64x256"]
        x = snap(core[2] - ram["width"], SITE, "down")
        y = snap(core[3] - ram["height"], ROW, "down")
        places.append({"master": "fakeram7_64x256", "index": 0, "x": x, "y": y, "orient": "R0"})
    else:
        # Banks along the south edge of the core, which faces the capture
        # read path and the slices' update pins: one flush at each end,
        # facing inward, and back-to-back pairs between, so every gap of
        # rows is wider than the 14 um that taps need.
        bank = macros["fakeregfile_32x46"]
        count = bank["count"]
        w = bank["width"]
        pairs = (count - 2) // 2
        gap = (core_width - count * w) / (pairs + 1)
        y = snap(core[1], ROW, "up")
        x = core[0]
        places.append({"master": "fakeregfile_32x46", "index": 0, "x": snap(x, SITE), "y": y, "orient": "MY"})
        x += w + gap
        for pair in range(pairs):
            left = snap(x, SITE)
            places.append({"master": "fakeregfile_32x46", "index": 1 + 2 * pair, "x": left, "y": y, "orient": "R0"})
            places.append({"master": "fakeregfile_32x46", "index": 2 + 2 * pair, "x": snap(left + w, SITE, "up"), "y": y, "orient": "MY"})
            x += 2 * w + gap
        places.append({"master": "fakeregfile_32x46", "index": count - 1, "x": snap(core[2] - w, SITE, "down"), "y": y, "orient": "R0"})
    return {
        "level": level, "utilization": UTILIZATION,
        "cell_area_um2": round(cells, 1), "macro_area_um2": round(macro_area, 1),
        "die": die, "core": core, "macros": places,
        "start_utilization": round((cells + macro_area) / (core_width * core_height), 4),
    }


def plan_top(cells, macros, sizes):
    slice_w, slice_h = sizes["veq_slice"]
    adapt_w, adapt_h = sizes["veq_adapt"]
    adc_w, adc_h = sizes["rx_adc"]
    grid = SITE * 8

    # Columns from the west: strip, slices, channel, then the centre column,
    # whose width the ADC and its halo set. Gaps are rounded down, so no
    # channel passes 12 um, and the die is made symmetric about the ADC.
    west_x = snap(STRIP_WEST, grid, "up")
    column_x = snap(west_x + slice_w + CHANNEL, grid, "down")
    offset, pitch = TRACKS["M5"]
    adc_x = snap(column_x + ADC_HALO - offset, pitch, "up") + offset
    adc_x = round(adc_x, 4)
    adapt_x = column_x
    column_end = max(adc_x + adc_w + ADC_HALO, adapt_x + adapt_w)
    east_x = snap(min(adc_x + adc_w + ADC_HALO, adapt_x + adapt_w) + CHANNEL, grid, "down")
    width = round(2 * (adc_x + adc_w / 2), 4)
    if width - east_x - slice_w < STRIP_EAST - grid:
        sys.exit("floorplan: the east strip came out narrower than planned")
    column = round(column_end - column_x, 4)

    # Rows from the south: slices on the die's edge, the middle channel,
    # the north row, then the north strip
    south_y = 0.0
    north_y = snap(slice_h + CHANNEL, ROW * 2, "down")
    height = snap(north_y + slice_h + STRIP_NORTH, ROW * 2, "up")
    adapt_y = round(north_y + slice_h - adapt_h, 4)

    places = [
        {"instance": "u_slice0", "x": west_x, "y": north_y, "orient": "R0"},
        {"instance": "u_slice1", "x": east_x, "y": north_y, "orient": "R0"},
        {"instance": "u_slice2", "x": east_x, "y": south_y, "orient": "R180"},
        {"instance": "u_slice3", "x": west_x, "y": south_y, "orient": "R180"},
        {"instance": "u_adapt", "x": adapt_x, "y": adapt_y, "orient": "R0"},
        {"instance": "u_adc", "x": adc_x, "y": 0.0, "orient": "R0"},
    ]
    halo = [round(adc_x - ADC_HALO, 4), 0.0, round(adc_x + adc_w + ADC_HALO, 4), round(adc_h + ADC_HALO_NORTH, 4)]

    # Registers that the plan puts in the strips, by instance name. The
    # feedthrough's middle stage and the AHB interface take the north strip
    # above the centre column, so both hops of the bus stay near 250 um.
    north_edge = round(north_y + slice_h, 4)
    strips = [
        {"name": "west_strip", "box": [0.0, 0.0, west_x, height],
         "cells": ["u_tx_feedthrough.out_*", "u_ring_close.*"]},
        {"name": "north_strip", "box": [column_x, north_edge, round(column_x + column, 4), height],
         "cells": ["u_tx_feedthrough.middle_*", "u_ahb_slave.*"]},
        {"name": "east_strip", "box": [round(east_x + slice_w, 4), 0.0, width, height],
         "cells": ["u_tx_feedthrough.east_*", "u_gather.dec_*"]},
    ]
    channels = {
        "middle": round(north_y - (south_y + slice_h), 4),
        "west_of_adapt": round(adapt_x - (west_x + slice_w), 4),
        "east_of_adapt": round(east_x - (adapt_x + adapt_w), 4),
        "west_of_adc": round(halo[0] - (west_x + slice_w), 4),
        "east_of_adc": round(east_x - halo[2], 4),
    }
    free = width * height - 4 * slice_w * slice_h - adapt_w * adapt_h - (halo[2] - halo[0]) * halo[3]
    return {
        "level": "veq_top", "die": (0.0, 0.0, width, height), "core": (0.0, 0.0, width, height),
        "cell_area_um2": round(cells, 1), "column_width": column, "column_x": column_x,
        "partitions": places, "adc_halo": halo, "channels": channels, "strips": strips,
        "free_area_um2": round(free, 1), "start_utilization": round(cells / free, 4),
        "mesh": mesh_plan(width, height, adc_h / 2),
    }


def mesh_plan(width, height, adc_middle):
    # The grid starts with a ground strap at the offset, and each power strap
    # lies half a pitch on, so one rail covers width over pitch of a layer.
    # The same pitch serves the whole die, the ADC included.
    mesh = {"width": MESH_WIDTH, "pitch": MESH_PITCH, "offset_x": MESH_OFFSET,
            "spacing": round(MESH_PITCH / 2 - MESH_WIDTH, 4),
            "coverage": round(MESH_WIDTH / MESH_PITCH, 3)}

    # The drop analysis feeds the ADC's current into the middle of each of its
    # M7 strips, so the M8 straps of the two rails lie a quarter pitch either
    # side of that line.
    mesh["offset_y"] = round((adc_middle - MESH_PITCH / 4) % MESH_PITCH, 4)

    # Bumps on a square lattice centred on the die, the rails alternating
    # along every row and column, so that both have bumps along each edge
    columns = math.floor((width - 2 * BUMP_EDGE) / BUMP_PITCH) + 1
    rows = math.floor((height - 2 * BUMP_EDGE) / BUMP_PITCH) + 1
    left = (width - (columns - 1) * BUMP_PITCH) / 2
    bottom = (height - (rows - 1) * BUMP_PITCH) / 2
    bumps = []
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            bumps.append({"net": net, "x": round(left + column * BUMP_PITCH, 3), "y": round(bottom + row * BUMP_PITCH, 3)})

    mesh["sources"] = bump_sources(bumps, width, height, mesh["offset_y"])
    mesh["bump_pitch"] = BUMP_PITCH
    mesh["bump_pad"] = BUMP_PAD
    mesh["bumps"] = bumps
    return mesh


def bump_sources(bumps, width, height, offset_y):
    # Feed each bump over the whole length of every M9 strap of its rail that
    # its pad covers, since the pad's vias take the strap along that length.
    # The pad is taken as round, so outer straps get a shorter chord, and the
    # points stand one strap width apart, each feeding a square of the strap.
    # An M9 strap ends at the outermost M8 straps of its rail, so points
    # beyond those are dropped.
    sources = {"VDD": [], "VSS": []}
    radius = BUMP_PAD / 2
    for bump in bumps:
        shift = MESH_PITCH / 2 if bump["net"] == "VDD" else 0.0
        low = offset_y + shift
        high = low + math.floor((height - MESH_WIDTH / 2 - low) / MESH_PITCH) * MESH_PITCH
        first = MESH_OFFSET + shift
        strap = first + math.ceil((bump["x"] - radius - first) / MESH_PITCH) * MESH_PITCH
        while strap <= bump["x"] + radius:
            if MESH_WIDTH / 2 <= strap <= width - MESH_WIDTH / 2:
                chord = math.sqrt(max(radius ** 2 - (strap - bump["x"]) ** 2, 0.0))
                count = max(1, math.floor(2 * chord / MESH_WIDTH))
                for index in range(count):
                    y = bump["y"] + (index - (count - 1) / 2) * MESH_WIDTH
                    if low <= y <= high:
                        sources[bump["net"]].append(["M9", round(strap, 3), round(y, 3)])
            strap += MESH_PITCH
    return sources


# Writers

def write_outputs(plan, out, groups):
    out.mkdir(parents=True, exist_ok=True)
    die, core = plan["die"], plan["core"]
    (out / "floorplan.mk").write_text(
        "# Generated by flow/floorplan.py\n"
        f"export DIE_AREA = {die[0]} {die[1]} {die[2]} {die[3]}\n"
        f"export CORE_AREA = {core[0]} {core[1]} {core[2]} {core[3]}\n")

    commands, places = place_pins(groups, die[2], die[3])
    plan["pins"] = places
    (out / "pins.tcl").write_text("# Generated by flow/floorplan.py\n" + "\n".join(commands) + "\n")

    lines = ["# Generated by flow/floorplan.py"]
    straps = plan["straps"]
    lines.append(f"set strap_width {straps['width']}")
    lines.append(f"set strap_spacing {straps['spacing']}")
    lines.append("set strap_pitch {" + " ".join(f"{level} {pitch}" for level, pitch in straps["pitch"].items()) + "}")
    if plan["level"] == "veq_top":
        lines.append("set macro_places {")
        for place in plan["partitions"]:
            lines.append(f"  {{{place['instance']} {place['x']} {place['y']} {place['orient']}}}")
        lines.append("}")
        halo = plan["adc_halo"]
        lines.append(f"set adc_halo {{{halo[0]} {halo[1]} {halo[2]} {halo[3]}}}")
        lines.append("set strips {")
        for strip in plan["strips"]:
            box = " ".join(str(v) for v in strip["box"])
            lines.append(f"  {{{strip['name']} {{{box}}} {{{' '.join(strip['cells'])}}}}}")
        lines.append("}")
        mesh = plan["mesh"]
        for key in ("width", "pitch", "offset_x", "offset_y", "spacing"):
            lines.append(f"set mesh_{key} {mesh[key]}")
    else:
        lines.append("set macro_places {")
        for place in plan["macros"]:
            lines.append(f"  {{{place['master']} {place['index']} {place['x']} {place['y']} {place['orient']}}}")
        lines.append("}")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")


def write_sources(plan_path, out):
    mesh = json.loads(Path(plan_path).read_text())["mesh"]
    lines = ["# Generated by flow/floorplan.py sources from the top's floorplan.json; edit the generator, not this file.",
             "[power]"]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        lines.extend(f'  ["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in mesh["sources"][net])
        lines.append("]")
    Path(out).write_text("\n".join(lines) + "\n")
    return {net: len(points) for net, points in mesh["sources"].items()}


def main():
    parser = argparse.ArgumentParser(description="Derive a level's floorplan from its synthesized netlist.")
    sub = parser.add_subparsers(dest="command", required=True)
    pins = sub.add_parser("pins", help="write the committed pin order of a level")
    pins.add_argument("level", choices=LEVELS)
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--out", required=True)
    plan = sub.add_parser("plan", help="write the die, core, macro places and pin places")
    plan.add_argument("level", choices=LEVELS)
    plan.add_argument("--netlist", required=True)
    plan.add_argument("--lef", nargs="+", required=True)
    plan.add_argument("--pins", required=True)
    plan.add_argument("--out", required=True)
    sources = sub.add_parser("sources", help="write the top's bump feed points as a sign-off include")
    sources.add_argument("--plan", required=True)
    sources.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "sources":
        counts = write_sources(args.plan, args.out)
        print(f"floorplan: wrote {counts['VDD']} VDD and {counts['VSS']} VSS feed points to {args.out}")
        return

    if args.command == "pins":
        ports = read_ports(args.netlist, args.level)
        groups = top_pin_groups(ports) if args.level == "veq_top" else partition_pin_groups(args.level, ports)
        write_pin_order(args.level, groups, args.out)
        print(f"floorplan: wrote {sum(len(g[5]) for g in groups)} pins of {args.level} to {args.out}")
        return

    sizes, classes = read_lef_sizes(args.lef)
    print(f"floorplan: read {len(sizes)} masters from {len(args.lef)} LEF files")
    cells, macros, count = cell_area(args.netlist, args.level, sizes, classes)
    listing = ", ".join(f"{master} x{macro['count']}" for master, macro in macros.items()) or "none"
    print(f"floorplan: {args.level} has {count} cells of {cells:.1f} um2, macros {listing}")
    if args.level == "veq_top":
        for needed in ("veq_slice", "veq_adapt", "rx_adc"):
            if needed not in sizes:
                sys.exit(f"floorplan: no LEF gives the size of {needed}")
        result = plan_top(cells, macros, sizes)
    else:
        result = plan_partition(args.level, cells, macros)
    result["cells"] = count
    result["straps"] = {"width": STRAP_WIDTH, "spacing": STRAP_SPACING, "pitch": STRAP_PITCH}

    groups = read_pin_order(args.pins)
    ports = read_ports(args.netlist, args.level)
    every = {bit for _, _, bits in ports for bit in bits}
    listed = {pin for group in groups for pin in group[5]}
    if every != listed:
        sys.exit(f"floorplan: {args.pins} is stale: missing {sorted(every - listed)[:8]}, unknown {sorted(listed - every)[:8]}")
    write_outputs(result, Path(args.out), groups)
    die = result["die"]
    print(f"floorplan: die {die[2]:.3f} x {die[3]:.3f} um, start utilization {100 * result['start_utilization']:.1f}%")
    if args.level == "veq_top":
        print("floorplan: channels " + ", ".join(f"{k} {v:.2f}" for k, v in result["channels"].items()))


if __name__ == "__main__":
    main()
