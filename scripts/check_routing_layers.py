#!/usr/bin/env python3
"""Routing layers of the routed levels."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

TOP_LAYER = {"veq_slice": "M6", "veq_adapt": "M6", "veq_top": "M7"}
SEGMENT_START = {"ROUTED", "FIXED", "COVER", "NEW"}

# ADC keep-out: levels that place it, the lowest layer a signal may cross it
# on, the margin in um of shapes counted as checked, and shapes shown
MACRO_LEVELS = {"veq_top"}
KEEP_OUT_CEILING = "M8"
HALO = 1.0
SHOWN = 5

# Placed point of a macro point (x, y) in a macro of size (w, h)
ORIENT = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}
ORIENT_ALIAS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}
ROUTE_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
UNSEEN_KEYS = {"SUBNET", "VPIN"}
VIA_KEYS = {"RECT", "POLYGON", "MASK", "VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL",
            "ORIGIN", "OFFSET", "PATTERN"}


def log(message):
    print(f"check-routing-layers: {message}", flush=True)


def metal(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


def lef_vias(path):
    vias = {}
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["VIA"] and len(words) > 1:
            name = words[1]
            vias[name] = set()
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
        elif name and words[:1] == ["LAYER"] and metal(words[1].rstrip(";")) is not None:
            vias[name].add(words[1].rstrip(";"))
    return vias


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def sections(path, wanted=("VIAS", "PINS", "NETS")):
    # Yield each statement of the wanted DEF sections, whole
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in wanted and len(words) == 3:
                    section = words[0]
                    yield section, "declared", int(words[1])
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement += words
            if words[-1] == ";":
                yield section, "statement", statement
                statement = []


def check_level(level, def_path, config_path, tech_vias, failures):
    wanted = TOP_LAYER[level]
    settings = read_config(config_path)
    configured = settings.get("MAX_ROUTING_LAYER")
    log(f"{level}: MAX_ROUTING_LAYER {configured} in {config_path}, wanted {wanted}")
    if configured != wanted:
        failures.append(f"{level} MAX_ROUTING_LAYER {configured}, wanted {wanted}")

    vias = dict(tech_vias)
    declared = {}
    counted = Counter()
    wires = Counter()
    high = []
    unparsed = []
    for section, kind, content in sections(def_path):
        if kind == "declared":
            declared[section] = content
            continue
        counted[section] += 1
        if section == "VIAS":
            layers = re.findall(r"\+ LAYERS (\S+) \S+ (\S+)", " ".join(content))
            layers = set(layers[0]) if layers else set(re.findall(r"\+ RECT (M\d+)", " ".join(content)))
            if not layers:
                unparsed.append(f"via {content[1]}")
            vias[content[1]] = layers
            continue
        name = content[1]
        text = " ".join(content)
        if "+ SPECIAL" in text or re.search(r"\+ USE (POWER|GROUND)", text):
            continue

        # Pin shapes, and wires and vias of each net
        if section == "PINS":
            used = re.findall(r"\+ LAYER (\S+)", text)
        else:
            used = []
            routed = False
            for index, word in enumerate(content[:-1]):
                routed = routed or word in SEGMENT_START
                if not routed:
                    continue
                if word in SEGMENT_START:
                    used.append(content[index + 1])
                elif word in vias:
                    used += sorted(vias[word])
                elif re.fullmatch(r"[Vv][Ii][Aa]\w*|via\w*", word) and word not in vias:
                    unparsed.append(f"net {name}: via {word} is not defined")
        for layer in used:
            if metal(layer) is None:
                unparsed.append(f"{section.lower()[:-1]} {name}: layer {layer}")
                continue
            if section == "NETS":
                wires[layer] += 1
            if metal(layer) > metal(wanted):
                high.append(f"{name} on {layer}")

    # Every section read in full
    for section in ("PINS", "NETS"):
        if section not in declared:
            failures.append(f"{level} {def_path} has no {section} section")
        elif counted[section] != declared[section]:
            failures.append(f"{level} {section} declares {declared[section]}, {counted[section]} read")
    if not wires:
        failures.append(f"{level} no routed signal wire in {def_path}")
    for problem in unparsed[:10]:
        log(f"unparsed {level} {problem}")
    if unparsed:
        failures.append(f"{level} {len(unparsed)} unparsed shapes")

    figures = ", ".join(f"{layer} {wires[layer]}" for layer in sorted(wires, key=metal))
    top = max(wires, key=metal) if wires else "none"
    log(f"{level}: {declared.get('NETS', 0)} nets, highest signal layer {top}, wire and via shapes by layer: {figures}")
    if high:
        nets = sorted(set(high))
        failures.append(f"{level} {len(high)} signal shapes above {wanted} on {len(nets)} nets, first {nets[:3]}")


def lef_lines(path):
    # Words of each line, without comments and quoted property text
    quoted = False
    for line in Path(path).read_text().splitlines():
        kept = []
        for char in line:
            if char == '"':
                quoted = not quoted
            elif quoted:
                continue
            elif char == "#":
                break
            else:
                kept.append(char)
        words = "".join(kept).split()
        if words:
            yield words


def lef_rect(words):
    # RECT or POLYGON statement as its bounding box; a polygon is taken whole
    values = [word for word in words[1:] if word != ";"]
    if values[:1] == ["MASK"]:
        values = values[2:]
    numbers = [float(value) for value in values]
    if len(numbers) < 4 or len(numbers) % 2:
        raise ValueError(" ".join(words))
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def read_tech(path):
    tech = {"layers": [], "types": {}, "widths": {}, "vias": {}}
    block = None
    layer = None
    for words in lef_lines(path):
        if block is None:
            if words[0] == "LAYER" and len(words) == 2:
                block = ("LAYER", words[1])
                tech["layers"].append(words[1])
            elif words[0] == "VIA" and len(words) >= 2 and ";" not in words:
                block = ("VIA", words[1])
                tech["vias"][words[1]] = []
                layer = None
            elif words[0] in ("VIARULE", "NONDEFAULTRULE", "SITE", "MACRO", "SPACING", "PROPERTYDEFINITIONS", "UNITS"):
                block = (words[0], words[1] if len(words) > 1 and words[1] != ";" else words[0])
            continue
        if words[0] == "END" and words[1:2] == [block[1]]:
            block = None
            continue
        kind, name = block
        if kind == "LAYER" and words[0] == "TYPE":
            tech["types"][name] = words[1].rstrip(";")
        elif kind == "LAYER" and words[0] == "WIDTH" and len(words) == 3 and name not in tech["widths"]:
            tech["widths"][name] = float(words[1])
        elif kind == "VIA" and words[0] == "LAYER":
            layer = words[1].rstrip(";")
        elif kind == "VIA" and words[0] in ("RECT", "POLYGON") and layer:
            tech["vias"][name].append((layer, lef_rect(words)))
        elif kind == "VIA" and words[0] not in ("RESISTANCE", "PROPERTY"):
            raise ValueError(f"via {name}: {' '.join(words)}")
    return tech


def read_macros(path):
    # Outline and signal pin shapes of each macro; supply pins are left out
    macros = {}
    macro = pin = None
    port = False
    layer = None
    supplies = set()
    for words in lef_lines(path):
        if words[0] == "MACRO":
            macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "pins": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif words[0] == "PIN" and pin is None:
            pin = words[1]
            macro["pins"][pin] = []
        elif words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
            supplies.add((macro["name"], pin))
        elif words[0] == "PORT":
            port = True
        elif words[0] == "END" and len(words) == 1:
            port = False
            layer = None
        elif words[0] == "END" and words[1:2] == [pin]:
            pin = None
        elif words[0] == "END" and words[1:2] == [macro["name"]]:
            macro = None
        elif port and words[0] == "LAYER":
            layer = words[1].rstrip(";")
        elif port and words[0] in ("RECT", "POLYGON"):
            macro["pins"][pin].append((layer, lef_rect(words)))
        elif port and words[0] == "VIA":
            raise ValueError(f"pin {pin}: {' '.join(words)}")
    for name, pin in supplies:
        del macros[name]["pins"][pin]
    return macros


def def_units(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(words[3])
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                break
    return None


def def_via(words):
    # Shapes of a DEF via, from its rectangles or its via rule's parameters
    text = re.sub(r"\+ MASK \d+", "", " ".join(words[2:-1]))
    groups = [group.split() for group in text.split("+") if group.strip()]
    keys = {group[0]: group[1:] for group in groups}
    unknown = sorted(set(keys) - VIA_KEYS)
    if unknown:
        raise ValueError(f"via {words[1]}: {' '.join(unknown)}")
    shapes = []
    for group in groups:
        if group[0] in ("RECT", "POLYGON"):
            values = [word for word in group[2:] if word not in ("(", ")")]
            if values[:1] == ["MASK"]:
                values = values[2:]
            shapes.append((group[1], lef_rect(["RECT"] + values)))
    if "CUTSIZE" not in keys:
        return shapes
    bottom, cut, top = keys["LAYERS"]
    cut_x, cut_y = map(float, keys["CUTSIZE"])
    space_x, space_y = map(float, keys.get("CUTSPACING", ["0", "0"]))
    rows, columns = map(int, keys.get("ROWCOL", ["1", "1"]))
    enclose = list(map(float, keys.get("ENCLOSURE", ["0"] * 4)))
    offset = list(map(float, keys.get("OFFSET", ["0"] * 4)))
    origin_x, origin_y = map(float, keys.get("ORIGIN", ["0", "0"]))
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    for row in range(rows):
        for column in range(columns):
            x = origin_x - half_x + column * (cut_x + space_x)
            y = origin_y - half_y + row * (cut_y + space_y)
            shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
    for layer, (grow_x, grow_y), (shift_x, shift_y) in ((bottom, enclose[0:2], offset[0:2]),
                                                        (top, enclose[2:4], offset[2:4])):
        x = origin_x + shift_x
        y = origin_y + shift_y
        shapes.append((layer, (x - half_x - grow_x, y - half_y - grow_y, x + half_x + grow_x, y + half_y + grow_y)))
    return shapes


def def_rule(words):
    # Wire width and end extension on each layer of a DEF non-default rule
    layers = {}
    text = " ".join(words[2:-1])
    for group in text.split("+"):
        group = group.split()
        if group[:1] == ["LAYER"] and "WIDTH" in group:
            width = float(group[group.index("WIDTH") + 1])
            extension = float(group[group.index("WIREEXT") + 1]) if "WIREEXT" in group else 0.0
            layers[group[1]] = (width, max(width / 2, extension))
    return layers


def route_shapes(tokens, vias, width_of):
    # Rectangles of one routing statement, layer by layer and path by path
    shapes = []
    index = 0
    while index < len(tokens):
        layer = tokens[index]
        index += 1
        taper = None
        if tokens[index:index + 1] == ["TAPER"]:
            taper, index = "", index + 1
        elif tokens[index:index + 1] == ["TAPERRULE"]:
            taper, index = tokens[index + 1], index + 2
        if tokens[index:index + 1] == ["STYLE"]:
            raise ValueError(f"STYLE {tokens[index + 1]} on {layer}")
        point = None
        virtual = False
        while index < len(tokens) and tokens[index] != "NEW":
            word = tokens[index]
            if word == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                index = close + 1
                if len(values) not in (2, 3):
                    raise ValueError(f"point ( {' '.join(values)} )")
                x = point[0] if values[0] == "*" else float(values[0])
                y = point[1] if values[1] == "*" else float(values[1])
                width, default_extension = width_of(layer, taper)
                extension = float(values[2]) if len(values) == 3 else default_extension
                if point and not virtual:
                    if point[0] != x and point[1] != y:
                        raise ValueError(f"diagonal wire on {layer} ( {point[0]:.0f} {point[1]:.0f} ) "
                                         f"( {x:.0f} {y:.0f} )")
                    start_extension = point[2] if point[2] is not None else default_extension
                    low, high = sorted([(point[0], point[1], start_extension), (x, y, extension)])
                    if point[1] == y:
                        shapes.append((layer, (low[0] - low[2], y - width / 2, high[0] + high[2], y + width / 2)))
                    else:
                        shapes.append((layer, (x - width / 2, low[1] - low[2], x + width / 2, high[1] + high[2])))
                point = (x, y, float(values[2]) if len(values) == 3 else None)
                virtual = False
            elif word == "MASK":
                index += 2
            elif word == "VIRTUAL":
                virtual = True
                index += 1
            elif word == "RECT" and point:
                close = tokens.index(")", index)
                left, bottom, right, top = map(float, tokens[index + 2:close])
                shapes.append((layer, (point[0] + left, point[1] + bottom, point[0] + right, point[1] + top)))
                index = close + 1
            elif word in vias and point:
                index += 1
                if tokens[index:index + 1] and tokens[index] in ORIENT and tokens[index] != "N":
                    raise ValueError(f"via {word} turned {tokens[index]}")
                if tokens[index:index + 1] == ["N"]:
                    index += 1
                metals = []
                for via_layer, (left, bottom, right, top) in vias[word]:
                    shapes.append((via_layer, (point[0] + left, point[1] + bottom, point[0] + right, point[1] + top)))
                    if metal(via_layer) is not None and via_layer not in metals:
                        metals.append(via_layer)
                if layer not in metals or len(metals) != 2:
                    raise ValueError(f"via {word} on {layer}")
                layer = metals[1 - metals.index(layer)]
            else:
                raise ValueError(f"{word} on {layer}")
        index += 1
    return shapes


def net_shapes(content, vias, rules, tech_width):
    # Connections of one NETS statement, and its wire, via and patch shapes
    connections = []
    index = 2
    while index < len(content) and content[index] == "(":
        close = content.index(")", index)
        connections.append((content[index + 1], content[index + 2]))
        index = close + 1
    groups = []
    for word in content[index:-1]:
        if word == "+":
            groups.append([])
        elif groups:
            groups[-1].append(word)
        else:
            raise ValueError(f"{word} after the connections")
    keys = {group[0] for group in groups if group}
    unseen = sorted(keys & UNSEEN_KEYS)
    if unseen:
        raise ValueError(f"{' '.join(unseen)} not read")
    rule = next((group[1] for group in groups if group[:1] == ["NONDEFAULTRULE"]), None)
    if rule is not None and rule not in rules:
        raise ValueError(f"rule {rule} is not defined")

    def width_of(layer, taper):
        if taper and taper not in rules:
            raise ValueError(f"taper rule {taper} is not defined")
        chosen = rules.get(rule if taper is None else taper, {})
        if layer in chosen:
            return chosen[layer]
        if layer not in tech_width:
            raise ValueError(f"layer {layer} has no width")
        return tech_width[layer], tech_width[layer] / 2

    shapes = []
    for group in groups:
        if group[:1] and group[0] in ROUTE_KEYS and len(group) > 1:
            shapes += route_shapes(group[1:], vias, width_of)
    return connections, shapes


def inside(shape, box):
    return shape[0] < box[2] and shape[2] > box[0] and shape[1] < box[3] and shape[3] > box[1]


def within(shape, box):
    return shape[0] >= box[0] and shape[2] <= box[2] and shape[1] >= box[1] and shape[3] <= box[3]


def placed_rect(rect, size, orient, location, scale):
    corners = [ORIENT[orient](x, y, *size) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs = [location[0] + round(x * scale) for x, _ in corners]
    ys = [location[1] + round(y * scale) for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def um_box(box, scale):
    return f"( {box[0] / scale:.3f} {box[1] / scale:.3f} ) ( {box[2] / scale:.3f} {box[3] / scale:.3f} )"


def place_macro(content, macro, scale):
    # Outline and pin shapes of a placed macro, in DEF units
    text = " ".join(content)
    match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
    if not match:
        raise ValueError(f"{macro['name']} is not placed")
    orient = ORIENT_ALIAS.get(match.group(3), match.group(3))
    if orient not in ORIENT:
        raise ValueError(f"orientation {match.group(3)}")
    if macro["size"] is None or macro["origin"] != (0.0, 0.0):
        raise ValueError(f"{macro['name']} has no size or an origin off ( 0 0 ) in its LEF")
    location = (int(match.group(1)), int(match.group(2)))
    size = macro["size"]
    outline = placed_rect((0.0, 0.0) + size, size, orient, location, scale)
    pins = {name: [(layer, placed_rect(rect, size, orient, location, scale)) for layer, rect in shapes]
            for name, shapes in macro["pins"].items()}
    return outline, pins


def check_macro(level, def_path, tech, macros, failures):
    scale = def_units(def_path)
    if not scale:
        failures.append(f"{level} no UNITS DISTANCE MICRONS in {def_path}")
        return
    ceiling = tech["layers"].index(KEEP_OUT_CEILING)
    guarded = {layer for layer in tech["layers"][:ceiling] if tech["types"].get(layer) in ("ROUTING", "CUT")}
    # Kit sizes in DEF units, rounded so that float noise does not move an edge past a pin's
    vias = {name: [(layer, tuple(round(value * scale, 6) for value in rect)) for layer, rect in shapes]
            for name, shapes in tech["vias"].items()}
    tech_width = {layer: round(width * scale, 6) for layer, width in tech["widths"].items()}
    halo = HALO * scale
    rules = {}
    declared = {}
    counted = Counter()
    instances = {}
    unparsed = []
    near = landed = early = 0
    offenders = []
    for section, kind, content in sections(def_path, ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "NETS")):
        if kind == "declared":
            declared[section] = content
            continue
        counted[section] += 1
        try:
            if section == "VIAS":
                vias[content[1]] = def_via(content)
            elif section == "NONDEFAULTRULES":
                rules[content[1]] = def_rule(content)
            elif section == "COMPONENTS" and content[2] in macros:
                instances[content[1]] = place_macro(content, macros[content[2]], scale)
            elif section == "NETS" and not instances:
                early += 1
            elif section == "NETS":
                text = " ".join(content)
                if "+ SPECIAL" in text or re.search(r"\+ USE (POWER|GROUND)", text):
                    continue
                connections, shapes = net_shapes(content, vias, rules, tech_width)
                for layer, shape in shapes:
                    if layer not in tech["types"]:
                        raise ValueError(f"layer {layer}")
                    if layer not in guarded:
                        continue
                    for instance, (outline, pins) in instances.items():
                        margin = (outline[0] - halo, outline[1] - halo, outline[2] + halo, outline[3] + halo)
                        if not inside(shape, margin):
                            continue
                        near += 1
                        if not inside(shape, outline):
                            continue
                        clipped = (max(shape[0], outline[0]), max(shape[1], outline[1]),
                                   min(shape[2], outline[2]), min(shape[3], outline[3]))
                        own = [box for component, pin in connections if component in (instance, "*")
                               for pin_layer, box in pins.get(pin.replace("\\", ""), []) if pin_layer == layer]
                        if any(within(clipped, box) for box in own):
                            landed += 1
                        else:
                            offenders.append((instance, content[1], layer, shape))
        except (ValueError, IndexError, KeyError) as error:
            unparsed.append(f"{section.lower()} {content[1]}: {error}")

    # Every component read, and the macro placed
    if "COMPONENTS" not in declared:
        failures.append(f"{level} {def_path} has no COMPONENTS section")
    elif counted["COMPONENTS"] != declared["COMPONENTS"]:
        failures.append(f"{level} COMPONENTS declares {declared['COMPONENTS']}, {counted['COMPONENTS']} read")
    for problem in unparsed[:10]:
        log(f"unparsed {level} {problem}")
    if unparsed:
        failures.append(f"{level} {len(unparsed)} statements unparsed for the {'/'.join(macros)} keep-out")
    if not instances:
        failures.append(f"{level} no instance of {'/'.join(macros)} in {def_path}")
        return
    if early:
        failures.append(f"{level} {early} nets read before the {'/'.join(macros)} component")
    layers = sorted(guarded, key=tech["layers"].index)
    for instance, (outline, pins) in instances.items():
        log(f"{level}: {instance} outline {um_box(outline, scale)} um, {len(pins)} signal pins, "
            f"signal shapes on {layers[0]} to {layers[-1]} kept out but on their own pins")

    # Offending shapes by layer and net
    if offenders:
        by_layer = Counter(layer for _, _, layer, _ in offenders)
        by_net = Counter(net for _, net, _, _ in offenders)
        log(f"{level}: shapes inside the outline by layer: "
            + ", ".join(f"{layer} {by_layer[layer]}" for layer in sorted(by_layer, key=tech["layers"].index)))
        worst = ", ".join(f"{net} {count}" for net, count in by_net.most_common(10))
        more = f", and {len(by_net) - 10} more nets" if len(by_net) > 10 else ""
        log(f"{level}: shapes inside the outline by net: {worst}{more}")
        for instance, net, layer, shape in offenders[:SHOWN]:
            log(f"{level}: inside {instance}: net {net} {layer} {um_box(shape, scale)}")
        names = sorted({instance for instance, _, _, _ in offenders})
        failures.append(f"{level} {len(offenders)} signal shapes below {KEEP_OUT_CEILING} inside {' '.join(names)} "
                        f"on {len(by_net)} nets, first {sorted(by_net)[:3]}")
    elif not unparsed and not early and all(counted[name] == declared.get(name) for name in ("COMPONENTS", "NETS")):
        log(f"{level}: PASS, no signal shape below {KEEP_OUT_CEILING} inside {' '.join(instances)}, "
            f"{near} shapes checked within {HALO} um of the outline, {landed} of them on their own pins")


def main():
    parser = argparse.ArgumentParser(description="Fail on any signal wire or pin above a level's top routing layer.")
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("LEVEL", "DEF"))
    parser.add_argument("--config", action="append", default=[], metavar="LEVEL=FILE",
                        help="the level's flow settings (default flow/LEVEL/config.mk)")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[],
                        help=f"abstract of a macro that no signal may cross below {KEEP_OUT_CEILING}")
    args = parser.parse_args()

    project = Path(__file__).resolve().parent.parent
    configs = dict(item.split("=", 1) for item in args.config)
    failures = []
    if not Path(args.tech_lef).is_file():
        log(f"FAIL, missing {args.tech_lef}")
        return 1
    tech_vias = lef_vias(args.tech_lef)
    if not tech_vias:
        log(f"FAIL, no via in {args.tech_lef}")
        return 1

    # Layers, widths and via shapes of the kit, and the macros' outlines
    macros = {}
    try:
        tech = read_tech(args.tech_lef)
        for path in args.macro_lef:
            found = read_macros(path)
            if not found:
                raise ValueError(f"no macro in {path}")
            macros.update(found)
    except (OSError, ValueError, IndexError) as error:
        log(f"FAIL, unreadable LEF: {error}")
        return 1
    if KEEP_OUT_CEILING not in tech["layers"]:
        log(f"FAIL, no layer {KEEP_OUT_CEILING} in {args.tech_lef}")
        return 1
    for level, def_path in args.level:
        config_path = configs.get(level, str(project / "flow" / level / "config.mk"))
        if level not in TOP_LAYER:
            failures.append(f"unknown level {level}")
            continue
        missing = [path for path in (def_path, config_path) if not Path(path).is_file()]
        if missing:
            failures.append(f"{level} missing {' '.join(missing)}")
            continue
        log(f"reading {level} from {def_path}")
        check_level(level, def_path, config_path, tech_vias, failures)
        if level in MACRO_LEVELS and not macros:
            failures.append(f"{level} places the ADC, and no --macro-lef gives its outline")
        elif level in MACRO_LEVELS:
            check_macro(level, def_path, tech, macros, failures)

    for failure in failures:
        log(f"FAIL {failure}")
    if failures:
        log(f"FAIL, {len(failures)} problem(s)")
        return 1
    log(f"PASS, every signal wire and pin of {len(args.level)} levels on its level's layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
