#!/usr/bin/env python3
# Hand-off view check

import argparse
import hashlib
import os
import re
import statistics
import struct
import sys
from bisect import bisect_left
from pathlib import Path

import layout_figures

# Operating conditions of the kit's libraries at each corner (volts, degrees Celsius)
CORNER_CONDITIONS = {
    "slow": (0.63, 100.0),
    "typical": (0.70, 25.0),
    "fast": (0.77, 0.0),
}

# GDS layers of the kit's layer map: metals, pin shapes of any metal and the outline
METAL_GDS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
PIN_TYPE = 251
M7_GDS = {(70, 0), (70, PIN_TYPE)}
OUTLINE_GDS = (235, 0)
GDS_ELEMENTS = {0x08: "boundary", 0x09: "path", 0x0A: "reference", 0x0B: "array", 0x0C: "text", 0x15: "node",
                0x2D: "box"}

# A tile drives four 5-bit lanes
DRIVE_BITS_PER_TILE = 20

# Coordinates are compared in nanometres, to this tolerance
EPSILON = 0.5


class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = []

    def info(self, text):
        print(f"== {text}", flush=True)

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL: {text}", flush=True)

    def expect(self, condition, text):
        if not condition:
            self.fail(text)
        return condition


def read_text(path):
    with open(path, encoding="utf-8", errors="strict") as handle:
        return handle.read()


def expand_bus(name, msb, lsb):
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/").replace("\\.", ".")


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|\\', re.S)


def liberty_tokens(text):
    tokens = []
    joined = 0
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        joined += len(token)
        if token[0].isspace() or token.startswith("/*") or token.startswith("\\\n") or token.startswith("\\\r"):
            continue
        if token == "\\":
            raise ParseError(f"stray backslash at offset {match.start()}")
        tokens.append(token)
    if joined != len(text):
        raise ParseError("characters that no Liberty token takes")
    return tokens


def liberty_value(token):
    if token.startswith('"') and token.endswith('"'):
        return token[1:-1]
    return token


def parse_liberty_group(tokens, position):
    group = {"attributes": {}, "complex": [], "groups": []}
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return group, position + 1
        name = token
        position += 1
        if position >= len(tokens):
            raise ParseError(f"file ends after '{name}'")
        if tokens[position] == ":":
            values = []
            position += 1
            while position < len(tokens) and tokens[position] != ";":
                if tokens[position] in "{}":
                    raise ParseError(f"attribute '{name}' runs into a brace")
                values.append(liberty_value(tokens[position]))
                position += 1
            if position >= len(tokens):
                raise ParseError(f"attribute '{name}' has no ';'")
            group["attributes"][name] = " ".join(values)
            position += 1
        elif tokens[position] == "(":
            arguments = []
            position += 1
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] != ",":
                    if tokens[position] in "{};":
                        raise ParseError(f"arguments of '{name}' run into '{tokens[position]}'")
                    arguments.append(liberty_value(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                child, position = parse_liberty_group(tokens, position + 1)
                child["name"] = name
                child["arguments"] = arguments
                group["groups"].append(child)
            else:
                group["complex"].append((name, arguments))
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            raise ParseError(f"unparsed statement at '{name} {tokens[position]}'")
    raise ParseError("a group has no closing brace")


def read_liberty(path):
    tokens = liberty_tokens(read_text(path))
    root, position = parse_liberty_group(tokens + ["}"], 0)
    if position != len(tokens) + 1:
        raise ParseError("text after the library group")
    libraries = [group for group in root["groups"] if group["name"] == "library"]
    if len(libraries) != 1:
        raise ParseError(f"{len(libraries)} library groups")
    return libraries[0]


def liberty_pins(library, design):
    cells = [group for group in library["groups"] if group["name"] == "cell" and group["arguments"] == [design]]
    if len(cells) != 1:
        raise ParseError(f"{len(cells)} cells named {design}")
    cell = cells[0]
    bus_types = {}
    for group in library["groups"]:
        if group["name"] == "type":
            attributes = group["attributes"]
            bus_types[group["arguments"][0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    pins = {}
    supplies = set()
    for group in cell["groups"]:
        if group["name"] == "pin":
            pins[group["arguments"][0]] = group
        elif group["name"] == "pg_pin":
            supplies.add(group["arguments"][0])
        elif group["name"] == "bus":
            bus = group["arguments"][0]
            bit_from, bit_to = bus_types[group["attributes"]["bus_type"]]
            inner = {child["arguments"][0]: child for child in group["groups"] if child["name"] == "pin"}
            for bit in expand_bus(bus, bit_from, bit_to):
                pins[bit] = inner.get(bit, group)
    return cell, pins, supplies


def clock_to_output(pins):
    arcs = {}
    for name, pin in pins.items():
        if pin["attributes"].get("direction") != "output":
            continue
        for timing in pin["groups"]:
            kind = timing["attributes"].get("timing_type", "")
            if timing["name"] != "timing" or kind not in ("rising_edge", "falling_edge"):
                continue
            key = (name, timing["attributes"].get("related_pin", ""), kind, timing["attributes"].get("sdf_cond", ""))
            tables = []
            for table in timing["groups"]:
                if table["name"] in ("cell_rise", "cell_fall"):
                    for attribute, arguments in table["complex"]:
                        if attribute == "values":
                            tables.append((table["name"], tuple(arguments)))
            arcs[key] = tuple(sorted(tables))
    return arcs


def first_delay(tables):
    for kind, rows in tables:
        if kind == "cell_rise" and rows:
            return float(rows[0].split(",")[0])
    return None


def timing_groups(pin):
    return [group for group in pin["groups"] if group["name"] == "timing"]


def arc_keys(pins):
    keys = set()
    for name, pin in pins.items():
        for timing in timing_groups(pin):
            attributes = timing["attributes"]
            keys.add((name, attributes.get("related_pin", ""), attributes.get("timing_type", "combinational")))
    return keys


def related_clocks(pin, kinds):
    return {timing["attributes"].get("related_pin", "") for timing in timing_groups(pin)
            if timing["attributes"].get("timing_type") in kinds}


def insertion_delays(pins):
    delays = {}
    for name, pin in pins.items():
        for timing in timing_groups(pin):
            if timing["attributes"].get("timing_type") != "max_clock_tree_path":
                continue
            for table in timing["groups"]:
                if table["name"] == "cell_rise":
                    for attribute, arguments in table["complex"]:
                        if attribute == "values" and arguments:
                            delays[name] = float(arguments[0].split(",")[0])
    return delays


SETUP_ARCS = {"setup_rising", "setup_falling"}
HOLD_ARCS = {"hold_rising", "hold_falling"}
EDGE_ARCS = {"rising_edge", "falling_edge"}


# Layout and abstract, as OpenROAD reads them, in nanometres

def read_layout(def_path, lef_paths):
    figures = layout_figures.read_layout(str(def_path), [str(path) for path in lef_paths], header_only=True)
    scale = 1000.0 / figures["dbu"]
    patterns = [track for track in figures["tracks"] if track["layer"] == "M7" and track["axis"] == "X"]
    if len(patterns) != 1:
        raise ParseError(f"{def_path} has {len(patterns)} M7 track patterns in x, not one")
    rules = [layer for layer in figures["layers"] if layer["name"] == "M7"]
    if not rules or not rules[0]["width"] or not rules[0]["spacing"]:
        raise ParseError("the technology gives M7 no width or spacing")
    track = patterns[0]
    die = tuple(value * scale for value in figures["die"])
    tracks = [(track["start"] + index * track["step"]) * scale for index in range(track["count"])]
    return die, tracks, rules[0]["width"] * scale, rules[0]["spacing"] * scale


def read_abstract(path, tech_lef, design):
    figures = layout_figures.read_layout(None, [str(tech_lef), str(path)], ("M7",))
    macro = figures["masters"].get(design)
    if macro is None or macro["type"] != "BLOCK":
        raise ParseError(f"{path} has no block macro {design}")
    scale = 1000.0 / figures["dbu"]

    def scaled(box):
        return tuple(value * scale for value in box)

    pins = {name: {"direction": direction.lower(), "use": use,
                   "shapes": [(layer, *scaled(box)) for layer, *box in macro["pin_shapes"][name]]}
            for name, direction, use in macro["pins"]}
    return {"size": (macro["width"] * scale, macro["height"] * scale), "pins": pins,
            "obstructions": macro["obstructions"], "m7": [scaled(box) for _, *box in macro["shapes"]],
            "spacing": [(scaled(box), spacing * scale) for _, *box, spacing in macro["obstruction_spacing"]]}


# GDS

def gds_real(data):
    if not any(data):
        return 0.0
    sign = -1.0 if data[0] & 0x80 else 1.0
    exponent = (data[0] & 0x7F) - 64
    mantissa = int.from_bytes(data[1:8], "big") / float(1 << 56)
    return sign * mantissa * 16.0 ** exponent


def path_boxes(element):
    points = list(zip(element["points"][0::2], element["points"][1::2]))
    half = element["width"] / 2
    kind = element["pathtype"]
    if kind == 0:
        begin = end = 0
    elif kind in (1, 2):
        begin = end = half
    elif kind == 4:
        begin, end = element["begin"], element["end"]
    else:
        raise ParseError(f"GDS path of type {kind}")
    boxes = []
    for index in range(len(points) - 1):
        (x1, y1), (x2, y2) = points[index], points[index + 1]
        if x1 != x2 and y1 != y2:
            raise ParseError(f"GDS path with a slanted segment at ({x1}, {y1})")
        before = begin if index == 0 else half
        after = end if index == len(points) - 2 else half
        if x1 == x2:
            low, high = (y1 - before, y2 + after) if y2 >= y1 else (y2 - after, y1 + before)
            boxes.append((x1 - half, low, x1 + half, high))
        else:
            low, high = (x1 - before, x2 + after) if x2 >= x1 else (x2 - after, x1 + before)
            boxes.append((low, y1 - half, high, y1 + half))
    return boxes


def boundary_box(element):
    xs = element["points"][0::2]
    ys = element["points"][1::2]
    box = (min(xs), min(ys), max(xs), max(ys))
    corners = set(zip(xs, ys))
    if element["kind"] == "boundary" and corners != {(box[0], box[1]), (box[2], box[1]), (box[2], box[3]),
                                                      (box[0], box[3])}:
        raise ParseError(f"GDS polygon on layer {element['layer']} that is not a rectangle, at ({box[0]}, {box[1]})")
    return box


def read_gds(path):
    data = Path(path).read_bytes()
    structures = {}
    current = None
    element = None
    nanometres = None
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ParseError("GDS ends inside a record header")
        length, record, _ = struct.unpack_from(">HBB", data, position)
        if length < 4 or position + length > len(data):
            raise ParseError(f"bad GDS record length {length} at byte {position}")
        body = data[position + 4:position + length]
        position += length
        if record == 0x03:
            nanometres = gds_real(body[8:16]) * 1e9
        elif record == 0x05:
            current = None
        elif record == 0x06:
            name = body.rstrip(b"\0").decode("ascii")
            if name in structures:
                raise ParseError(f"GDS structure {name} defined twice")
            current = {"name": name, "m7": [], "pins": [], "labels": [], "outline": [], "references": [],
                       "elements": 0}
            structures[name] = current
        elif record in GDS_ELEMENTS:
            element = {"kind": GDS_ELEMENTS[record], "layer": None, "type": 0, "width": 0, "points": None,
                       "pathtype": 0, "begin": 0, "end": 0, "name": None, "text": None, "reflect": False,
                       "angle": 0.0, "magnification": 1.0, "columns": 1, "rows": 1}
        elif element is not None:
            if record == 0x0D:
                element["layer"] = struct.unpack(">h", body)[0]
            elif record in (0x0E, 0x16, 0x2E):
                element["type"] = struct.unpack(">h", body)[0]
            elif record == 0x0F:
                element["width"] = abs(struct.unpack(">i", body)[0])
            elif record == 0x21:
                element["pathtype"] = struct.unpack(">h", body)[0]
            elif record == 0x30:
                element["begin"] = struct.unpack(">i", body)[0]
            elif record == 0x31:
                element["end"] = struct.unpack(">i", body)[0]
            elif record == 0x10:
                element["points"] = struct.unpack(f">{len(body) // 4}i", body)
            elif record == 0x12:
                element["name"] = body.rstrip(b"\0").decode("ascii")
            elif record == 0x19:
                element["text"] = body.rstrip(b"\0").decode("ascii")
            elif record == 0x1A:
                element["reflect"] = bool(struct.unpack(">H", body)[0] & 0x8000)
            elif record == 0x1B:
                element["magnification"] = gds_real(body)
            elif record == 0x1C:
                element["angle"] = gds_real(body)
            elif record == 0x13:
                element["columns"], element["rows"] = struct.unpack(">hh", body)
            elif record == 0x11:
                if current is None:
                    raise ParseError("GDS element outside a structure")
                current["elements"] += 1
                add_gds_element(current, element)
                element = None
    if nanometres is None:
        raise ParseError("GDS has no UNITS record")
    return structures, nanometres


def add_gds_element(structure, element):
    kind = element["kind"]
    if kind in ("reference", "array"):
        structure["references"].append(element)
        return
    if kind == "text":
        x, y = element["points"][:2]
        structure["labels"].append((element["layer"], x, y, element["text"]))
        return
    if kind == "node":
        return
    layer = (element["layer"], element["type"])
    if layer not in M7_GDS and element["type"] != PIN_TYPE and layer != OUTLINE_GDS:
        return
    boxes = path_boxes(element) if kind == "path" else [boundary_box(element)]
    if layer in M7_GDS:
        structure["m7"].extend(boxes)
    if element["type"] == PIN_TYPE:
        structure["pins"].extend((element["layer"], box) for box in boxes)
    if layer == OUTLINE_GDS:
        structure["outline"].extend(boxes)


def transform_box(box, reference, dx, dy):
    if reference["magnification"] != 1.0:
        raise ParseError(f"magnified reference to {reference['name']}")
    angle = int(round(reference["angle"])) % 360
    if angle % 90:
        raise ParseError(f"reference to {reference['name']} turned by {reference['angle']} degrees")
    corners = []
    for x, y in ((box[0], box[1]), (box[2], box[3])):
        if reference["reflect"]:
            y = -y
        for _ in range(angle // 90):
            x, y = -y, x
        corners.append((x + dx, y + dy))
    (x1, y1), (x2, y2) = corners
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def reference_origins(reference):
    points = reference["points"]
    if reference["kind"] == "reference":
        return [(points[0], points[1])]
    columns, rows = reference["columns"], reference["rows"]
    x0, y0, xc, yc, xr, yr = points[:6]
    origins = []
    for row in range(rows):
        for column in range(columns):
            origins.append((x0 + column * (xc - x0) / columns + row * (xr - x0) / rows,
                            y0 + column * (yc - y0) / columns + row * (yr - y0) / rows))
    return origins


def flat_m7_boxes(structures, top):
    flat = {}

    def boxes_of(name, depth):
        if name in flat:
            return flat[name]
        if depth > 64:
            raise ParseError(f"GDS hierarchy deeper than 64 at {name}")
        structure = structures[name]
        boxes = list(structure["m7"])
        for reference in structure["references"]:
            inner = boxes_of(reference["name"], depth + 1)
            if not inner:
                continue
            for dx, dy in reference_origins(reference):
                boxes.extend(transform_box(box, reference, dx, dy) for box in inner)
        flat[name] = boxes
        return boxes

    return boxes_of(top, 0)


# Rectangles

def overlaps(a, b):
    return a[0] < b[2] - EPSILON and a[2] > b[0] + EPSILON and a[1] < b[3] - EPSILON and a[3] > b[1] + EPSILON


def subtract(piece, cover):
    if not overlaps(piece, cover):
        return [piece]
    x1, y1, x2, y2 = piece
    pieces = []
    if cover[0] > x1:
        pieces.append((x1, y1, cover[0], y2))
    if cover[2] < x2:
        pieces.append((cover[2], y1, x2, y2))
    low, high = max(x1, cover[0]), min(x2, cover[2])
    if cover[1] > y1:
        pieces.append((low, y1, high, cover[1]))
    if cover[3] < y2:
        pieces.append((low, cover[3], high, y2))
    return [item for item in pieces if item[2] - item[0] > EPSILON and item[3] - item[1] > EPSILON]


class RectangleIndex:
    def __init__(self, rectangles):
        self.rectangles = sorted(rectangles)
        self.starts = [rectangle[0] for rectangle in self.rectangles]
        self.widest = max((rectangle[2] - rectangle[0] for rectangle in self.rectangles), default=0.0)

    def near(self, box):
        first = bisect_left(self.starts, box[0] - self.widest - EPSILON)
        for index in range(first, len(self.rectangles)):
            rectangle = self.rectangles[index]
            if rectangle[0] >= box[2]:
                break
            if overlaps(rectangle, box):
                yield rectangle

    def covers(self, box):
        pieces = [box]
        for rectangle in self.near(box):
            pieces = [part for piece in pieces for part in subtract(piece, rectangle)]
            if not pieces:
                return True
        return not pieces


# Verilog netlist

def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        name = unescape(match.group(1))
        if name in modules:
            raise ParseError(f"module {name} defined twice")
        body = match.group(3)
        ports = {}
        for declaration in re.finditer(r"^\s*(input|output|inout)\b\s*(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                       body, re.M):
            direction, msb, lsb, names = declaration.groups()
            for port in names.split(","):
                port = unescape(port)
                bits = expand_bus(port, int(msb), int(lsb)) if msb is not None else [port]
                for bit in bits:
                    ports[bit] = direction
        instances = {}
        for instance in re.finditer(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", body,
                                    re.M | re.S):
            master = unescape(instance.group(1))
            if master in ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
                continue
            pins = set(re.findall(r"\.(\w+)\s*\(", instance.group(3)))
            instances[unescape(instance.group(2))] = (master, pins)
        header = [unescape(port) for port in match.group(2).split(",") if port.strip()]
        modules[name] = {"ports": ports, "header": header, "instances": instances}
    if not modules:
        raise ParseError("no module")
    return modules


# SPEF header

def read_spef(path):
    design = None
    names = {}
    ports = set()
    nets = 0
    section = None
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip('"')
            elif line.startswith("*D_NET"):
                nets += 1
                section = None
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*") and not re.match(r"\*\d+\s", line):
                section = None
            elif section == "names":
                key, name = line.split(None, 1)
                names[key] = name
            elif section == "ports":
                fields = line.split()
                if len(fields) < 2 or fields[1] not in ("I", "O", "B"):
                    raise ParseError(f"unparsed SPEF port line: {line}")
                ports.add(unescape(names.get(fields[0], fields[0])))
    if design is None:
        raise ParseError("no *DESIGN line")
    return design, ports, nets


# SDC

def read_sdc(path):
    text = read_text(path).replace("\\\n", " ")
    clocks = {}
    for match in re.finditer(r"^\s*create_clock\s+(.*)$", text, re.M):
        line = match.group(1)
        name = re.search(r"-name\s+(\S+)", line)
        period = re.search(r"-period\s+([\d.]+)", line)
        if not name or not period:
            raise ParseError(f"unparsed create_clock: {line}")
        clocks[name.group(1)] = float(period.group(1))
    cases = {}
    for match in re.finditer(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]", text, re.M):
        cases[match.group(2).strip()] = match.group(1)
    ports = set(port for group in re.findall(r"get_ports\s+\{([^}]*)\}", text) for port in group.split())
    pins = set(pin for group in re.findall(r"get_pins\s+\{([^}]*)\}", text) for pin in group.split())
    sourced = re.findall(r"^\s*source\s+(\S+)", text, re.M)
    return clocks, cases, ports, pins, sourced


def port_clocks(path):
    text = read_text(path).replace("\\\n", " ")
    clocks = {}
    for match in re.finditer(r"^\s*set_(?:input|output)_delay\s+(.*)$", text, re.M):
        line = match.group(1)
        clock = re.search(r"-clock\s+\[get_clocks\s+\{?([^}\]\s]+)\}?\]", line)
        ports = re.search(r"\[get_ports\s+\{([^}]*)\}\]\s*$", line)
        if not clock or not ports:
            raise ParseError(f"unparsed port delay: {line}")
        for port in ports.group(1).split():
            clocks.setdefault(port, set()).add(clock.group(1))
    return clocks


# Checks

def check_files(report, folder, expected, manifest):
    report.info(f"files in {folder}")
    for name in sorted(expected):
        path = folder / name
        if not path.is_file():
            report.fail(f"{name} is missing")
        elif path.stat().st_size == 0:
            report.fail(f"{name} is empty")
        else:
            report.info(f"{name}: {path.stat().st_size} bytes")
    path = folder / manifest
    if not path.is_file() or path.stat().st_size == 0:
        report.fail(f"manifest {manifest} is missing or empty")
        return
    listed = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = re.fullmatch(r"([0-9a-f]{32})\s+\*?(\S+)", line)
        if not match:
            report.fail(f"{manifest} line {number} is not an md5 line: {line!r}")
            continue
        listed[match.group(2)] = match.group(1)
    present = {item.name for item in folder.iterdir() if item.is_file()} - {manifest}
    for name in sorted(present - set(listed)):
        report.fail(f"{name} is not in the manifest")
    for name in sorted(set(listed) - present):
        report.fail(f"the manifest lists {name}, which is not there")
    mismatched = [name for name in sorted(set(listed) & present)
                  if hashlib.md5((folder / name).read_bytes()).hexdigest() != listed[name]]
    for name in mismatched:
        report.fail(f"{name} differs from its md5 in the manifest")
    report.info(f"manifest: {len(listed)} files, {len(mismatched)} md5 mismatches")


def check_abstract(report, abstract, die, reserved, keep_clear, layout, wire):
    width, height = abstract["size"]
    report.info(f"abstract: {width / 1000:.3f} x {height / 1000:.3f} um, {len(abstract['pins'])} pins, "
                f"{abstract['obstructions']} obstructions")
    report.expect(abs(width - (die[2] - die[0])) < EPSILON and abs(height - (die[3] - die[1])) < EPSILON,
                  f"abstract size {width / 1000:.3f} x {height / 1000:.3f} um differs from the layout's outline")
    for name, pin in sorted(abstract["pins"].items()):
        report.expect(pin["shapes"], f"pin {name} of the abstract has no shape")
    for use in ("POWER", "GROUND"):
        supplies = [name for name, pin in abstract["pins"].items() if pin["use"] == use]
        report.expect(supplies, f"the abstract has no {use.lower()} pin")

    # Reserved tracks against every M7 shape of the abstract
    m7 = abstract["m7"]
    index = RectangleIndex(m7)
    covered = []
    for x in reserved:
        lane = (x - keep_clear, die[1], x + keep_clear, die[3])
        if any(True for _ in index.near(lane)):
            covered.append(x)
    report.info(f"abstract: {len(m7)} M7 shapes, {len(reserved)} reserved tracks, {len(covered)} of them covered")

    # Reserved tracks against the spacing that each obstruction takes by its width
    # A wire on the track must keep the spacing of a wide obstruction, not only the layer's plain spacing.
    crowded = set()
    for box, spacing in abstract["spacing"]:
        reach = wire / 2 + spacing
        for x in reserved:
            if box[0] - reach < x < box[2] + reach and x not in covered:
                crowded.add(x)
    report.info(f"abstract: {len(abstract['spacing'])} M7 obstructions, {len(crowded)} reserved tracks "
                "closer to one than its spacing")
    for x in sorted(crowded)[:10]:
        report.fail(f"the reserved track at x = {x / 1000:.3f} um lies closer to an M7 obstruction of the "
                    "abstract than the spacing of the obstruction's width")
    if len(crowded) > 10:
        report.fail(f"{len(crowded) - 10} more reserved tracks lie too close to an obstruction")
    for x in covered[:10]:
        report.fail(f"an M7 obstruction or pin of the abstract covers the reserved track at x = {x / 1000:.3f} um")
    if len(covered) > 10:
        report.fail(f"{len(covered) - 10} more reserved tracks are covered")

    # Every M7 shape of the layout under an obstruction
    if layout is not None:
        bare = [box for box in layout["m7"] if not index.covers(box)]
        report.info(f"GDS: {len(layout['m7'])} M7 shapes, {len(bare)} outside the abstract's M7 obstructions")
        for box in bare[:10]:
            report.fail(f"M7 shape of the layout at ({box[0] / 1000:.3f}, {box[1] / 1000:.3f}) um "
                        "lies outside the abstract's obstructions")


def check_gds(report, path, design, macros, die, reserved, keep_clear):
    structures, nanometres = read_gds(path)
    report.info(f"GDS: {len(structures)} structures, {nanometres:g} nm a unit")
    referenced = {reference["name"] for structure in structures.values() for reference in structure["references"]}
    for name in sorted(referenced - set(structures)):
        report.fail(f"the GDS references structure {name}, which it does not hold")
    tops = sorted(set(structures) - referenced)
    if not report.expect(design in tops, f"the GDS has no top structure {design}"):
        return None
    others = [name for name in tops if name != design]
    report.expect(not others, f"the GDS holds {len(others)} top structures that nothing places, such as "
                  f"{', '.join(others[:5])}")
    for macro in macros:
        report.expect(macro in structures and structures[macro]["elements"] > 0,
                      f"the GDS holds no layout of {macro}")
    if referenced - set(structures):
        return None
    top = structures[design]

    def scale(box):
        return tuple(value * nanometres for value in box)

    outline = [scale(box) for box in top["outline"]]
    report.expect(len(outline) == 1 and all(abs(a - b) < EPSILON for a, b in zip(outline[0], die)),
                  f"the GDS outline {outline} differs from the layout's {die}")

    boxes = [scale(box) for box in flat_m7_boxes(structures, design)]
    lanes = RectangleIndex([(x - keep_clear, die[1], x + keep_clear, die[3]) for x in reserved])
    hits = [box for box in boxes if any(True for _ in lanes.near(box))]
    report.info(f"GDS: {len(boxes)} M7 shapes, {len(hits)} on reserved tracks")
    for box in hits[:10]:
        report.fail(f"M7 shape of the GDS at ({box[0] / 1000:.3f}, {box[1] / 1000:.3f}) um lies on a reserved track")
    outside = [box for box in boxes if box[0] < die[0] - EPSILON or box[2] > die[2] + EPSILON
               or box[1] < die[1] - EPSILON or box[3] > die[3] + EPSILON]
    report.expect(not outside, f"{len(outside)} M7 shapes of the GDS lie outside the outline")
    pins = [(layer, scale(box)) for layer, box in top["pins"]]
    labels = [(layer, x * nanometres, y * nanometres, text) for layer, x, y, text in top["labels"]]
    return {"m7": boxes, "pins": pins, "labels": labels}


def check_pin_shapes(report, abstract, layout):
    shapes = {}
    for layer, box in layout["pins"]:
        shapes.setdefault((layer, round(box[0]), round(box[1])), []).append(box)
    labels = {}
    for layer, x, y, text in layout["labels"]:
        labels.setdefault((layer, text), []).append((x, y))
    missing = []
    checked = 0
    for name, pin in sorted(abstract["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, *box in pin["shapes"]:
            checked += 1
            number = METAL_GDS.get(layer)
            found = [item for item in shapes.get((number, round(box[0]), round(box[1])), [])
                     if all(abs(a - b) < EPSILON for a, b in zip(item, box))]
            named = [point for point in labels.get((number, name), [])
                     if box[0] - EPSILON <= point[0] <= box[2] + EPSILON and box[1] - EPSILON <= point[1] <= box[3] + EPSILON]
            if not found or not named:
                missing.append(f"{name} on {layer} at ({box[0] / 1000:.3f}, {box[1] / 1000:.3f}) um")
    report.info(f"GDS: {checked} pin shapes of the abstract, {len(missing)} without a labelled pin shape in the GDS")
    for item in missing[:10]:
        report.fail(f"the GDS has no pin shape labelled as the abstract's pin {item}")


def check_netlist(report, modules, design, macros):
    if not report.expect(design in modules, f"the netlist has no module {design}"):
        return None
    top = modules[design]
    report.info(f"netlist: modules {', '.join(sorted(modules))}; {design} has {len(top['ports'])} port bits "
                f"and {len(top['instances'])} instances")
    report.expect(set(top["header"]) <= {port.split("[")[0] for port in top["ports"]},
                  f"a port in the header of {design} has no direction")
    for name, module in modules.items():
        for instance, (master, _) in module["instances"].items():
            if master.startswith("dsm_") and master not in modules:
                report.fail(f"{instance} in {name} is a {master}, which the netlist does not define")
    for macro in macros:
        copies = {name: pins for name, (master, pins) in top["instances"].items() if master == macro}
        report.info(f"netlist: {len(copies)} instances of {macro}")
        report.expect(copies, f"{design} places no {macro}")
        if macro in modules:
            names = {port.split("[")[0] for port in modules[macro]["ports"]}
            for name, pins in sorted(copies.items()):
                for pin in sorted(pins - names):
                    report.fail(f"{name} connects pin {pin}, which module {macro} lacks")
        if macro == "dsm_tile":
            drive = [port for port in top["ports"] if port.startswith("drive_data[")]
            channels = len(drive) // DRIVE_BITS_PER_TILE
            expected = {f"g_tile[{channel}].u_tile" for channel in range(channels)}
            report.expect(len(drive) == channels * DRIVE_BITS_PER_TILE and set(copies) == expected,
                          f"{len(drive)} drive_data bits ask for tiles g_tile[0..{channels - 1}].u_tile, "
                          f"the netlist has {len(copies)}")
    return top


def view_stem(design, mode):
    return design if mode == "func" else f"{design}_{mode}"


def check_liberty(report, folder, design, corners, abstract_pins, ports, mode="func"):
    stem = view_stem(design, mode)
    clock_arcs = {}
    views = {}
    for corner in corners:
        name = f"{stem}_{corner}.lib"
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            continue
        library = read_liberty(path)
        cell, pins, supplies = liberty_pins(library, design)
        views[corner] = pins
        attributes = library["attributes"]
        report.info(f"{name}: library {library['arguments'][0]}, {len(pins)} pins, supplies {sorted(supplies)}, "
                    f"{attributes.get('nom_voltage')} V, {attributes.get('nom_temperature')} C")
        report.expect(library["arguments"] == [f"{stem}_{corner}"], f"{name} names its library {library['arguments']}")
        report.expect(float(cell["attributes"].get("area", "0")) > 0, f"{name} gives {design} no area")
        voltage, temperature = CORNER_CONDITIONS[corner]
        try:
            conditions = (float(attributes["nom_voltage"]), float(attributes["nom_temperature"]))
        except (KeyError, ValueError):
            conditions = None
        report.expect(conditions is not None and abs(conditions[0] - voltage) < 1e-6
                      and abs(conditions[1] - temperature) < 1e-6,
                      f"{name} is at {conditions}, the {corner} corner is at {voltage} V and {temperature} C")
        if abstract_pins is not None:
            names = set(pins) | supplies
            for missing in sorted(set(abstract_pins) - names):
                report.fail(f"{name} lacks pin {missing} of the abstract")
            for extra in sorted(names - set(abstract_pins)):
                report.fail(f"{name} has pin {extra}, which the abstract lacks")
        if ports is not None:
            for missing in sorted(set(ports) - set(pins)):
                report.fail(f"{name} lacks port {missing} of the netlist")
            for extra in sorted(set(pins) - set(ports)):
                report.fail(f"{name} has pin {extra}, which the netlist lacks")
            for pin in sorted(set(pins) & set(ports)):
                direction = pins[pin]["attributes"].get("direction")
                report.expect(direction == ports[pin],
                              f"{name} gives {pin} direction {direction}, the netlist {ports[pin]}")
        clock_arcs[corner] = clock_to_output(pins)
        report.expect(clock_arcs[corner], f"{name} has no clock-to-output arc")

    # Clock-to-output of each corner against the others
    medians = {}
    for corner, arcs in clock_arcs.items():
        delays = [first_delay(tables) for tables in arcs.values()]
        delays = [delay for delay in delays if delay is not None]
        if delays:
            medians[corner] = statistics.median(delays)
    report.info(f"{stem} median clock-to-output: "
                + ", ".join(f"{corner} {value:.1f}" for corner, value in medians.items()))
    done = list(clock_arcs)
    for first in range(len(done)):
        for second in range(first + 1, len(done)):
            one, other = clock_arcs[done[first]], clock_arcs[done[second]]
            same = sorted(key for key in set(one) & set(other) if one[key] == other[key])
            if same:
                report.fail(f"{done[first]} and {done[second]} have the same clock-to-output on {len(same)} arcs, "
                            f"first {same[0][0]} from {same[0][1]}")
    ordered = [corner for corner in ("slow", "typical", "fast") if corner in medians]
    for slower, faster in zip(ordered, ordered[1:]):
        report.expect(medians[slower] > medians[faster],
                      f"the median clock-to-output of {stem} {slower} ({medians[slower]:.1f}) is not above "
                      f"{faster}'s ({medians[faster]:.1f})")

    # Insertion delay of each clock pin, slowest corner first
    insertion = {corner: insertion_delays(pins) for corner, pins in views.items()}
    for corner, delays in insertion.items():
        report.info(f"{stem}_{corner}.lib insertion delay: "
                    + ", ".join(f"{clock} {value:.1f}" for clock, value in sorted(delays.items())))
        report.expect(delays, f"{stem}_{corner}.lib gives no clock pin an insertion delay")
    ordered = [corner for corner in ("slow", "typical", "fast") if corner in insertion]
    for slower, faster in zip(ordered, ordered[1:]):
        for clock in sorted(set(insertion[slower]) & set(insertion[faster])):
            report.expect(insertion[slower][clock] > insertion[faster][clock],
                          f"the insertion delay of {clock} in {stem} {slower} ({insertion[slower][clock]:.1f}) is "
                          f"not above {faster}'s ({insertion[faster][clock]:.1f})")
    return views


def check_scan_arcs(report, stem, views, scan_enable, chain_clocks):
    scan_outputs = {}
    for corner, pins in views.items():
        name = f"{stem}_{corner}.lib"
        clocks = {pin for pin, group in pins.items() if group["attributes"].get("clock") == "true"}
        inputs = sorted(pin for pin in pins if pin.startswith("scan_in["))
        outputs = sorted(pin for pin in pins if pin.startswith("scan_out["))
        report.expect(inputs and outputs and scan_enable in pins, f"{name} lacks scan_in, scan_out or {scan_enable}")
        faults = []
        for pin in inputs + [scan_enable]:
            for kinds, label in ((SETUP_ARCS, "setup"), (HOLD_ARCS, "hold")):
                related = related_clocks(pins[pin], kinds)
                if not related & clocks:
                    faults.append(f"{name} has no {label} arc on {pin}")
                elif pin in chain_clocks and not related & chain_clocks[pin]:
                    faults.append(f"{name} relates the {label} arc of {pin} to {sorted(related)}, the constraints "
                                  f"give it {sorted(chain_clocks[pin])}")
        for pin in outputs:
            related = related_clocks(pins[pin], EDGE_ARCS)
            if not related & clocks:
                faults.append(f"{name} has no clock-to-output arc on {pin}")
            elif pin in chain_clocks and not related & chain_clocks[pin]:
                faults.append(f"{name} launches {pin} from {sorted(related)}, the constraints give it "
                              f"{sorted(chain_clocks[pin])}")
        report.info(f"{name}: scan arcs checked on {len(inputs)} scan inputs, {len(outputs)} scan outputs and "
                    f"{scan_enable}, {len(faults)} missing or misrelated")
        for fault in faults:
            report.fail(fault)
        arcs = clock_to_output({pin: pins[pin] for pin in outputs})
        delays = [delay for delay in (first_delay(tables) for tables in arcs.values()) if delay is not None]
        if delays:
            scan_outputs[corner] = statistics.median(delays)
    report.info(f"{stem} median scan_out clock-to-output: "
                + ", ".join(f"{corner} {value:.1f}" for corner, value in scan_outputs.items()))
    ordered = [corner for corner in ("slow", "typical", "fast") if corner in scan_outputs]
    for slower, faster in zip(ordered, ordered[1:]):
        report.expect(scan_outputs[slower] > scan_outputs[faster],
                      f"the median scan_out clock-to-output of {stem} {slower} ({scan_outputs[slower]:.1f}) is not "
                      f"above {faster}'s ({scan_outputs[faster]:.1f})")


def check_superset(report, design, mode, views, func_views):
    for corner in sorted(set(views) & set(func_views)):
        missing = sorted(arc_keys(func_views[corner]) - arc_keys(views[corner]))
        report.info(f"{view_stem(design, mode)}_{corner}.lib: {len(missing)} arcs of the func view missing")
        for pin, related, kind in missing[:10]:
            report.fail(f"{view_stem(design, mode)}_{corner}.lib lacks the {kind} arc of {pin} from {related}, "
                        f"which {design}_{corner}.lib has")


def check_spef(report, path, design, ports):
    name = path.name
    spef_design, spef_ports, nets = read_spef(path)
    report.info(f"{name}: design {spef_design}, {len(spef_ports)} ports, {nets} nets")
    report.expect(spef_design == design, f"{name} is of design {spef_design}, not {design}")
    report.expect(nets > 0, f"{name} holds no net")
    if ports is not None:
        for missing in sorted(set(ports) - spef_ports)[:10]:
            report.fail(f"{name} lacks port {missing} of the netlist")
        for extra in sorted(spef_ports - set(ports))[:10]:
            report.fail(f"{name} has port {extra}, which the netlist lacks")


def check_sdc(report, path, mode, clock_ports, scan_enable, top):
    clocks, cases, ports, pins, sourced = read_sdc(path)
    report.info(f"{path.name}: clocks " + ", ".join(f"{name} {period:g}" for name, period in sorted(clocks.items()))
                + f", {len(ports)} ports, {len(pins)} pins")
    report.expect(not sourced, f"{path.name} sources {sourced}, so it does not stand alone")
    for clock in sorted(clock_ports):
        report.expect(clock in clocks, f"{path.name} defines no clock {clock}")
    expected = "1" if mode == "shift" else "0"
    report.expect(cases.get(scan_enable) == expected,
                  f"{path.name} holds {scan_enable} at {cases.get(scan_enable)}, mode {mode} needs {expected}")
    if top is not None:
        for port in sorted(ports - set(top["ports"])):
            report.fail(f"{path.name} names port {port}, which the netlist lacks")
        for pin in sorted(pins):
            instance = pin.rsplit("/", 1)[0]
            report.expect(instance in top["instances"], f"{path.name} names pin {pin} of no instance in the netlist")


def main():
    parser = argparse.ArgumentParser(description="Check a level's hand-off views")
    parser.add_argument("--dir", required=True, type=Path, help="hand-off folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="routed DEF that the views come from")
    parser.add_argument("--tech-lef", required=True, type=Path)
    flow_lefs = [Path(path) for path in os.environ.get("SC_LEF", "").split()]
    parser.add_argument("--lef", nargs="+", type=Path, default=flow_lefs,
                        help="cell and macro LEF files that the routed DEF places, the flow's SC_LEF by default")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--view-modes", nargs="+", default=["func", "shift"],
                        help="modes that have timing views; func views keep the plain names")
    parser.add_argument("--extraction", nargs="+", default=["slow", "typical", "fast"],
                        help="names of the extractions in the SPEF file names, one SPEF each for every level")
    parser.add_argument("--scan-enable", default="scan_en")
    arguments = parser.parse_args()

    if not arguments.lef:
        parser.error("no cell or macro LEF files: give --lef or set SC_LEF")
    report = Report()
    folder = arguments.dir
    design = arguments.design
    for corner in arguments.corners:
        if corner not in CORNER_CONDITIONS:
            parser.error(f"unknown corner {corner}")
    expected = {f"{design}.gds", f"{design}.lef", f"{design}.v"}
    expected |= {f"{level}.{extraction}.spef" for level in [design, *arguments.macros]
                 for extraction in arguments.extraction}
    expected |= {f"{view_stem(design, mode)}_{corner}.lib" for corner in arguments.corners
                 for mode in arguments.view_modes}
    expected |= {f"{design}.{mode}.sdc" for mode in arguments.modes}
    check_files(report, folder, expected, f"{design}.manifest.md5")

    def present(name):
        path = folder / name
        return path.is_file() and path.stat().st_size > 0

    # Reserved M7 tracks of the layout
    die, tracks, wire, spacing = read_layout(arguments.def_file, [arguments.tech_lef, *arguments.lef])
    keep_clear = wire / 2 + spacing
    reserved = [x for x in tracks[0::3] if die[0] <= x <= die[2]]
    report.info(f"layout: outline {die[2] / 1000:.3f} x {die[3] / 1000:.3f} um, {len(tracks)} M7 tracks, "
                f"{len(reserved)} reserved, kept clear {keep_clear:g} nm each side")
    report.expect(3 * len(reserved) >= len(tracks), "fewer than a third of the M7 tracks are reserved")

    layout = None
    if present(f"{design}.gds"):
        layout = check_gds(report, folder / f"{design}.gds", design, arguments.macros, die, reserved, keep_clear)

    abstract = None
    if present(f"{design}.lef"):
        abstract = read_abstract(folder / f"{design}.lef", arguments.tech_lef, design)
        check_abstract(report, abstract, die, reserved, keep_clear, layout, wire)
        if layout is not None:
            check_pin_shapes(report, abstract, layout)

    top = None
    modules = {}
    if present(f"{design}.v"):
        modules = read_netlist(folder / f"{design}.v")
        top = check_netlist(report, modules, design, arguments.macros)
    ports = top["ports"] if top is not None else None

    if abstract is not None:
        if ports is not None:
            signals = {name: pin for name, pin in abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
            for missing in sorted(set(ports) - set(signals)):
                report.fail(f"the abstract lacks port {missing} of the netlist")
            for extra in sorted(set(signals) - set(ports)):
                report.fail(f"the abstract has pin {extra}, which the netlist lacks")
            for name in sorted(set(signals) & set(ports)):
                report.expect(signals[name]["direction"] == ports[name],
                              f"the abstract gives {name} direction {signals[name]['direction']}, "
                              f"the netlist {ports[name]}")
    views = {}
    for mode in arguments.view_modes:
        views[mode] = check_liberty(report, folder, design, arguments.corners,
                                    abstract["pins"] if abstract else None, ports, mode)

    # Scan arcs of the shift views, related to the chain clocks of the shift constraints
    if "shift" in arguments.view_modes:
        sdc = folder / f"{design}.shift.sdc"
        chain_clocks = port_clocks(sdc) if present(sdc.name) else {}
        check_scan_arcs(report, view_stem(design, "shift"), views["shift"], arguments.scan_enable, chain_clocks)
    for mode in arguments.view_modes:
        if mode != "func" and "func" in views:
            check_superset(report, design, mode, views[mode], views["func"])

    for extraction in arguments.extraction:
        spef = folder / f"{design}.{extraction}.spef"
        if present(spef.name):
            check_spef(report, spef, design, ports)
        for macro in arguments.macros:
            spef = folder / f"{macro}.{extraction}.spef"
            if present(spef.name):
                check_spef(report, spef, macro, modules[macro]["ports"] if macro in modules else None)

    clock_ports = set()
    slow = folder / f"{design}_slow.lib"
    if present(slow.name):
        _, pins, _ = liberty_pins(read_liberty(slow), design)
        clock_ports = {name for name, pin in pins.items() if pin["attributes"].get("clock") == "true"}
        report.expect(clock_ports, f"{slow.name} marks no pin as a clock")
    for mode in arguments.modes:
        sdc = folder / f"{design}.{mode}.sdc"
        if present(sdc.name):
            check_sdc(report, sdc, mode, clock_ports, arguments.scan_enable, top)

    if report.failures:
        print(f"FAIL: hand-off views of {design}: {len(report.failures)} problems")
        return 1
    print(f"PASS: hand-off views of {design} are complete and consistent ({len(expected)} files)")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except SystemExit as request:
        status = request.code
        if status:
            print("FAIL: the arguments could not be read")
            status = 1
    except Exception as error:
        print(f"FAIL: {type(error).__name__}: {error}")
        status = 1
    sys.exit(status)
