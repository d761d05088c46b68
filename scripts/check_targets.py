#!/usr/bin/env python3
"""Targets of the specification that sign-off does not measure."""

import argparse
import hashlib
import json
import math
import os
import re
import sys
import time
import traceback

UTILIZATION_TARGET = 58.0
UTILIZATION_TOLERANCE = 3.0
CHANNEL_LIMIT_UM = 10.0
SLVT_LIMIT_PCT = 35.0
IR_SUM_LIMIT_PCT = 2.0
RESERVED_LAYER = "M7"
RESERVED_STEP = 3
TILE_MASTER = "dsm_tile"
PHYSICAL_CLASSES = ("SPACER", "WELLTAP", "ENDCAP")
VT_SUFFIXES = (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"))
ORIENTATIONS = ("N", "S", "FN", "FS")
LEF_FILES = ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")


class InputError(Exception):
    pass


def progress(text):
    print(text, flush=True)


class Verdicts:
    def __init__(self):
        self.failed = []
        self.count = 0

    def judge(self, name, passed, detail):
        self.count += 1
        progress(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed.append(name)


# LEF

def lef_statements(path):
    """Yield (line number, words) for each line of a LEF file, with comments and quoted strings removed."""
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    quoted = False
    with handle:
        for number, line in enumerate(handle, 1):
            # Drop property strings, which can run over several lines and hold words like WIDTH.
            parts = line.split('"')
            kept = [part for index, part in enumerate(parts) if (index % 2 == 0) != quoted]
            quoted ^= len(parts) % 2 == 0
            words = " ".join(kept).split("#", 1)[0].replace(";", " ; ").split()
            if words:
                yield number, words


def read_lef(paths):
    lef = {"layers": {}, "vias": {}, "macros": {}, "sites": {}}
    for path in paths:
        block = None
        name = None
        current_layer = None
        in_obs = False
        for number, words in lef_statements(path):
            head = words[0]
            if block is None:
                if head in ("LAYER", "VIA", "MACRO", "SITE", "VIARULE", "NONDEFAULTRULE", "SPACING",
                            "PROPERTYDEFINITIONS", "UNITS"):
                    block = head
                    name = head if head in ("SPACING", "PROPERTYDEFINITIONS", "UNITS") else words[1]
                    current_layer = None
                    in_obs = False
                    if head == "LAYER":
                        lef["layers"].setdefault(name, {})
                    elif head == "VIA":
                        lef["vias"][name] = {}
                    elif head == "MACRO":
                        lef["macros"][name] = {"class": "", "size": None, "shapes": {}}
                continue
            if head == "END" and words[1:2] == [name]:
                block = None
                continue
            if block == "LAYER":
                layer = lef["layers"][name]
                if head in ("TYPE", "DIRECTION") and len(words) >= 2:
                    layer.setdefault(head.lower(), words[1])
                elif head in ("WIDTH", "SPACING", "PITCH") and len(words) == 3 and words[2] == ";":
                    layer.setdefault(head.lower(), float(words[1]))
            elif block == "SITE" and head == "SIZE":
                lef["sites"][name] = (float(words[1]), float(words[3]))
            elif block == "VIA":
                if head == "LAYER":
                    current_layer = words[1]
                elif head == "RECT":
                    box = lef_box(words, path, number)
                    lef["vias"][name].setdefault(current_layer, []).append(box)
            elif block == "MACRO":
                macro = lef["macros"][name]
                if head == "CLASS" and not in_obs and current_layer is None:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif head == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif head == "ORIGIN" and (float(words[1]) != 0 or float(words[2]) != 0):
                    raise InputError(f"{path}:{number}: macro {name} has its origin off 0 0")
                elif head == "OBS":
                    in_obs = True
                elif head == "LAYER":
                    current_layer = words[1]
                elif head in ("RECT", "POLYGON") and current_layer is not None:
                    macro["shapes"].setdefault(current_layer, []).append(lef_box(words, path, number))
                elif head == "END" and len(words) >= 2 and words[1] != ";":
                    current_layer = None if not in_obs else current_layer
    return lef


def lef_box(words, path, number):
    numbers = []
    start = 3 if words[1:2] == ["MASK"] else 1
    for word in words[start:]:
        if word in (";", "ITERATE"):
            break
        try:
            numbers.append(float(word))
        except ValueError:
            continue
    if len(numbers) < 4 or len(numbers) % 2:
        raise InputError(f"{path}:{number}: shape not understood: {' '.join(words)}")
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def default_lef_paths():
    home = os.environ.get("FLOW_HOME", "").strip()
    if not home:
        raise InputError("FLOW_HOME is not set, so the kit's LEF cannot be found (give --lef)")
    return [os.path.join(home, "platforms", "asap7", "lef", name) for name in LEF_FILES]


# DEF

TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
COMMENT = re.compile(r'(^|\s)#.*')
SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS", "PINPROPERTIES",
                    "COMPONENTMASKSHIFT", "SLOTS", "STYLES", "BUSBITS")
HEADER_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "GCELLGRID",
                     "NAMESCASESENSITIVE")
SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "FILLS")


def def_statements(path):
    """Yield (line number, words) for each statement of a DEF file."""
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        words = []
        start = 0
        for number, line in enumerate(handle, 1):
            tokens = TOKEN.findall(COMMENT.sub("", line) if "#" in line else line)
            if not tokens:
                continue
            if not words and tokens[0] == "END":
                yield number, tokens
                continue
            if not words:
                start = number
            for token in tokens:
                if token == ";":
                    yield start, words
                    words = []
                    start = number
                else:
                    words.append(token)
        if words:
            raise InputError(f"{path}:{start}: statement without its closing ';'")


class Design:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.rows = []
        self.tracks = {}
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.shapes = []
        self.sections = set()
        self.declared = {}
        self.counted = {}


def unescape(name):
    return name.replace("\\", "")


def read_def(path, lef, routes, keep_layer=None):
    """Read a DEF. With routes, every wire, via, pin and fill shape on keep_layer is kept as a box."""
    started = time.monotonic()
    progress(f"reading {path}")
    design = Design(path)
    section = None
    for number, words in def_statements(path):
        try:
            head = words[0]
            if head == "END":
                if len(words) < 2:
                    raise InputError("END without a name")
                if words[1] == "DESIGN":
                    design.sections.add("END DESIGN")
                elif words[1] != section:
                    raise InputError(f"END {words[1]} inside {section}")
                elif section in design.declared and design.declared[section] != design.counted[section]:
                    raise InputError(f"{section} declares {design.declared[section]} statements and holds "
                                     f"{design.counted[section]}")
                section = None
                continue
            if section is None:
                if head in SECTIONS or head in SKIPPED_SECTIONS:
                    section = head
                    design.sections.add(head)
                    if head in SECTIONS:
                        design.declared[head] = int(words[1])
                        design.counted[head] = 0
                elif head == "UNITS":
                    design.dbu = int(words[3])
                elif head == "DIEAREA":
                    points = read_points(words, 1)
                    xs = [point[0] for point in points]
                    ys = [point[1] for point in points]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif head == "ROW":
                    design.rows.append(read_row(words))
                elif head == "TRACKS":
                    read_tracks(words, design)
                elif head not in HEADER_STATEMENTS:
                    raise InputError(f"statement {head} not understood")
                continue
            if section in SKIPPED_SECTIONS:
                continue
            if head != "-":
                raise InputError(f"statement in {section} does not begin with '-'")
            design.counted[section] += 1
            if section == "VIAS":
                design.vias[words[1]] = read_def_via(words, lef)
            elif section == "NONDEFAULTRULES":
                design.rules[words[1]] = read_rule(words)
            elif section == "COMPONENTS":
                name = unescape(words[1])
                design.components[name] = read_component(words)
            elif section == "PINS" and routes:
                read_pin(words, design, lef, keep_layer)
            elif section == "BLOCKAGES":
                design.blockages.append(read_blockage(words))
            elif section in ("NETS", "SPECIALNETS") and routes:
                read_net(words, design, lef, section == "SPECIALNETS", keep_layer)
            elif section == "FILLS" and routes:
                read_fill(words, design, lef, keep_layer)
        except InputError as error:
            raise InputError(f"{path}:{number}: {error}")
        except (ValueError, IndexError, KeyError) as error:
            raise InputError(f"{path}:{number}: {section or 'statement'} {' '.join(words[:4])} not understood "
                             f"({type(error).__name__}: {error})")
    if section is not None:
        raise InputError(f"{path}: section {section} has no END")
    for label, value in (("UNITS DISTANCE MICRONS", design.dbu), ("DIEAREA", design.die)):
        if value is None:
            raise InputError(f"{path}: no {label}")
    if "COMPONENTS" not in design.sections or "END DESIGN" not in design.sections:
        raise InputError(f"{path}: no COMPONENTS section or no END DESIGN, so the file is cut short")
    shapes = f", {len(design.shapes)} {keep_layer} shapes" if routes else ""
    progress(f"read {len(design.components)} components{shapes} in {time.monotonic() - started:.1f} s")
    return design


def read_points(words, index):
    """Read the run of '( x y )' points from index on."""
    points = []
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        points.append((int(words[index + 1]), int(words[index + 2])))
        index = end + 1
    return points


def read_row(words):
    # ROW name site x y orient DO count BY 1 STEP step 0
    if len(words) < 13 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP" or words[9] != "1":
        raise InputError("ROW not understood, only a single row of sites is handled")
    return {"site": words[2], "x": int(words[3]), "y": int(words[4]), "count": int(words[7]),
            "step": int(words[11])}


def read_tracks(words, design):
    # TRACKS X start DO count STEP step [MASK n [SAMEMASK]] LAYER layer ...
    if words[3] != "DO" or words[5] != "STEP" or "LAYER" not in words:
        raise InputError("TRACKS not understood")
    pattern = (int(words[2]), int(words[4]), int(words[6]))
    for layer in words[words.index("LAYER") + 1:]:
        design.tracks.setdefault((layer, words[1]), set()).add(pattern)


def read_rule(words):
    widths = {}
    index = 2
    while index < len(words):
        if words[index] == "+" and words[index + 1] == "LAYER":
            layer = words[index + 2]
            index += 3
            while index < len(words) and words[index] != "+":
                if words[index] == "WIDTH":
                    widths[layer] = int(words[index + 1])
                index += 1
        elif words[index] == "+":
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise InputError(f"'{words[index]}' not understood in a rule")
    return widths


def read_def_via(words, lef):
    """Metal and cut shapes of a via of the DEF's VIAS section, by layer, in DBU about its origin."""
    shapes = {}
    options = {}
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise InputError(f"'{words[index]}' not understood in a via")
        keyword = words[index + 1]
        if keyword in ("RECT", "POLYGON"):
            layer = words[index + 2]
            index += 3
            if words[index:index + 2] == ["+", "MASK"]:
                index += 3
            end = index
            while end < len(words) and words[end] != "+":
                end += 1
            points = read_points(words, index)
            if len(points) < 2:
                raise InputError(f"{keyword} on {layer} not understood")
            xs, ys = [point[0] for point in points], [point[1] for point in points]
            shapes.setdefault(layer, []).append((min(xs), min(ys), max(xs), max(ys)))
            index = end
        else:
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            options[keyword] = words[index + 2:end]
            index = end
    if "VIARULE" in options:
        for required in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
            if required not in options:
                raise InputError(f"generated via without {required}")
        if "PATTERN" in options:
            raise InputError("via with a cut pattern is not handled")
        cut_x, cut_y = (int(value) for value in options["CUTSIZE"])
        space_x, space_y = (int(value) for value in options["CUTSPACING"])
        bottom, cut, top = options["LAYERS"]
        enclosure = [int(value) for value in options["ENCLOSURE"]]
        rows, columns = (int(value) for value in options.get("ROWCOL", ("1", "1")))
        origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ("0", "0")))
        offset = [int(value) for value in options.get("OFFSET", ("0", "0", "0", "0"))]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        for layer, ex, ey, dx, dy in ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                                      (top, enclosure[2], enclosure[3], offset[2], offset[3])):
            shapes.setdefault(layer, []).append((origin_x + dx - width / 2 - ex, origin_y + dy - height / 2 - ey,
                                                 origin_x + dx + width / 2 + ex, origin_y + dy + height / 2 + ey))
        shapes.setdefault(cut, []).append((origin_x - width / 2, origin_y - height / 2,
                                           origin_x + width / 2, origin_y + height / 2))
    elif not shapes:
        raise InputError("via with neither a rule nor shapes")
    return shapes


def via_shapes(name, design, lef):
    if name in design.vias:
        return design.vias[name]
    if name in lef["vias"]:
        if not lef["vias"][name]:
            raise InputError(f"via {name} has no shapes in the LEF")
        return {layer: [tuple(round(value * design.dbu) for value in box) for box in boxes]
                for layer, boxes in lef["vias"][name].items()}
    return None


def read_component(words):
    component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
    index = 3
    while index < len(words):
        if words[index] != "+":
            raise InputError(f"'{words[index]}' not understood in a component")
        keyword = words[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            if words[index + 2] != "(" or words[index + 5] != ")":
                raise InputError("placement not understood")
            component.update(status=keyword, x=int(words[index + 3]), y=int(words[index + 4]),
                             orient=words[index + 6])
            index += 7
        elif keyword == "UNPLACED":
            component["status"] = keyword
            index += 2
        else:
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
    return component


def orient_box(box, orient):
    """Turn a box about the origin by a DEF orientation."""
    x0, y0, x1, y1 = box
    corners = {"N": ((x0, y0), (x1, y1)), "S": ((-x1, -y1), (-x0, -y0)),
               "FN": ((-x1, y0), (-x0, y1)), "FS": ((x0, -y1), (x1, -y0)),
               "E": ((y0, -x1), (y1, -x0)), "W": ((-y1, x0), (-y0, x1)),
               "FE": ((y0, x0), (y1, x1)), "FW": ((-y1, -x1), (-y0, -x0))}
    if orient not in corners:
        raise InputError(f"orientation {orient} not understood")
    (a, b), (c, d) = corners[orient]
    return (min(a, c), min(b, d), max(a, c), max(b, d))


def read_pin(words, design, lef, keep_layer):
    name = unescape(words[1])
    ports = [[]]
    placed = [False]
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise InputError(f"'{words[index]}' not understood in pin {name}")
        keyword = words[index + 1]
        if keyword == "PORT":
            if ports[-1] or placed[-1]:
                ports.append([])
                placed.append(False)
            index += 2
            continue
        if keyword in ("LAYER", "POLYGON"):
            layer = words[index + 2]
            index += 3
            while words[index] != "(":
                index += 2
            end = index
            while end < len(words) and words[end] != "+":
                end += 1
            points = read_points(words, index)
            xs, ys = [point[0] for point in points], [point[1] for point in points]
            ports[-1].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            index = end
        elif keyword == "VIA":
            shapes = via_shapes(words[index + 2], design, lef)
            if shapes is None:
                raise InputError(f"via {words[index + 2]} of pin {name} is not defined")
            index += 3
            if words[index] != "(":
                index += 1
            x, y = read_points(words, index)[0]
            ports[-1].extend((layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y))
                             for layer, boxes in shapes.items() for box in boxes)
            index = words.index(")", index) + 1
        elif keyword in ("PLACED", "FIXED", "COVER"):
            x, y = read_points(words, index + 2)[0]
            orient = words[words.index(")", index) + 1]
            ports[-1] = [(layer, shift(orient_box(box, orient), x, y)) for layer, box in ports[-1]]
            placed[-1] = True
            index = words.index(")", index) + 2
        else:
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
    if any(port and not place for port, place in zip(ports, placed)):
        raise InputError(f"pin {name} has shapes but no place")
    design.pins[name] = [shape for port in ports for shape in port]
    for layer, box in design.pins[name]:
        if layer == keep_layer:
            design.shapes.append((box, f"pin {name}"))


def shift(box, x, y):
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def read_blockage(words):
    blockage = {"layer": None, "rects": [], "except_pg": "EXCEPTPGNET" in words}
    if words[1] == "LAYER":
        blockage["layer"] = words[2]
    for index, word in enumerate(words):
        if word in ("RECT", "POLYGON"):
            points = read_points(words, index + 1)
            xs, ys = [point[0] for point in points], [point[1] for point in points]
            blockage["rects"].append((min(xs), min(ys), max(xs), max(ys)))
    return blockage


def read_fill(words, design, lef, keep_layer):
    if words[1] == "LAYER":
        layer = words[2]
        for index, word in enumerate(words):
            if word in ("RECT", "POLYGON"):
                points = read_points(words, index + 1)
                xs, ys = [point[0] for point in points], [point[1] for point in points]
                if layer == keep_layer:
                    design.shapes.append(((min(xs), min(ys), max(xs), max(ys)), "fill"))
    elif words[1] == "VIA":
        shapes = via_shapes(words[2], design, lef)
        if shapes is None:
            raise InputError(f"fill via {words[2]} is not defined")
        for index, word in enumerate(words):
            if word == "(":
                x, y = read_points(words, index)[0]
                for box in shapes.get(keep_layer, []):
                    design.shapes.append((shift(box, x, y), "fill via"))
    else:
        raise InputError("fill not understood")


def read_net(words, design, lef, special, keep_layer):
    name = unescape(words[1])
    index = 2
    while index < len(words) and words[index] == "(":
        index = words.index(")", index) + 1
    rule = None
    if not special and "NONDEFAULTRULE" in words:
        rule = words[words.index("NONDEFAULTRULE") + 1]
        if rule not in design.rules:
            raise InputError(f"net {name} uses rule {rule}, which the DEF does not define")
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise InputError(f"'{words[index]}' not understood in net {name}")
        keyword = words[index + 1]
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = read_route(words, index + 2, design, lef, special, keep_layer, name, rule)
        elif keyword == "SHIELD":
            index = read_route(words, index + 3, design, lef, special, keep_layer, name, rule)
        elif keyword in ("RECT", "POLYGON"):
            layer = words[index + 2]
            index += 3
            if words[index:index + 2] == ["+", "MASK"]:
                index += 3
            end = index
            while end < len(words) and words[end] != "+":
                end += 1
            points = read_points(words, index)
            if len(points) < 2:
                raise InputError(f"{keyword} on {layer} not understood in net {name}")
            if layer == keep_layer:
                xs, ys = [point[0] for point in points], [point[1] for point in points]
                design.shapes.append(((min(xs), min(ys), max(xs), max(ys)), name))
            index = end
        elif keyword == "VIA":
            shapes = via_shapes(words[index + 2], design, lef)
            if shapes is None:
                raise InputError(f"via {words[index + 2]} of net {name} is not defined")
            index += 3
            orient = "N"
            if words[index] != "(":
                orient = words[index]
                index += 1
            while index < len(words) and words[index] == "(":
                x, y = read_points(words, index)[0]
                for box in shapes.get(keep_layer, []):
                    design.shapes.append((shift(orient_box(box, orient), x, y), name))
                index = words.index(")", index) + 1
        elif keyword == "SUBNET":
            raise InputError(f"net {name} has a SUBNET, which is not handled")
        else:
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1


def read_route(words, index, design, lef, special, keep_layer, net, rule):
    """Read one routing statement up to the next '+' that is no part of it, keeping shapes on keep_layer."""
    while True:
        layer = words[index]
        if layer not in lef["layers"]:
            raise InputError(f"route of {net} on unknown layer {layer}")
        index += 1
        if special:
            width = int(words[index])
            index += 1
        else:
            width = wire_width(layer, design, lef, rule)
        last = None
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                if words[index + 1] == "STYLE" and layer == keep_layer:
                    raise InputError(f"styled wire of {net} on {layer} is not handled")
                index += 3
            elif word in ("MASK", "TAPERRULE"):
                index += 2
            elif word == "TAPER":
                width = wire_width(layer, design, lef, None) if not special else width
                index += 1
            elif word == "STYLE":
                if layer == keep_layer:
                    raise InputError(f"styled wire of {net} on {layer} is not handled")
                index += 2
            elif word == "VIRTUAL":
                last = point_of(words, index + 1, last)
                index = words.index(")", index) + 1
            elif word == "(":
                point = point_of(words, index, last)
                if last is not None and layer == keep_layer:
                    design.shapes.append((segment_box(last, point, width, special), net))
                last = point
                index = words.index(")", index) + 1
            elif word == "RECT":
                if last is None or words[index + 1] != "(":
                    raise InputError(f"patch of {net} without a point")
                end = words.index(")", index)
                dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:end])
                if layer == keep_layer:
                    design.shapes.append(((last[0] + min(dx0, dx1), last[1] + min(dy0, dy1),
                                           last[0] + max(dx0, dx1), last[1] + max(dy0, dy1)), net))
                index = end + 1
            elif word in ("+", "NEW"):
                break
            else:
                shapes = via_shapes(word, design, lef)
                if shapes is None:
                    raise InputError(f"'{word}' not understood in a route of {net} on {layer}")
                if last is None:
                    raise InputError(f"via {word} of {net} without a point")
                index += 1
                orient = "N"
                if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    orient = words[index]
                    index += 1
                positions = [(last[0], last[1])]
                if words[index:index + 1] == ["DO"]:
                    if words[index + 2] != "BY" or words[index + 4] != "STEP":
                        raise InputError(f"via array of {net} not understood")
                    columns, rows = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = int(words[index + 5]), int(words[index + 6])
                    positions = [(last[0] + column * step_x, last[1] + row * step_y)
                                 for column in range(columns) for row in range(rows)]
                    index += 7
                for x, y in positions:
                    for box in shapes.get(keep_layer, []):
                        design.shapes.append((shift(orient_box(box, orient), x, y), f"{net} {word}"))
                metals = [name for name in shapes if lef["layers"].get(name, {}).get("type") == "ROUTING"]
                if not special and layer in metals and len(metals) == 2:
                    layer = metals[1 - metals.index(layer)]
                    width = wire_width(layer, design, lef, rule)
        if index < len(words) and words[index] == "NEW":
            index += 1
            continue
        return index


def wire_width(layer, design, lef, rule):
    if rule is not None and layer in design.rules[rule]:
        return design.rules[rule][layer]
    if "width" not in lef["layers"][layer]:
        raise InputError(f"no wire width of {layer} in the LEF")
    return round(lef["layers"][layer]["width"] * design.dbu)


def point_of(words, index, last):
    if words[index] != "(":
        raise InputError(f"point expected at '{words[index]}'")
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3) or ("*" in values[:2] and last is None):
        raise InputError(f"point ( {' '.join(values)} ) not understood")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y, extension)


def segment_box(first, second, width, special):
    half = width / 2
    default = 0 if special else half
    start = default if first[2] is None else first[2]
    end = default if second[2] is None else second[2]
    if first[1] == second[1]:
        low, high = (first, start), (second, end)
        if second[0] < first[0]:
            low, high = high, low
        return (low[0][0] - low[1], first[1] - half, high[0][0] + high[1], first[1] + half)
    if first[0] == second[0]:
        low, high = (first, start), (second, end)
        if second[1] < first[1]:
            low, high = high, low
        return (first[0] - half, low[0][1] - low[1], first[0] + half, high[0][1] + high[1])
    raise InputError(f"diagonal wire from {first[:2]} to {second[:2]}")


# Cell classes

def master_of(name, lef):
    macro = lef["macros"].get(name)
    if macro is None:
        raise InputError(f"no LEF for cell {name}")
    return macro


def is_physical(macro):
    return any(word in macro["class"].split() for word in PHYSICAL_CLASSES)


def vt_class(master):
    for suffix, label in VT_SUFFIXES:
        if master.endswith(suffix):
            return label
    return None


def um(value, dbu):
    return f"{value / dbu:.3f}"


# Tile utilization

def check_utilization(args, verdicts):
    lef = read_lef(args.lef)
    progress("== tile utilization at placement")
    design = read_def(args.place_def, lef, routes=False)

    # Measure the core
    if not design.rows:
        raise InputError(f"{args.place_def}: no rows")
    site_heights = {}
    for row in design.rows:
        if row["site"] not in lef["sites"]:
            raise InputError(f"{args.place_def}: row site {row['site']} is not in the LEF")
        site_heights[row["site"]] = round(lef["sites"][row["site"]][1] * design.dbu)
    row_area = sum(row["count"] * row["step"] * site_heights[row["site"]] for row in design.rows) / design.dbu ** 2

    # Sum the cells
    # Taps are left out with the fill, because the synthesized area that sized the core has none.
    logic_area = 0.0
    physical_area = 0.0
    logic_cells = 0
    unplaced = []
    for name, component in design.components.items():
        macro = master_of(component["master"], lef)
        if macro["size"] is None or "BLOCK" in macro["class"].split():
            raise InputError(f"{args.place_def}: {name} ({component['master']}) is no standard cell")
        if component["status"] not in ("PLACED", "FIXED"):
            unplaced.append(name)
        area = macro["size"][0] * macro["size"][1]
        if is_physical(macro):
            physical_area += area
        else:
            logic_area += area
            logic_cells += 1
    utilization = 100.0 * logic_area / row_area
    progress(f"note: {len(design.rows)} rows, {row_area:.2f} um2 of core; {logic_cells} cells of "
             f"{logic_area:.2f} um2, and {physical_area:.2f} um2 of taps and fill "
             f"({100.0 * (logic_area + physical_area) / row_area:.1f}% with them)")
    verdicts.judge("placed", not unplaced, f"{len(unplaced)} of {len(design.components)} cells unplaced "
                   f"{unplaced[:3]}")
    verdicts.judge("tile utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                   f"{utilization:.1f}% of the core at placement, taps and fill apart "
                   f"(limit {UTILIZATION_TARGET:g} +/- {UTILIZATION_TOLERANCE:g} points)")

    # Show the routed tile
    final = read_def(args.final_def, lef, routes=False)
    masters = [master_of(component["master"], lef) for component in final.components.values()]
    routed = sum(macro["size"][0] * macro["size"][1] for macro in masters if not is_physical(macro))
    progress(f"note: the routed tile holds {100.0 * routed / row_area:.1f}% of its core in cells, taps and "
             f"fill apart, after the clock tree and repair (not judged)")


# Channels

def tile_instances(design, tile):
    """Outlines of the tile instances of the top, by instance name."""
    width = tile.die[2] - tile.die[0]
    height = tile.die[3] - tile.die[1]
    outlines = {}
    for name, component in design.components.items():
        if component["master"] != TILE_MASTER:
            continue
        if component["status"] not in ("PLACED", "FIXED", "COVER"):
            raise InputError(f"{design.path}: tile {name} is not placed")
        if component["orient"] not in ORIENTATIONS:
            raise InputError(f"{design.path}: tile {name} in orientation {component['orient']}, which is not handled")
        outlines[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height,
                          component["orient"])
    if not outlines:
        raise InputError(f"{design.path}: no instance of {TILE_MASTER}")
    return outlines


def check_channels(args, verdicts):
    lef = read_lef(args.lef)
    progress("== channels between the tiles")
    tile = read_def(args.tile_def, lef, routes=False)
    design = read_def(args.top_def, lef, routes=False)
    if tile.dbu != design.dbu:
        raise InputError(f"DEF units differ: {tile.dbu} in the tile, {design.dbu} in the top")
    dbu = design.dbu
    outlines = tile_instances(design, tile)
    progress(f"note: {len(outlines)} tiles of {um(tile.die[2] - tile.die[0], dbu)} x "
             f"{um(tile.die[3] - tile.die[1], dbu)} um")

    # Sort the tiles into rows
    heights = sorted({box[1] for box in outlines.values()})
    rows = [sorted((box for box in outlines.values() if box[1] == y), key=lambda box: box[0]) for y in heights]
    verdicts.judge("two rows", len(rows) == 2 and len(rows[0]) == len(rows[1]),
                   f"{len(rows)} rows, of {' and '.join(str(len(row)) for row in rows)} tiles")
    if len(rows) != 2 or len(rows[0]) != len(rows[1]):
        return
    south, north = rows
    limit = round(CHANNEL_LIMIT_UM * dbu)

    # Measure the channels between columns
    across = [second[0] - first[2] for row in (north, south) for first, second in zip(row, row[1:])]
    verdicts.judge("channels between columns", all(0 < gap <= limit for gap in across),
                   f"{len(across)} channels of {um(min(across), dbu)} to {um(max(across), dbu)} um "
                   f"(limit more than 0 and at most {CHANNEL_LIMIT_UM:g} um)")

    # Measure the middle channel
    middle = []
    apart = 0
    for upper, lower in zip(north, south):
        if upper[0] >= lower[2] or lower[0] >= upper[2]:
            apart += 1
        middle.append(upper[1] - lower[3])
    verdicts.judge("middle channel", apart == 0 and all(0 < gap <= limit for gap in middle),
                   f"{um(min(middle), dbu)} to {um(max(middle), dbu)} um between the rows in {len(middle)} "
                   f"columns, {apart} columns whose tiles do not face each other "
                   f"(limit more than 0 and at most {CHANNEL_LIMIT_UM:g} um)")


# Threshold voltage mix

def count_vt(design, lef, skip_tiles):
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    physical = 0
    unknown = []
    for name, component in design.components.items():
        if skip_tiles and component["master"] == TILE_MASTER:
            continue
        macro = master_of(component["master"], lef)
        if is_physical(macro):
            physical += 1
            continue
        label = vt_class(component["master"])
        if label is None:
            unknown.append(component["master"])
        else:
            counts[label] += 1
    return counts, physical, sorted(set(unknown))


def share(counts):
    total = sum(counts.values())
    return (100.0 * counts["SLVT"] / total if total else float("nan")), total


def check_vt(args, verdicts):
    lef = read_lef(args.lef)
    progress("== SLVT share")
    tile = read_def(args.tile_def, lef, routes=False)
    design = read_def(args.top_def, lef, routes=False)
    copies = sum(1 for component in design.components.values() if component["master"] == TILE_MASTER)
    if copies == 0:
        raise InputError(f"{args.top_def}: no instance of {TILE_MASTER}")
    tile_counts, tile_physical, tile_unknown = count_vt(tile, lef, skip_tiles=False)
    top_counts, top_physical, top_unknown = count_vt(design, lef, skip_tiles=True)
    unknown = sorted(set(tile_unknown + top_unknown))
    verdicts.judge("cell names", not unknown, f"cells without a _SL, _L or _R ending: {unknown[:5] or 'none'}")
    if unknown:
        return

    # Count both levels
    # Fill, decap and tap cells carry no logic, so they are left out of the count. The routed tile holds
    # twice as many of them as logic cells, and with them the share would be diluted by the empty rows.
    macro_counts = {label: copies * tile_counts[label] + top_counts[label] for label in tile_counts}
    for label, counts, physical in (("tile", tile_counts, tile_physical),
                                    ("top's own cells", top_counts, top_physical)):
        progress(f"note: {label}: " + ", ".join(f"{vt} {number}" for vt, number in counts.items())
                 + f", and {physical} fill and tap cells left out")

    # Judge each level and the macro
    tile_share, tile_total = share(tile_counts)
    top_share, top_total = share(top_counts)
    macro_share, macro_total = share(macro_counts)
    for name, value, total, text in (("SLVT share of the tile", tile_share, tile_total, "cells of the tile"),
                                     ("SLVT share of the top", top_share, top_total, "of the top's own cells"),
                                     ("SLVT share of the macro", macro_share, macro_total,
                                      f"cells of {copies} tiles and the top")):
        verdicts.judge(name, total > 0 and value <= SLVT_LIMIT_PCT,
                       f"{value:.2f}% of {total} {text} (limit at most {SLVT_LIMIT_PCT:g}%)")


# Reserved M7 tracks

def check_tracks(args, verdicts):
    lef = read_lef(args.lef)
    progress(f"== reserved {RESERVED_LAYER} tracks")
    layer = RESERVED_LAYER
    info = lef["layers"].get(layer, {})
    if info.get("direction") != "VERTICAL" or "width" not in info or "spacing" not in info:
        raise InputError(f"the LEF gives no vertical {layer} with a width and a spacing")
    top = read_def(args.top_def, lef, routes=True, keep_layer=layer)
    tile = read_def(args.tile_def, lef, routes=True, keep_layer=layer)
    dbu = top.dbu
    die = top.die

    # Find the track pattern
    patterns = top.tracks.get((layer, "X"), set())
    if len(patterns) != 1:
        raise InputError(f"{args.top_def}: {len(patterns)} patterns of vertical {layer} tracks, not one")
    origin, count, pitch = next(iter(patterns))
    tracks = [origin + index * pitch for index in range(count)]
    inside = [x for x in tracks if die[0] <= x <= die[2]]
    reserved = [index for index in range(count) if index % RESERVED_STEP == 0]
    half = round(info["width"] * dbu) / 2
    keepout = half + round(info["spacing"] * dbu)
    progress(f"note: {count} {layer} tracks from x {um(origin, dbu)} um every {um(pitch, dbu)} um, every "
             f"{RESERVED_STEP}rd reserved from the first, wire {um(2 * half, dbu)} um, clear "
             f"{um(keepout, dbu)} um each side of a track's centre")
    verdicts.judge("tracks cover the outline",
                   len(inside) == count and tracks[0] - pitch - half < die[0] and tracks[-1] + pitch + half > die[2],
                   f"tracks from {um(tracks[0], dbu)} to {um(tracks[-1], dbu)} um on a die from "
                   f"{um(die[0], dbu)} to {um(die[2], dbu)} um")
    verdicts.judge("reserved share", len(reserved) * RESERVED_STEP >= count,
                   f"{len(reserved)} of {count} tracks reserved, {100.0 * len(reserved) / count:.2f}% "
                   f"(limit at least a third, one in every {RESERVED_STEP})")

    # Compare with the layout's blockages
    blocked = set()
    for blockage in top.blockages:
        if blockage["layer"] != layer or blockage["except_pg"]:
            continue
        for box in blockage["rects"]:
            if box[1] <= die[1] and box[3] >= die[3]:
                first = math.ceil((box[0] + half - origin) / pitch)
                last = math.floor((box[2] - half - origin) / pitch)
                blocked.update(range(max(first, 0), min(last, count - 1) + 1))
    missing = [index for index in reserved if index not in blocked]
    extra = sorted(blocked - set(reserved))
    verdicts.judge("layout blocks the same tracks", not missing and not extra,
                   f"{len(blocked)} tracks blocked over the full height, {len(missing)} reserved tracks without a "
                   f"blockage, {len(extra)} other tracks blocked")

    # Gather every shape of the block
    shapes = [(box, f"top {owner}") for box, owner in top.shapes]
    outlines = tile_instances(top, tile)
    width = tile.die[2] - tile.die[0]
    height = tile.die[3] - tile.die[1]
    for name, outline in outlines.items():
        for box, owner in tile.shapes:
            local = (box[0] - tile.die[0], box[1] - tile.die[1], box[2] - tile.die[0], box[3] - tile.die[1])
            turned = orient_box(local, outline[4])
            dx = outline[0] + (width if outline[4] in ("S", "FN") else 0)
            dy = outline[1] + (height if outline[4] in ("S", "FS") else 0)
            shapes.append((shift(turned, dx, dy), f"{name} {owner}"))
    masters = sorted({component["master"] for component in top.components.values()
                      if component["master"] != TILE_MASTER
                      and layer in master_of(component["master"], lef)["shapes"]})
    progress(f"note: {len(top.shapes)} {layer} shapes in the top, {len(tile.shapes)} in the tile")
    verdicts.judge(f"cells without {layer}", not masters,
                   f"cells of the top with {layer} shapes: {masters[:5] or 'none'}")

    # Mark the tracks that each shape takes
    # A shape within the layer's spacing of a track's wire takes the track as surely as one on it, because
    # the chip could no longer draw its wire there.
    taken = set()
    hits = []
    overlaps = 0
    for box, owner in shapes:
        first = max(0, math.floor((box[0] - keepout - origin) / pitch) + 1)
        last = min(count - 1, math.ceil((box[2] + keepout - origin) / pitch) - 1)
        for index in range(first, last + 1):
            x = origin + index * pitch
            if box[0] < x + keepout and box[2] > x - keepout:
                taken.add(index)
                if index % RESERVED_STEP == 0:
                    on_wire = box[0] < x + half and box[2] > x - half
                    overlaps += on_wire
                    hits.append(f"{owner} at x {um(box[0], dbu)} to {um(box[2], dbu)} um "
                                f"({'on' if on_wire else 'beside'} track {index})")
    free = count - len(taken)
    gaps = [max(box[0] - x - half, x - half - box[2])
            for box, _ in shapes
            for x in (origin + index * pitch for index in nearest_reserved(box, origin, pitch, count))]
    if gaps:
        progress(f"note: the closest {layer} shape is {um(min(gaps), dbu)} um from the wire of a reserved track, "
                 f"the layer's spacing is {um(keepout - half, dbu)} um")
    verdicts.judge("reserved tracks free", not hits,
                   f"{len(hits)} shapes on or within spacing of a reserved track, {overlaps} of them on its wire "
                   f"{hits[:3]}")
    verdicts.judge(f"free {layer} tracks", free * RESERVED_STEP >= count,
                   f"{free} of {count} tracks free of every shape over the whole height, "
                   f"{100.0 * free / count:.2f}% (limit at least a third)")

    if args.abstract:
        check_abstract(args.abstract, top, reserved, origin, pitch, count, half, keepout, verdicts)


def nearest_reserved(box, origin, pitch, count):
    """Reserved tracks on either side of a box."""
    step = RESERVED_STEP
    below = math.floor((box[0] - origin) / pitch / step) * step
    above = math.ceil((box[2] - origin) / pitch / step) * step
    return [index for index in range(below, above + 1, step) if 0 <= index < count]


def check_abstract(path, top, reserved, origin, pitch, count, half, keepout, verdicts):
    progress(f"reading {path}")
    dbu = top.dbu
    layer = RESERVED_LAYER
    abstract = read_lef([path])
    macros = list(abstract["macros"])
    if len(macros) != 1:
        raise InputError(f"{path}: {len(macros)} macros, not one")
    macro = abstract["macros"][macros[0]]
    die = (top.die[2] - top.die[0], top.die[3] - top.die[1])
    size = tuple(round(value * dbu) for value in macro["size"] or (0, 0))
    verdicts.judge("abstract outline", size == die,
                   f"{macros[0]} of {um(size[0], dbu)} x {um(size[1], dbu)} um, the DEF's die "
                   f"{um(die[0], dbu)} x {um(die[1], dbu)} um")
    boxes = [tuple(round(value * dbu) for value in box) for box in macro["shapes"].get(layer, [])]
    if not boxes:
        raise InputError(f"{path}: no {layer} shapes, so the abstract does not block {layer} at all")
    taken = set()
    for box in boxes:
        first = max(0, math.floor((box[0] - keepout - origin + top.die[0]) / pitch) + 1)
        last = min(count - 1, math.ceil((box[2] + keepout - origin + top.die[0]) / pitch) - 1)
        for index in range(first, last + 1):
            x = origin - top.die[0] + index * pitch
            if box[0] < x + keepout and box[2] > x - keepout:
                taken.add(index)
    closed = [index for index in reserved if index in taken]
    verdicts.judge("reserved tracks open in the abstract", not closed,
                   f"{len(boxes)} {layer} shapes, {len(closed)} of {len(reserved)} reserved tracks covered "
                   f"{closed[:5]}, {count - len(taken)} of {count} tracks open")


# IR drop of both levels

def ir_figure(path, level, def_path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})")
    if not isinstance(report, dict) or report.get("top") != level:
        raise InputError(f"{path}: not a sign-off report of {level}")
    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict) or ir.get("status") not in ("pass", "fail"):
        raise InputError(f"{path}: the IR check of {level} did not run")
    value = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value) or value < 0:
        raise InputError(f"{path}: no figure ir_drop_pct")

    inputs = report.get("inputs", {})
    keys = [key for key in inputs if re.search(rf"(^|/){level}/final\.def$", key)]
    if len(keys) != 1:
        raise InputError(f"{path}: the report names {len(keys)} routed DEF files of {level}, not one")
    return value, ir.get("status"), keys[0], inputs[keys[0]]


def file_digest(path):
    hasher = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(chunk)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    return hasher.hexdigest()


def check_ir(args, verdicts):
    progress("== static IR drop of both levels")

    # Add the worst rail of each level
    # The sum is an upper bound of each rail's drop, because the two levels' worst rails may differ.
    figures = {}
    for level, path, def_path in (("dsm_tile", args.tile_report, args.tile_def),
                                  ("dsm_top", args.top_report, args.top_def)):
        progress(f"reading {path}")
        value, status, source, digest = ir_figure(path, level, def_path)
        figures[level] = value
        progress(f"note: {level} {value:.3f}% ({status} at its own level), from {source}")

        # Check that the report is of the layout in the tree
        # A report left from an earlier layout would add a drop that no longer exists.
        current = file_digest(def_path)
        verdicts.judge(f"{level} report of the current layout", digest == current,
                       f"{def_path} is {'the one' if digest == current else 'not the one'} that the report "
                       f"was made from")
    total = figures["dsm_tile"] + figures["dsm_top"]
    verdicts.judge("IR drop of both levels", total <= IR_SUM_LIMIT_PCT,
                   f"{figures['dsm_tile']:.3f}% + {figures['dsm_top']:.3f}% = {total:.3f}% "
                   f"(limit at most {IR_SUM_LIMIT_PCT:g}%)")


# Command line

CHECKS = {"utilization": check_utilization, "channels": check_channels, "vt": check_vt, "tracks": check_tracks,
          "ir": check_ir}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("checks", nargs="*", help=f"any of {', '.join(CHECKS)} (default all)")
    parser.add_argument("--build", default="build", help="build folder (default build)")
    parser.add_argument("--lef", nargs="+", help="technology and cell LEF (default the kit's)")
    parser.add_argument("--place-def", help="placed tile (default BUILD/dsm_tile/place.def)")
    parser.add_argument("--final-def", help="routed tile for a note on its fill (default BUILD/dsm_tile/final.def)")
    parser.add_argument("--tile-def", help="routed tile (default BUILD/dsm_tile/final.def)")
    parser.add_argument("--top-def", help="routed top (default BUILD/dsm_top/final.def)")
    parser.add_argument("--abstract", help="abstract of the top, whose M7 openings are judged too")
    parser.add_argument("--tile-report",
                        help="sign-off report of the tile (default BUILD/signoff/dsm_tile/report.json)")
    parser.add_argument("--top-report", help="sign-off report of the top (default BUILD/signoff/dsm_top/report.json)")
    try:
        args = parser.parse_args()
    except SystemExit as stop:
        if stop.code:
            progress("FAIL targets: command line not understood")
            sys.exit(1)
        raise
    unknown = [name for name in args.checks if name not in CHECKS and name != "all"]
    if unknown:
        progress(f"FAIL targets: no check named {', '.join(unknown)}")
        sys.exit(1)

    build = args.build
    args.place_def = args.place_def or os.path.join(build, "dsm_tile", "place.def")
    args.final_def = args.final_def or os.path.join(build, "dsm_tile", "final.def")
    args.tile_def = args.tile_def or os.path.join(build, "dsm_tile", "final.def")
    args.top_def = args.top_def or os.path.join(build, "dsm_top", "final.def")
    args.tile_report = args.tile_report or os.path.join(build, "signoff", "dsm_tile", "report.json")
    args.top_report = args.top_report or os.path.join(build, "signoff", "dsm_top", "report.json")
    names = list(CHECKS) if not args.checks or "all" in args.checks else list(dict.fromkeys(args.checks))

    verdicts = Verdicts()
    for name in names:
        try:
            if name != "ir" and not args.lef:
                args.lef = default_lef_paths()
            CHECKS[name](args, verdicts)
        except InputError as error:
            verdicts.judge(f"{name} inputs", False, f"check could not run: {error}")
        except Exception as error:
            traceback.print_exc()
            verdicts.judge(f"{name} inputs", False, f"check could not run: {type(error).__name__}: {error}")
    if verdicts.failed:
        progress(f"FAIL targets: {len(verdicts.failed)} of {verdicts.count} checks failed "
                 f"({', '.join(verdicts.failed)})")
        sys.exit(1)
    progress(f"PASS targets: {verdicts.count} checks of {', '.join(names)}")


if __name__ == "__main__":
    main()
