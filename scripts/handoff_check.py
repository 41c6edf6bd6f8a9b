#!/usr/bin/env python3
"""Completeness, agreement and release identity of the hand-off package."""

import argparse
import csv
import hashlib
import json
import mmap
import os
import re
import struct
import sys

PIN_HEADER = ["edge", "position_um", "pin", "direction", "layer", "x_um", "y_um"]
BUDGET_HEADER = ["port", "direction", "edge", "mode", "clock", "clock_edge", "min_ps", "max_ps",
                 "setup_slack_ps", "hold_slack_ps", "slack_from", "note"]
CORNERS = ("slow", "typ", "fast")
ADC_CORNERS = ("ss", "tt", "ff")
POWER_HEADER = ["part", "count", "power_mw", "current_ma", "ir_share_pct", "source"]
LEAKAGE_HEADER = ["leakage_tt_mw", "leakage_ss_mw", "leakage_ff_mw"]


class Findings:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print(f"handoff-check: FAIL {message}", flush=True)

    def note(self, message):
        print(f"handoff-check: {message}", flush=True)


class Unreadable(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    if os.path.getsize(path) == 0:
        raise Unreadable(f"empty {path}")
    with open(path, errors="replace") as file:
        return file.read()


def bits(name, high, low):
    if high is None:
        return [name]
    high, low = int(high), int(low)
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# Readers, each returning the signal pins and their directions

def lef_pins(path, macro):
    text = read_text(path)
    body = re.search(rf"^MACRO {re.escape(macro)}\s*\n(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        raise Unreadable(f"{path} has no macro {macro}")
    pins = {}
    starts = re.findall(r"^\s*PIN (\S+)", body.group(1), re.M)
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body.group(1), re.M | re.S):
        use = re.search(r"\bUSE (\w+) ;", pin)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\bDIRECTION (\w+) ;", pin)
        if not direction:
            raise Unreadable(f"{path}: pin {name} has no direction")
        pins[name] = direction.group(1).lower()
    if len(re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body.group(1), re.M | re.S)) != len(starts):
        raise Unreadable(f"{path}: a PIN of {macro} has no matching END")
    return pins


GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{|\{|\}')


def liberty_pins(path, cell):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    types = {}
    for name, body in re.findall(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        found = {key: int(value) for key, value in re.findall(r"\b(bit_from|bit_to)\s*:\s*(\d+)", body)}
        if len(found) != 2:
            raise Unreadable(f"{path}: type {name} has no bit range")
        types[name] = (found["bit_from"], found["bit_to"])
    stack = []
    pins = {}
    in_cell = False
    found_cell = False
    bus = None
    for match in GROUP.finditer(text):
        token = match.group(0)
        if token == "}":
            if not stack:
                raise Unreadable(f"{path}: unbalanced braces")
            kind, name, start = stack.pop()
            if kind == "bus":
                if not bus["bits"]:
                    if bus["type"] not in types:
                        raise Unreadable(f"{path}: bus {name} has no known bus_type")
                    for bit in bits(name, *types[bus["type"]]):
                        pins[bit] = bus["direction"]
                bus = None
            if kind == "cell" and in_cell:
                in_cell = False
            continue
        if token == "{":
            stack.append(("", "", match.end()))
            continue
        kind, name = match.group(1), match.group(2)
        stack.append((kind, name, match.end()))
        if kind == "cell":
            in_cell = name == cell
            found_cell = found_cell or in_cell
            continue
        if not in_cell:
            continue
        head = text[match.end():match.end() + 400]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", head)
        if kind == "bus":
            bus_type = re.search(r"\bbus_type\s*:\s*\"?(\w+)", head)
            bus = {"bits": 0, "type": bus_type.group(1) if bus_type else None,
                   "direction": direction.group(1) if direction else None}
        elif kind == "pin":
            if direction is None and bus is not None:
                direction_value = bus["direction"]
            elif direction is None:
                raise Unreadable(f"{path}: pin {name} has no direction")
            else:
                direction_value = direction.group(1)
            pins[name] = direction_value
            if bus is not None:
                bus["bits"] += 1
    if stack:
        raise Unreadable(f"{path}: unbalanced braces")
    if not found_cell:
        raise Unreadable(f"{path} has no cell {cell}")
    return pins


DECLARATION = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)")


def verilog_pins(path, module):
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not body:
        raise Unreadable(f"{path} has no module {module}")
    header = re.match(r"\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", body.group(1), re.S)
    if not header:
        raise Unreadable(f"{path}: cannot read the port list of {module}")
    # Declarations stop at the first instance, so take only the lines before it
    declarations = body.group(1)
    first_instance = re.search(r"^\s*[A-Za-z_][\w$]*\s+[\\A-Za-z_]\S*\s*\(", declarations[header.end():], re.M)
    if first_instance:
        declarations = declarations[:header.end() + first_instance.start()]
    pins = {}
    names = set()
    for direction, high, low, name in DECLARATION.findall(declarations):
        names.add(name)
        for bit in bits(name, high or None, low or None):
            pins[bit] = direction
    listed = set(re.findall(r"([A-Za-z_][\w$]*)\s*(?:,|$|\[)", re.sub(r"\[[^\]]*\]", "", header.group(1)) + ","))
    listed = {name for name in listed if name not in ("input", "output", "inout", "wire", "logic", "reg")}
    if listed != names:
        raise Unreadable(f"{path}: ports {sorted(listed ^ names)[:5]} of {module} are listed or declared, not both")
    return pins


def table_rows(path, header):
    text = read_text(path)
    lines = text.splitlines()
    if not lines[0].startswith("# "):
        raise Unreadable(f"{path} has no title line")
    rows = list(csv.reader(lines[1:]))
    if not rows or rows[0] != header:
        raise Unreadable(f"{path}: header {rows[0] if rows else 'missing'}, expected {header}")
    for number, row in enumerate(rows[1:], start=3):
        if len(row) != len(header):
            raise Unreadable(f"{path} line {number}: {len(row)} fields, expected {len(header)}")
    return rows[1:]


def pin_table(path):
    pins = {}
    for row in table_rows(path, PIN_HEADER):
        edge, position, name, direction = row[:4]
        try:
            float(position), float(row[5]), float(row[6])
        except ValueError:
            raise Unreadable(f"{path}: cannot read the position of {name}")
        if edge not in ("north", "east", "south", "west"):
            raise Unreadable(f"{path}: pin {name} on edge '{edge}'")
        if name in pins:
            raise Unreadable(f"{path}: pin {name} twice")
        pins[name] = direction
    return pins


def gds_structures(path):
    """Names of the structures a GDS defines and those it references."""
    if not os.path.isfile(path) or os.path.getsize(path) < 4:
        raise Unreadable(f"missing or empty {path}")
    defined, referenced = set(), set()
    with open(path, "rb") as file, mmap.mmap(file.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[2:4] != b"\x00\x02":
            raise Unreadable(f"{path} does not start with a GDS header")
        offset, size = 0, len(data)
        while offset + 4 <= size:
            length, kind = struct.unpack_from(">HB", data, offset)
            if length < 4:
                if length == 0 and all(byte == 0 for byte in data[offset:offset + 16]):
                    break
                raise Unreadable(f"{path}: bad record at byte {offset}")
            if kind in (0x06, 0x12):
                name = data[offset + 4:offset + length].rstrip(b"\x00").decode("ascii", "replace")
                (defined if kind == 0x06 else referenced).add(name)
            if kind == 0x04:
                break
            offset += length
        else:
            raise Unreadable(f"{path} ends without ENDLIB")
    return defined, referenced


def release_rows(path):
    lines = read_text(path).splitlines()
    if lines[0].split("\t") != ["item", "value"]:
        raise Unreadable(f"{path}: header {lines[0]!r}, expected item and value")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 2:
            raise Unreadable(f"{path} line {number}: {len(fields)} fields, expected 2")
        if fields[0] in rows:
            raise Unreadable(f"{path}: {fields[0]} twice")
        rows[fields[0]] = fields[1].strip()
    return rows


DIGESTS = {}


def sha256(path):
    path = os.path.realpath(path)
    if path not in DIGESTS:
        digest = hashlib.sha256()
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 22), b""):
                digest.update(block)
        DIGESTS[path] = digest.hexdigest()
    return DIGESTS[path]


# Checks

def compare(findings, level, views):
    """Every view must name the same pins with the same directions."""
    reference_name, reference = next(iter(views.items()))
    findings.note(f"{level}: {len(reference)} signal pins in {reference_name}")
    agree = True
    for name, pins in views.items():
        missing = sorted(set(reference) - set(pins))
        extra = sorted(set(pins) - set(reference))
        if missing:
            findings.fail(f"{level}: {len(missing)} pins of {reference_name} missing from {name}: {' '.join(missing[:8])}")
            agree = False
        if extra:
            findings.fail(f"{level}: {len(extra)} pins of {name} not in {reference_name}: {' '.join(extra[:8])}")
            agree = False
        turned = sorted(pin for pin in set(pins) & set(reference) if pins[pin] != reference[pin])
        if turned:
            findings.fail(f"{level}: {len(turned)} pins differ in direction between {reference_name} and {name}: "
                          f"{' '.join(turned[:8])}")
            agree = False
    if agree:
        findings.note(f"{level}: pins agree in {', '.join(views)}")


def check_sdc(findings, level, path, pins):
    text = read_text(path)
    for number, line in enumerate(text.splitlines(), start=1):
        if re.match(r"\s*source\b", line) or "-reference_pin" in line or re.search(r"\[at_mean_arrival|\bmean_clock_arrival\b", line):
            findings.fail(f"{level}: {os.path.basename(path)} line {number} depends on another file: {line.strip()[:80]}")
    unknown = sorted(set(re.findall(r"\[get_ports \{([^}]+)\}\]", text)) - set(pins))
    if unknown:
        findings.fail(f"{level}: {os.path.basename(path)} names ports that are not pins: {' '.join(unknown[:8])}")


def check_budgets(findings, level, path, pins, modes):
    rows = table_rows(path, BUDGET_HEADER)
    seen = {}
    for row in rows:
        port, mode = row[0], row[3]
        for column in (6, 7, 8, 9):
            if row[column]:
                try:
                    float(row[column])
                except ValueError:
                    raise Unreadable(f"{path}: {BUDGET_HEADER[column]} '{row[column]}' of {port}")
        if (port, mode) in seen:
            raise Unreadable(f"{path}: {port} twice in {mode}")
        seen[(port, mode)] = row
        if row[4] and not (row[6] and row[7]):
            findings.fail(f"{level}: {port} has a clock and no budget in {mode}")
    for mode in modes:
        missing = sorted(pin for pin in pins if (pin, mode) not in seen)
        if missing:
            findings.fail(f"{level}: {len(missing)} pins without a {mode} budget row: {' '.join(missing[:8])}")
    unknown = sorted({port for port, _ in seen} - set(pins))
    if unknown:
        findings.fail(f"{level}: budget rows for ports that are not pins: {' '.join(unknown[:8])}")
    negative = [f"{row[0]} {row[3]}" for row in rows if any(value and float(value) < 0 for value in row[8:10])]
    findings.note(f"{level}: {len(rows)} budget rows, {len(negative)} with negative slack")


def check_level(findings, package, level, modes, corners, black_boxes):
    folder = os.path.join(package, level)
    findings.note(f"{level}: checking {folder}")
    expected = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.spef", f"{level}.def",
                f"{level}_pins.csv", f"{level}_budgets.csv", f"{level}_scan_chains.tsv"]
    expected += [f"{level}_{corner}.lib" for corner in CORNERS]
    expected += [f"{level}_{mode}_{corner}.sdc" for mode in modes for corner in corners]
    for name in expected:
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            findings.fail(f"{level}: missing or empty {name}")

    # Pins of every view
    views = {}
    readers = [(f"{level}_pins.csv", lambda path: pin_table(path)),
               (f"{level}.lef", lambda path: lef_pins(path, level)),
               (f"{level}.v", lambda path: verilog_pins(path, level))]
    readers += [(f"{level}_{corner}.lib", lambda path: liberty_pins(path, level)) for corner in CORNERS]
    for name, reader in readers:
        try:
            views[name] = reader(os.path.join(folder, name))
        except Unreadable as problem:
            findings.fail(f"{level}: cannot read {name}: {problem}")
    if f"{level}_pins.csv" not in views:
        return
    compare(findings, level, views)
    pins = views[f"{level}_pins.csv"]

    # Layout files name the level
    for name, pattern in ((f"{level}.def", rf"^DESIGN {re.escape(level)} ;"),
                          (f"{level}.spef", rf'^\*DESIGN "{re.escape(level)}"')):
        try:
            if not re.search(pattern, read_text(os.path.join(folder, name))[:20000], re.M):
                findings.fail(f"{level}: {name} does not name the design {level}")
        except Unreadable as problem:
            findings.fail(f"{level}: cannot read {name}: {problem}")
    try:
        defined, referenced = gds_structures(os.path.join(folder, f"{level}.gds"))
        if level not in defined:
            findings.fail(f"{level}: {level}.gds has no structure {level}")
        empty = sorted(name for name in referenced - defined if not any(re.fullmatch(box, name) for box in black_boxes))
        if empty:
            findings.fail(f"{level}: {level}.gds references structures it does not hold: {' '.join(empty[:8])}")
        else:
            boxes = sorted(referenced - defined)
            findings.note(f"{level}: {level}.gds holds {len(defined)} structures"
                          + (f", black boxes {' '.join(boxes)}" if boxes else ""))
    except Unreadable as problem:
        findings.fail(f"{level}: cannot read {level}.gds: {problem}")

    # Constraints and budgets
    for mode in modes:
        for corner in corners:
            try:
                check_sdc(findings, level, os.path.join(folder, f"{level}_{mode}_{corner}.sdc"), pins)
            except Unreadable as problem:
                findings.fail(f"{level}: {problem}")
    try:
        check_budgets(findings, level, os.path.join(folder, f"{level}_budgets.csv"), pins, modes)
    except Unreadable as problem:
        findings.fail(f"{level}: cannot read {level}_budgets.csv: {problem}")


def check_macro(findings, package, name):
    folder = os.path.join(package, name)
    findings.note(f"{name}: checking {folder}")
    views = {}
    readers = [(f"{name}_pins.csv", pin_table), (f"{name}.lef", lambda path: lef_pins(path, name)),
               (f"rtl/{name}.sv", lambda path: verilog_pins(path, name))]
    readers += [(f"{name}_{corner}.lib", lambda path: liberty_pins(path, name)) for corner in ADC_CORNERS]
    for view, reader in readers:
        try:
            views[view] = reader(os.path.join(folder, view))
        except Unreadable as problem:
            findings.fail(f"{name}: cannot read {view}: {problem}")
    if len(views) == len(readers):
        compare(findings, name, views)
    model = os.path.join(folder, f"{name}_model.sv")
    if not os.path.isfile(model) or os.path.getsize(model) == 0:
        findings.fail(f"{name}: missing or empty {name}_model.sv")


def check_tables(findings, package, level, files):
    for name, header in files:
        path = os.path.join(package, level, name)
        try:
            rows = table_rows(path, header)
            if not rows:
                findings.fail(f"{level}: {name} has no rows")
            else:
                findings.note(f"{level}: {name}, {len(rows)} rows")
        except Unreadable as problem:
            findings.fail(f"{level}: cannot read {name}: {problem}")


def check_leakage(findings, package, top, levels):
    """Every level's row of the power table must give its leakage at each corner."""
    name = f"{top}_power.csv"
    try:
        rows = {row[0]: row for row in table_rows(os.path.join(package, top, name), POWER_HEADER + LEAKAGE_HEADER)}
    except Unreadable:
        return
    for level in levels:
        if level not in rows:
            findings.fail(f"{top}: {name} has no row for {level}")
            continue
        for column, value in zip(LEAKAGE_HEADER, rows[level][len(POWER_HEADER):]):
            try:
                figure = float(value)
            except ValueError:
                figure = 0.0
            if not figure > 0:
                findings.fail(f"{top}: {name} gives {level} {column} '{value}', not a positive figure")
    findings.note(f"{top}: {name} gives the leakage of {' '.join(levels)} at TT, SS and FF")


def check_commit(findings, named, checkout):
    if not re.fullmatch(r"[0-9a-f]{7,40}", checkout or ""):
        findings.fail(f"release: the checkout's commit is not known ({checkout or 'none given'})")
        return
    shorter, longer = sorted((named.lower(), checkout), key=len)
    if len(shorter) < 7 or not longer.startswith(shorter):
        findings.fail(f"release: release.tsv names commit {named}, not the checkout's {checkout}")
    else:
        findings.note(f"release: commit {named} in release.tsv is the checkout's {checkout}")


def check_signoff(findings, package, level, folder, signed):
    """The level's sign-off run must pass, and must have signed the package's own files."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        findings.fail(f"{level}: no sign-off report {path}")
        return
    try:
        with open(path) as file:
            report = json.load(file)
        verdict, top, inputs = report.get("verdict"), report.get("top"), report.get("inputs")
    except (OSError, ValueError, AttributeError) as problem:
        findings.fail(f"{level}: cannot read {path}: {problem}")
        return
    # An open run failed only items that the project lists as open; the
    # package may carry it, and the check names them
    checks = report.get("checks") if isinstance(report.get("checks"), dict) else {}
    if verdict == "OPEN":
        open_items = sorted(name for name, check in checks.items() if isinstance(check, dict) and check.get("status") == "open")
        if not open_items:
            findings.fail(f"{level}: the sign-off report {path} is OPEN but names no open check")
        else:
            findings.note(f"{level}: the sign-off report {path} is OPEN, not signed off, open: {', '.join(open_items)}")
    elif verdict != "PASS":
        findings.fail(f"{level}: the sign-off report {path} has verdict {verdict or 'none'}, not PASS or OPEN")
    if top != level:
        findings.fail(f"{level}: the sign-off report {path} is for {top or 'no named top'}, not {level}")
    if not isinstance(inputs, dict) or not inputs:
        findings.fail(f"{level}: the sign-off report {path} has no inputs table")
        return
    findings.note(f"{level}: sign-off report {path}, verdict {verdict}, {len(inputs)} inputs")
    for name, key in signed:
        if key not in inputs:
            findings.fail(f"{level}: the sign-off report {path} lists no input {key} to compare {name} with")
            continue
        if not os.path.isfile(os.path.join(package, name)):
            findings.fail(f"{level}: {name} is not in the package, so it cannot be compared with {key}")
            continue
        digest = sha256(os.path.join(package, name))
        if digest != inputs[key]:
            findings.fail(f"{level}: {name} is not the file that the sign-off read as {key}: "
                          f"sha256 {digest[:16]} against {str(inputs[key])[:16]}")
        else:
            findings.note(f"{level}: {name} is the signed {key}, sha256 {digest[:16]}")


def check_top(findings, package, named, layouts):
    """The package must carry the layout of the top variant that release.tsv names."""
    variant = named.split()[0]
    if not layouts:
        findings.fail(f"release: no layout of the top variants is given to compare the {variant} top with")
    for name, pattern in layouts:
        source = pattern.replace("{variant}", variant)
        if not os.path.isfile(source):
            findings.fail(f"release: release.tsv names the {variant} top, which has no {source}")
        elif not os.path.isfile(os.path.join(package, name)):
            findings.fail(f"release: {name} is not in the package, so it cannot be compared with {source}")
        elif sha256(os.path.join(package, name)) != sha256(source):
            findings.fail(f"release: {name} is not the {variant} top's {source}, which release.tsv names")
        else:
            findings.note(f"release: {name} is the {variant} top's {source}")


def check_release(findings, package, levels, args):
    path = os.path.join(package, "release.tsv")
    try:
        release = release_rows(path)
    except Unreadable as problem:
        findings.fail(f"release: cannot read release.tsv: {problem}")
        release = {}
    named = {item: release.get(item) for item in ("release", "run", "commit", "top")}
    for item, value in named.items():
        if release and not value:
            findings.fail(f"release: release.tsv names no {item}")
    if named["release"] and args.release:
        if named["release"] != args.release:
            findings.fail(f"release: release.tsv names release {named['release']}, not {args.release}")
        else:
            findings.note(f"release: release {named['release']}")
    if named["run"]:
        if not args.run:
            findings.note(f"release: release.tsv names run {named['run']}, and no run was given to compare it with")
        elif named["run"] != args.run:
            findings.fail(f"release: release.tsv names run {named['run']}, not {args.run}")
        else:
            findings.note(f"release: run {named['run']}")
    if named["commit"]:
        check_commit(findings, named["commit"], args.commit)
    if named["top"]:
        check_top(findings, package, named["top"], args.top_layout)

    # Sign-off run of every level
    folders = dict(args.signoff)
    for level in levels:
        signed = [(name, key) for name, key in args.signed if name.split("/")[0] == level]
        given = {name for name, _ in signed}
        missing = [name for name in (f"{level}/{level}.gds", f"{level}/{level}.def") if name not in given]
        if missing:
            findings.fail(f"{level}: no signed file is given for {' '.join(missing)}")
        if level not in folders:
            findings.fail(f"{level}: no sign-off run is given")
        else:
            check_signoff(findings, package, level, folders[level], signed)


def pair(text):
    name, separator, value = text.partition("=")
    if not separator or not name or not value:
        raise argparse.ArgumentTypeError(f"expected NAME=VALUE, got {text!r}")
    return name, value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("package")
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[], help="a black box delivered with its own views")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], help="corners of the constraint files")
    parser.add_argument("--black-box", action="append", default=[], help="a structure the GDS may leave empty (regex)")
    parser.add_argument("--top", help="the level that carries the power tables; default the first")
    parser.add_argument("--docs", nargs="*", default=["README.rst"])
    parser.add_argument("--no-leakage", metavar="REASON",
                        help="expect the power table without its leakage columns, for this reason")
    parser.add_argument("--no-release-checks", metavar="REASON",
                        help="leave out the checks of release, run, commit and top, for this reason")
    parser.add_argument("--release", help="the release that release.tsv must name")
    parser.add_argument("--commit", help="the checkout's commit, which release.tsv must name")
    parser.add_argument("--run", help="the run that release.tsv must name; not compared if empty")
    parser.add_argument("--signoff", type=pair, action="append", default=[], metavar="LEVEL=FOLDER",
                        help="the folder of the level's sign-off run, which holds its report.json")
    parser.add_argument("--signed", type=pair, action="append", default=[], metavar="FILE=INPUT",
                        help="a file of the package and the name of its input in the level's sign-off report")
    parser.add_argument("--top-layout", type=pair, action="append", default=[], metavar="FILE=PATH",
                        help="a file of the package and the path of the top's own, with {variant} for the variant "
                             "that release.tsv names")
    args = parser.parse_args()
    for switch in ("no_leakage", "no_release_checks"):
        if getattr(args, switch) is not None and not getattr(args, switch).strip():
            parser.error(f"--{switch.replace('_', '-')} takes the reason")
    unknown = sorted({level for level, _ in args.signoff} - set(args.level))
    if unknown:
        parser.error(f"--signoff for levels that are not checked: {' '.join(unknown)}")

    findings = Findings()
    if not os.path.isdir(args.package):
        findings.fail(f"no package at {args.package}")
    else:
        for name in args.docs:
            if not os.path.isfile(os.path.join(args.package, name)):
                findings.fail(f"missing {name}")
        for level in args.level:
            check_level(findings, args.package, level, args.modes, args.corners, args.black_box)
        for macro in args.macro:
            check_macro(findings, args.package, macro)
        top = args.top or args.level[0]
        check_tables(findings, args.package, top, [
            (f"{top}_power.csv", POWER_HEADER + ([] if args.no_leakage else LEAKAGE_HEADER)),
            (f"{top}_bumps.csv", ["net", "layer", "x_um", "y_um", "pad_um"]),
            (f"{top}_power_sources.csv", ["net", "layer", "x_um", "y_um"])])
        if args.no_leakage:
            findings.note(f"{top}: {top}_power.csv has no leakage columns, as asked: {args.no_leakage}")
        else:
            check_leakage(findings, args.package, top, args.level)
        if args.no_release_checks:
            findings.note(f"release: the release checks (release, run, commit and top of release.tsv against "
                          f"the checkout and the sign-off reports) were not run: {args.no_release_checks}")
        else:
            check_release(findings, args.package, args.level, args)
    if findings.failures:
        print(f"handoff-check: FAIL, {len(findings.failures)} problems in {args.package}")
        sys.exit(1)
    if args.no_release_checks:
        print(f"handoff-check: PASS, {args.package} is complete and its views agree; its release was not checked")
    else:
        print(f"handoff-check: PASS, {args.package} is complete, its views agree, "
              "and its layouts are the signed-off ones")


if __name__ == "__main__":
    main()
