#!/usr/bin/env python3
"""Targets of the specification that sign-off does not measure."""

import argparse
import hashlib
import json
import math
import os
import re
import sys
import tempfile
import time
import traceback

from layout_figures import FiguresError, read_layout

UTILIZATION_TARGET = 58.0
# The tile's outline is derived from placed cells at 58% (scripts/tile_outline.py), so it lands within
# a few tenths of a point. One point still allows for repair that differs from run to run, and fails a
# core that was sized from the netlist instead, which places at about 60.5%.
UTILIZATION_TOLERANCE = 1.0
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


# Layout figures

def default_lef_paths():
    home = os.environ.get("FLOW_HOME", "").strip()
    if not home:
        raise InputError("FLOW_HOME is not set, so the kit's LEF cannot be found (give --lef)")
    return [os.path.join(home, "platforms", "asap7", "lef", name) for name in LEF_FILES]


class Design:
    """A DEF as OpenROAD reads it, with its shapes on the reserved layer."""

    def __init__(self, path, figures):
        self.path = path
        self.dbu = figures["dbu"]
        self.die = tuple(figures["die"])
        self.rows = figures["rows"]
        self.layers = {layer["name"]: layer for layer in figures["layers"]}
        self.sites = figures["sites"]
        self.masters = figures["masters"]
        self.tracks = {}
        for track in figures["tracks"]:
            self.tracks.setdefault((track["layer"], track["axis"]), set()).add(
                (track["start"], track["count"], track["step"]))
        self.components = {name: {"master": master, "status": status, "x": x, "y": y, "orient": orient}
                           for name, master, status, x, y, orient, _ in figures["insts"]}
        self.pins = {pin["name"]: pin for pin in figures["pins"]}
        self.blockages = [{"layer": item["layer"], "rects": [tuple(item["box"])], "except_pg": item["except_pg"]}
                          for item in figures["obstructions"]]
        self.shapes = [(tuple(shape[1:5]), shape[5]) for shape in figures["shapes"] if shape[0] == RESERVED_LAYER]
        shifted = sorted(name for name, macro in self.masters.items() if macro["origin"] != [0, 0])
        if shifted:
            raise InputError(f"macros with their origin off 0 0: {shifted[:5]}")


LAYOUTS = {}
BLOCK_LEF_DIR = tempfile.TemporaryDirectory()


def read_def(path, lef_paths):
    """Read a DEF through OpenROAD, once for each set of LEF files."""
    key = (path, tuple(lef_paths))
    if key not in LAYOUTS:
        started = time.monotonic()
        progress(f"reading {path}")
        try:
            design = Design(path, read_layout(path, lef_paths, (RESERVED_LAYER,)))
        except FiguresError as error:
            raise InputError(str(error))
        progress(f"read {len(design.components)} components, {len(design.shapes)} {RESERVED_LAYER} shapes in "
                 f"{time.monotonic() - started:.1f} s")
        LAYOUTS[key] = design
    return LAYOUTS[key]


def tile_view(tile):
    """An abstract of the tile with its die and pins, for OpenROAD to place in the top."""
    path = os.path.join(BLOCK_LEF_DIR.name, f"{hashlib.sha256(tile.path.encode()).hexdigest()[:12]}.lef")
    pins = "".join(f"  PIN {name}\n    DIRECTION {pin['direction']} ;\n    USE {pin['use']} ;\n  END {name}\n"
                   for name, pin in tile.pins.items())
    with open(path, "w") as handle:
        handle.write(f"VERSION 5.8 ;\nMACRO {TILE_MASTER}\n  CLASS BLOCK ;\n"
                     f"  SIZE {(tile.die[2] - tile.die[0]) / tile.dbu} BY {(tile.die[3] - tile.die[1]) / tile.dbu} ;\n"
                     f"{pins}END {TILE_MASTER}\nEND LIBRARY\n")
    return path


def read_top(args):
    """Read the routed tile and the top, whose tile instances take the tile's die as their outline."""
    tile = read_def(args.tile_def, args.lef)
    top = read_def(args.top_def, args.lef + [tile_view(tile)])
    if tile.dbu != top.dbu:
        raise InputError(f"DEF units differ: {tile.dbu} in the tile, {top.dbu} in the top")
    return tile, top


# Geometry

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


def shift(box, x, y):
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


# Cell classes

def master_of(name, design):
    macro = design.masters.get(name)
    if macro is None:
        raise InputError(f"no LEF for cell {name}")
    return macro


def is_physical(macro):
    return any(word in macro["type"].split("_") for word in PHYSICAL_CLASSES)


def cell_area(macro, dbu):
    return macro["width"] * macro["height"] / dbu ** 2


def vt_class(master):
    for suffix, label in VT_SUFFIXES:
        if master.endswith(suffix):
            return label
    return None


def um(value, dbu):
    return f"{value / dbu:.3f}"


# Tile utilization

def check_utilization(args, verdicts):
    progress("== tile utilization at placement")
    design = read_def(args.place_def, args.lef)
    dbu = design.dbu

    # Measure the core
    if not design.rows:
        raise InputError(f"{args.place_def}: no rows")
    site_heights = {}
    for row in design.rows:
        if row["direction"] != "HORIZONTAL":
            raise InputError(f"{args.place_def}: a {row['direction'].lower()} row, only rows of sites side by side "
                             f"are handled")
        site_heights[row["site"]] = design.sites[row["site"]][1]
    row_area = sum(row["count"] * row["step"] * site_heights[row["site"]] for row in design.rows) / dbu ** 2

    # Sum the cells
    # Taps are left out with the fill, because the synthesized area that sized the core has none.
    logic_area = 0.0
    physical_area = 0.0
    logic_cells = 0
    unplaced = []
    for name, component in design.components.items():
        macro = master_of(component["master"], design)
        if macro["type"].startswith("BLOCK"):
            raise InputError(f"{args.place_def}: {name} ({component['master']}) is no standard cell")
        if component["status"] not in ("PLACED", "FIXED"):
            unplaced.append(name)
        area = cell_area(macro, dbu)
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
    final = read_def(args.final_def, args.lef)
    masters = [master_of(component["master"], final) for component in final.components.values()]
    routed = sum(cell_area(macro, final.dbu) for macro in masters if not is_physical(macro))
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
    progress("== channels between the tiles")
    tile, design = read_top(args)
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

def count_vt(design, skip_tiles):
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    physical = 0
    unknown = []
    for name, component in design.components.items():
        if skip_tiles and component["master"] == TILE_MASTER:
            continue
        macro = master_of(component["master"], design)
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
    progress("== SLVT share")
    tile, design = read_top(args)
    copies = sum(1 for component in design.components.values() if component["master"] == TILE_MASTER)
    if copies == 0:
        raise InputError(f"{args.top_def}: no instance of {TILE_MASTER}")
    tile_counts, tile_physical, tile_unknown = count_vt(tile, skip_tiles=False)
    top_counts, top_physical, top_unknown = count_vt(design, skip_tiles=True)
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
    progress(f"== reserved {RESERVED_LAYER} tracks")
    layer = RESERVED_LAYER
    tile, top = read_top(args)
    info = top.layers.get(layer, {})
    if info.get("direction") != "VERTICAL" or not info.get("width") or not info.get("spacing"):
        raise InputError(f"the LEF gives no vertical {layer} with a width and a spacing")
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
    half = info["width"] / 2
    keepout = half + info["spacing"]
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
                      and layer in master_of(component["master"], top)["layers"]})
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
        check_abstract(args, top, reserved, origin, pitch, count, half, keepout, verdicts)


def nearest_reserved(box, origin, pitch, count):
    """Reserved tracks on either side of a box."""
    step = RESERVED_STEP
    below = math.floor((box[0] - origin) / pitch / step) * step
    above = math.ceil((box[2] - origin) / pitch / step) * step
    return [index for index in range(below, above + 1, step) if 0 <= index < count]


def check_abstract(args, top, reserved, origin, pitch, count, half, keepout, verdicts):
    path = args.abstract
    progress(f"reading {path}")
    layer = RESERVED_LAYER
    try:
        library = read_layout(None, args.lef + [path], (layer,))
    except FiguresError as error:
        raise InputError(str(error))
    dbu = library["dbu"]
    if dbu != top.dbu:
        raise InputError(f"{path}: {dbu} units a micron, the DEF {top.dbu}")
    macros = sorted(name for name in library["masters"] if name not in top.masters)
    if len(macros) != 1:
        raise InputError(f"{path}: {len(macros)} macros, not one")
    macro = library["masters"][macros[0]]
    if macro["origin"] != [0, 0]:
        raise InputError(f"{path}: macro {macros[0]} has its origin off 0 0")
    die = (top.die[2] - top.die[0], top.die[3] - top.die[1])
    size = (macro["width"], macro["height"])
    verdicts.judge("abstract outline", size == die,
                   f"{macros[0]} of {um(size[0], dbu)} x {um(size[1], dbu)} um, the DEF's die "
                   f"{um(die[0], dbu)} x {um(die[1], dbu)} um")
    boxes = [tuple(shape[1:5]) for shape in macro["shapes"] if shape[0] == layer]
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
    # An ECO's report also names the layout that it started from: take the one under judgement
    if os.path.normpath(def_path) in keys:
        keys = [os.path.normpath(def_path)]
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
