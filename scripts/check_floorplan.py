#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import bisect
import os
import re
import sys
import tomllib
import traceback

import layout_figures

TILE_PIN_GROUPS = [
    ("broadcast I", r"bcast_i\[\d+\]"),
    ("broadcast Q", r"bcast_q\[\d+\]"),
    ("strobe, commit, run and reset", r"bcast_strobe|bcast_commit|tile_run|tile_rst"),
    ("clocks", r"clk|ring_clk"),
    ("overload", r"overload"),
    ("ring", r"tile_ring_rst|ring_in_.*|ring_out_.*"),
    ("scan", r"scan_.*"),
]

CLOCK_CELLS = r"(BUF|HB|INV|ICG|CKINV)"
LATCH_CELLS = r"(DLL|DHL)"
FLOP_CELLS = r"((ASYNC_)?DFF|SDF)"
BUFFER_CELLS = r"(BUF|HB|INV|CKINV)"
ASYNC_PINS = ("SETN", "RESETN", "SET", "RESET")

TILE_INSTANCE = re.compile(r"g_tile\[(\d+)\]\.u_tile$")
TILE_MASTER = "dsm_tile"
UTILIZATION_TOLERANCE = 1.0

# macro top
WEST_PINS = re.compile(r"clk|rst_n|ring_clk|ring_rst_n|stream_.*|frame_sync|ring_in_.*|ring_out_.*|status_.*|scan_.*")
DRIVE_PIN = re.compile(r"drive_data\[(\d+)\]")
DRIVE_BITS = 20
CHANNEL_RANGE = (12, 16)
CHANNEL_LIMIT = 10.0
RESET_PORTS = ("rst_n", "ring_rst_n")
RESET_SYNC_MODULE = "dsm_reset_sync"
RESERVED_LAYER = "M7"
RESERVED_STEP = 3
SUPPLY_NETS = ("VDD", "VSS")
MESH_LAYERS = ("M8", "M9")

LEVEL_SETTINGS = {
    "dsm_tile": ("CORE_UTILIZATION", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "PIN_LAYER",
                 "SCAN_ENABLE_PORT", "SCAN_CHAINS"),
    "dsm_top": ("CORE_MARGIN", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "PIN_LAYER", "WEST_PIN_LAYER",
                "WEST_STRIP", "MACRO_HALO", "PLACE_DENSITY", "SCAN_ENABLE_PORT", "SCAN_OUTPUT_PORT",
                "VERILOG_FILES"),
}


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.count += 1


def read_layout(def_path, lef_paths):
    """Figures of the placed level as OpenROAD reads them, in the shape of the checks below."""
    try:
        figures = layout_figures.read_layout(def_path, lef_paths, (RESERVED_LAYER,))
    except layout_figures.FiguresError as error:
        raise SystemExit(str(error))
    dbu = figures["dbu"]
    layers = [layer["name"] for layer in figures["layers"] if layer["type"] == "ROUTING"]
    layer_info = {layer["name"]: {"direction": layer["direction"]} for layer in figures["layers"]}
    sites = {name: (width / dbu, height / dbu) for name, (width, height) in figures["sites"].items()}
    macros = {name: {"name": name, "class": macro["type"], "width": macro["width"] / dbu,
                     "height": macro["height"] / dbu, "layers": set(macro["layers"]),
                     "pins": {pin: {"direction": direction, "use": use} for pin, direction, use in macro["pins"]}}
              for name, macro in figures["masters"].items()}

    design = {"dbu": dbu, "die": tuple(figures["die"]), "rows": figures["rows"],
              "widths": {layer["name"]: layer["width"] for layer in figures["layers"]
                         if layer["type"] == "ROUTING" and layer["width"]},
              "net_layers": set(figures["wire_layers"]), "special_layers": set(figures["special_layers"]),
              "special_counts": figures["special_counts"], "special_shapes": {}, "net_shapes": {}, "tracks": {},
              "placement_blockages": figures["blockages"],
              "blockages": [{"layer": item["layer"], "rects": [tuple(item["box"])], "except_pg": item["except_pg"]}
                            for item in figures["obstructions"]]}
    for track in figures["tracks"]:
        design["tracks"].setdefault((track["layer"], track["axis"]), set()).update(
            range(track["start"], track["start"] + track["count"] * track["step"], track["step"]))
    design["components"] = {
        name: {"master": master, "placed": status in ("PLACED", "FIXED", "COVER"), "status": status, "x": x, "y": y,
               "orient": orient, "halo": tuple(halo) if halo else None}
        for name, master, status, x, y, orient, halo in figures["insts"]}

    # Place each pin at the centre of its shapes, which the placer draws about the pin's origin
    design["pins"] = {}
    for pin in figures["pins"]:
        boxes = [(layer, tuple(box)) for layer, *box in pin["boxes"]]
        entry = {"net": pin["net"], "use": pin["use"], "direction": pin["direction"], "boxes": boxes,
                 "layers": [layer for layer, _ in boxes]}
        if pin["placed"] and boxes:
            entry["x"] = (min(box[0] for _, box in boxes) + max(box[2] for _, box in boxes)) / 2
            entry["y"] = (min(box[1] for _, box in boxes) + max(box[3] for _, box in boxes)) / 2
        design["pins"][pin["name"]] = entry
    design["nets"] = {name: [tuple(connection) for connection in connections]
                      for name, connections in figures["nets"]}
    for layer, x0, y0, x1, y1, owner, kind in figures["shapes"]:
        if kind in ("special", "regular"):
            shapes = design["special_shapes" if kind == "special" else "net_shapes"]
            shapes.setdefault(owner.split()[0], []).append((layer, (x0, y0, x1, y1), kind))
    return layers, layer_info, macros, sites, design


def netlist_area(path, macros):
    area = 0.0
    cells = 0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(\w+)\s+\S+\s*\(", line)
            if match and match.group(1) in macros:
                macro = macros[match.group(1)]
                area += macro["width"] * macro["height"]
                cells += 1
    return cells, area


def placed_box(component, macro, dbu):
    width, height = round(macro["width"] * dbu), round(macro["height"] * dbu)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(box, outer):
    return box[0] >= outer[0] and box[1] >= outer[1] and box[2] <= outer[2] and box[3] <= outer[3]


class Netlist:
    """Connectivity of the placed design, for tracing clocks and scan enables."""

    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.driver = {}
        self.pin_net = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                self.pin_net[(instance, pin)] = net
                master = macros.get(design["components"].get(instance, {}).get("master"), {})
                if master.get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
                    self.driver[net] = (instance, pin)

    def master(self, instance):
        return self.design["components"][instance]["master"]

    def source(self, net, through):
        """Follow a net back through cells whose names match 'through'.
        Returns the port or the first other cell that drives it, None if neither, and whether an odd
        number of inverters lies on the way."""
        seen = set()
        inverted = False
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None, inverted
            instance, pin = driver
            if instance == "PIN":
                return ("PIN", pin), inverted
            master = self.master(instance)
            if not re.match(through, master):
                return (instance, master), inverted
            if re.match(r"(INV|CKINV)", master):
                inverted = not inverted
            inputs = [name for name, info in self.macros[master]["pins"].items()
                      if info["direction"] == "INPUT" and info["use"] in ("SIGNAL", "CLOCK")]
            clock_input = "CLK" if "CLK" in inputs else inputs[0]
            net = self.pin_net.get((instance, clock_input))
        return None, inverted

    def source_port(self, net, through):
        """Follow a net back through cells whose names match 'through' to an input port.
        Returns the port, or None, and whether an odd number of inverters lies on the way."""
        source, inverted = self.source(net, through)
        if source is None or source[0] != "PIN":
            return None, inverted
        return source[1], inverted


def um(value, dbu):
    return f"{value / dbu:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the utilization")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    if args.level not in LEVEL_SETTINGS:
        raise SystemExit(f"no floorplan rules for level {args.level}")
    top = args.level == "dsm_top"
    settings = {}
    for name in LEVEL_SETTINGS[args.level]:
        if not os.environ.get(name, "").strip():
            raise SystemExit(f"flow setting {name} is not set")
        settings[name] = os.environ[name].strip()
    if os.environ.get("SCAN_CHAINS", "").strip():
        settings["SCAN_CHAINS"] = os.environ["SCAN_CHAINS"].strip()

    print(f"== reading {args.def_file}", flush=True)
    layers, layer_info, macros, sites, design = read_layout(args.def_file, args.lef)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    failures = Failures()
    dbu = design["dbu"]
    die = design["die"]

    print("== utilization and outline", flush=True)
    rows = design["rows"]
    if not rows or rows[0]["site"] not in sites:
        raise SystemExit(f"{args.def_file}: no rows of a known site")
    row_height = round(sites[rows[0]["site"]][1] * dbu)
    core = (min(row["x"] for row in rows), min(row["y"] for row in rows),
            max(row["x"] + row["count"] * row["step"] for row in rows),
            max(row["y"] + row_height for row in rows))
    core_width = (core[2] - core[0]) / dbu
    core_height = (core[3] - core[1]) / dbu
    core_area = core_width * core_height
    if top:
        print(f"note: die {um(die[2] - die[0], dbu)} x {um(die[3] - die[1], dbu)} um, "
              f"core {core_width:.3f} x {core_height:.3f} um")
    else:
        synth_cells, synth_area = netlist_area(args.netlist, macros)
        target = float(settings["CORE_UTILIZATION"])
        failures.check("utilization target", target == 58.0, f"flow setting {target:g}%, floorplan 58%")
        placed = [macros[component["master"]] for component in design["components"].values()
                  if component["master"] in macros]
        placed_area = sum(macro["width"] * macro["height"] for macro in placed
                          if not macro["class"].startswith("BLOCK") and "WELLTAP" not in macro["class"])
        placed_utilization = 100.0 * placed_area / core_area
        # Hold the derived outline to one point, as the targets check does
        failures.check("utilization", abs(placed_utilization - target) <= UTILIZATION_TOLERANCE,
                       f"{placed_area:.1f} um2 of placed cells, taps left out, in {core_width:.3f} x "
                       f"{core_height:.3f} um of core is {placed_utilization:.2f}%, within {UTILIZATION_TOLERANCE:g} point of {target:g}%")
        print(f"note: {synth_cells} synthesized cells fill {100.0 * synth_area / core_area:.1f}% of the core "
              "before the scan flops")

    tiles = None
    if top:
        print("== tiles", flush=True)
        tiles = check_top_tiles(design, macros, settings, row_height, failures)

    print("== keep-outs", flush=True)
    outside = []
    unplaced = []
    for name, component in design["components"].items():
        if not component["placed"]:
            unplaced.append(name)
            continue
        macro = macros.get(component["master"])
        if macro is None:
            raise SystemExit(f"no LEF for {component['master']}")
        x0, y0, x1, y1 = placed_box(component, macro, dbu)
        if x0 < core[0] or y0 < core[1] or x1 > core[2] or y1 > core[3]:
            outside.append(name)
    failures.check("placed", not unplaced, f"{len(unplaced)} of {len(design['components'])} cells unplaced "
                   f"{unplaced[:5]}")
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    failures.check("core margin", min(margins) > 0,
                   "margins " + " ".join(f"{margin / dbu:.3f}" for margin in margins) + " um")
    failures.check("cells in the core", not outside, f"{len(outside)} cells reach into the margin {outside[:5]}")
    hard_blockages = [blockage for blockage in design["placement_blockages"] if not blockage["soft"]]
    print(f"note: {len(hard_blockages)} placement blockages")
    if top:
        check_top_keepouts(design, macros, tiles, core, row_height, settings, failures)

    print("== pins", flush=True)
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    level_of = {name: index for index, name in enumerate(layers)}
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    high = [name for name, pin in signal_pins.items()
            if any(level_of.get(layer, 99) > level_of[top_layer] for layer in pin["layers"])]
    failures.check("pin layers", not high, f"{len(high)} signal pins above {top_layer} {high[:5]}")
    unplaced_pins = [name for name, pin in signal_pins.items() if "x" not in pin]
    failures.check("pins placed", not unplaced_pins, f"{len(unplaced_pins)} pins without a place {unplaced_pins[:5]}")
    if top:
        check_top_pins(design, tiles, settings, failures)
    else:
        check_tile_pins(signal_pins, die, dbu, failures)

    if not top:
        print("== orientation", flush=True)
        row_count = len({row["y"] for row in rows})
        failures.check("rows for mirroring", row_count % 2 == 0 and row_count * row_height == core[3] - core[1],
                       f"{row_count} rows over {core_height:.3f} um")
        # Allow the width to differ from the height by up to a row pair
        # The height comes in whole row pairs, about 1.2% of the area each, so the width alone sets the
        # core to the placed utilization within a tenth of a point.
        failures.check("square tile", abs(core_width - core_height) < 2 * row_height / dbu,
                       f"core {core_width:.3f} x {core_height:.3f} um, die {(die[2] - die[0]) / dbu:.3f} x "
                       f"{(die[3] - die[1]) / dbu:.3f} um")
        side_ok = all(any(box[1] <= die[1] or box[3] >= die[3] for _, box in pin["boxes"])
                      for pin in signal_pins.values())
        failures.check("pins across the mirror axis", side_ok,
                       "every pin lies on the north or south edge, so MX keeps the outer and inner edges")

    print("== scan", flush=True)
    netlist = Netlist(design, macros)
    excused = {}
    if top:
        excused = check_reset_synchronizers(design, netlist, macros, settings, args.level, failures)
    check_scan(design, netlist, settings, failures, excused)
    if top:
        check_tile_scan_enables(design, netlist, settings, failures)

    print("== routing layers", flush=True)
    failures.check("top routing layer", settings["MAX_ROUTING_LAYER"] == top_layer,
                   f"flow setting {settings['MAX_ROUTING_LAYER']}, limit {top_layer}")
    failures.check("pin layer", level_of.get(settings["PIN_LAYER"], 99) <= level_of[top_layer],
                   f"flow setting {settings['PIN_LAYER']}")
    high_wires = sorted(layer for layer in design["net_layers"] if level_of.get(layer, 99) > level_of[top_layer])
    failures.check("signal wires", not high_wires, f"layers above {top_layer}: {high_wires or 'none'}")
    high_supply = sorted(layer for layer in design["special_layers"]
                         if level_of.get(layer, -1) > level_of[supply_layer])
    failures.check("supply wires", not high_supply, f"layers above {supply_layer}: {high_supply or 'none'}")
    supply_pin_layers = sorted({layer for pin in supply_pins.values() for layer in pin["layers"]})
    if top:
        on_mesh = supply_layer in supply_pin_layers and set(supply_pin_layers) <= set(MESH_LAYERS)
        failures.check("supply pins", on_mesh and set(SUPPLY_NETS) <= set(supply_pins),
                       f"{sorted(supply_pins)} on {supply_pin_layers}")
        for net in SUPPLY_NETS:
            wires = design["special_counts"].get(net, {})
            counts = {layer: wires.get(layer, {}).get("wire", 0) for layer in MESH_LAYERS}
            failures.check(f"{net} mesh", all(counts.values()),
                           ", ".join(f"{count} straps on {layer}" for layer, count in counts.items()))
    else:
        failures.check("supply pins", supply_pin_layers == [supply_layer] and {"VDD", "VSS"} <= set(supply_pins),
                       f"{sorted(supply_pins)} on {supply_pin_layers}")

    if top:
        print(f"== reserved {RESERVED_LAYER} tracks", flush=True)
        check_reserved_tracks(design, layer_info, macros, failures)

    print(f"{failures.count} failed")
    sys.exit(1 if failures.count else 0)


def check_tile_pins(pins, die, dbu, failures):
    north = die[3]
    south = die[1]
    drive = sorted((int(re.search(r"\[(\d+)\]", name).group(1)), pin["x"], name)
                   for name, pin in pins.items() if name.startswith("drive_data["))
    failures.check("drive lanes", len(drive) == 20, f"{len(drive)} drive_data pins")
    on_north = [name for _, _, name in drive if pins[name]["y"] < north - 0.5 * dbu]
    failures.check("drive on the outer edge", not on_north, f"{len(on_north)} not on the north edge {on_north[:5]}")
    xs = [x for _, x, _ in drive]
    failures.check("drive lane order", xs == sorted(xs) and len(set(xs)) == len(xs),
                   "drive_data[0] to [19] run west to east")
    inner = {name: pin for name, pin in pins.items() if not name.startswith("drive_data[")}
    off = [name for name, pin in inner.items() if pin["y"] > south + 0.5 * dbu]
    failures.check("inner edge", not off, f"{len(inner) - len(off)} of {len(inner)} pins on the south edge {off[:5]}")

    row = [name for name, _ in sorted(inner.items(), key=lambda item: item[1]["x"])]
    centre = (die[0] + die[2]) / 2.0
    nearest = sorted(inner, key=lambda name: abs(inner[name]["x"] - centre))[:2]
    failures.check("clocks at the centre", sorted(nearest) == ["clk", "ring_clk"],
                   f"pins nearest the centre: {nearest}, "
                   f"{max(abs(inner[name]['x'] - centre) for name in nearest) / dbu:.3f} um off")
    ungrouped = [name for name in row if not any(re.fullmatch(pattern, name) for _, pattern in TILE_PIN_GROUPS)]
    failures.check("pin groups known", not ungrouped, f"pins in no group {ungrouped[:5]}")
    for group, pattern in TILE_PIN_GROUPS:
        places = [index for index, name in enumerate(row) if re.fullmatch(pattern, name)]
        together = bool(places) and places[-1] - places[0] + 1 == len(places)
        failures.check(f"pin group {group}", together, f"{len(places)} pins side by side")


def check_top_tiles(design, macros, settings, row_height, failures):
    dbu = design["dbu"]
    die = design["die"]

    # Find tiles and channel count
    tiles = {}
    strays = []
    for name, component in design["components"].items():
        match = TILE_INSTANCE.match(name)
        block = macros.get(component["master"], {}).get("class", "").startswith("BLOCK")
        if match and component["master"] == TILE_MASTER:
            tiles[int(match.group(1))] = component
        elif match or block:
            strays.append(name)
    drive_pins = sum(1 for name in design["pins"] if DRIVE_PIN.fullmatch(name))
    count = drive_pins // DRIVE_BITS
    low, high = CHANNEL_RANGE
    complete = sorted(tiles) == list(range(count)) and count % 2 == 0 and low <= count <= high
    span = f"c = {min(tiles)} to {max(tiles)}" if tiles else "none"
    failures.check("tile count", complete and drive_pins == count * DRIVE_BITS and not strays,
                   f"{len(tiles)} {TILE_MASTER} named g_tile[c].u_tile ({span}) for {drive_pins} drive_data pins, "
                   f"CHANNELS {count} (even, {low} to {high}), other blocks {strays[:5]}")
    unplaced = sorted(c for c, tile in tiles.items() if not tile["placed"])
    if not complete or unplaced or TILE_MASTER not in macros:
        failures.check("tile floorplan", False,
                       f"tiles missing, unplaced {unplaced} or without a view, so their floorplan is not judged")
        return None
    boxes = {c: placed_box(tile, macros[TILE_MASTER], dbu) for c, tile in tiles.items()}
    half = count // 2
    north = list(range(half))
    south = list(range(half, count))

    # Check status, orientation and halo
    loose = sorted(c for c, tile in tiles.items() if tile["status"] != "FIXED")
    failures.check("tiles fixed", not loose, f"{count - len(loose)} of {count} tiles FIXED, not fixed: {loose}")
    wrong = sorted(c for c, tile in tiles.items() if tile["orient"] != ("N" if c < half else "FS"))
    failures.check("tile orientation", not wrong,
                   f"north row R0 (N), south row MX (FS), wrong: {[(c, tiles[c]['orient']) for c in wrong]}")
    halo = round(float(settings["MACRO_HALO"]) * dbu)
    no_halo = sorted(c for c, tile in tiles.items() if tile["halo"] != (halo,) * 4)
    failures.check("tile halo", not no_halo, f"{settings['MACRO_HALO']} um on every side, wrong: {no_halo}")

    # Check die, overlaps and rows
    outside = sorted(c for c, box in boxes.items() if not inside(box, die))
    failures.check("tiles in the die", not outside, f"{count - len(outside)} of {count} inside, outside: {outside}")
    touching = [(first, second) for first in boxes for second in boxes
                if first < second and overlaps(boxes[first], boxes[second])]
    failures.check("tiles apart", not touching, f"overlapping pairs: {touching[:5]}")
    for name, members in (("north", north), ("south", south)):
        heights = sorted({boxes[c][1] for c in members})
        xs = [boxes[c][0] for c in members]
        failures.check(f"{name} row", len(heights) == 1 and xs == sorted(set(xs)),
                       f"channels {members[0]} to {members[-1]} west to east at y "
                       + ", ".join(um(y, dbu) for y in heights) + " um")
    failures.check("rows", max(boxes[c][3] for c in south) <= min(boxes[c][1] for c in north),
                   "the north row lies above the south row")

    # Measure the plain channels
    limit = CHANNEL_LIMIT * dbu
    across = [boxes[second][0] - boxes[first][2] for row in (north, south) for first, second in zip(row, row[1:])]
    failures.check("channels between columns", all(0 < gap <= limit for gap in across),
                   f"{um(min(across), dbu)} to {um(max(across), dbu)} um, more than 0 and at most {CHANNEL_LIMIT:g} um")
    up = [boxes[upper][1] - boxes[lower][3] for upper, lower in zip(north, south)]
    failures.check("channel between the rows", all(0 < gap <= limit for gap in up),
                   f"{um(min(up), dbu)} to {um(max(up), dbu)} um, more than 0 and at most {CHANNEL_LIMIT:g} um")

    # Check the outer edges
    # Allow the core margin setting plus one row, because the floorplan snaps the margin to whole rows.
    margin = float(settings["CORE_MARGIN"]) * dbu + row_height
    for name, gaps in (("north", [die[3] - boxes[c][3] for c in north]),
                       ("south", [boxes[c][1] - die[1] for c in south])):
        failures.check(f"{name} outer edge", all(0 <= gap <= margin for gap in gaps),
                       f"tiles {um(min(gaps), dbu)} to {um(max(gaps), dbu)} um from the {name} die edge, "
                       f"at most {um(margin, dbu)} um")
    return boxes


def check_top_keepouts(design, macros, tiles, core, row_height, settings, failures):
    dbu = design["dbu"]
    if tiles is None:
        failures.check("top keep-outs", False, "no valid tile floorplan, so the keep-outs are not judged")
        return

    # Mark tiles, strip and channels
    halo = round(float(settings["MACRO_HALO"]) * dbu)
    halos = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in tiles.values()]
    half = len(tiles) // 2
    north = list(range(half))
    south = list(range(half, len(tiles)))
    strip_edge = min(box[0] for box in halos)
    middle = (strip_edge, max(tiles[c][3] for c in south), max(box[2] for box in tiles.values()),
              min(tiles[c][1] for c in north))
    columns = [(tiles[first][2], tiles[first][1], tiles[second][0], tiles[first][3])
               for row in (north, south) for first, second in zip(row, row[1:])]

    # Sort the top's cells
    on_tiles = []
    elsewhere = []
    counts = {"west strip": 0, "middle channel": 0, "column channels": 0}
    strip_area = 0
    for name, component in design["components"].items():
        macro = macros[component["master"]]
        if macro["class"].startswith("BLOCK") or not component["placed"]:
            continue
        box = placed_box(component, macro, dbu)
        if any(overlaps(box, keepout) for keepout in halos):
            on_tiles.append(name)
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        if x < strip_edge:
            area = "west strip"
            strip_area += (box[2] - box[0]) * (box[3] - box[1])
        elif middle[0] < x < middle[2] and middle[1] < y < middle[3]:
            area = "middle channel"
        elif any(channel[0] < x < channel[2] and channel[1] < y < channel[3] for channel in columns):
            area = "column channels"
        else:
            elsewhere.append(name)
            continue
        if "WELLTAP" not in macro["class"]:
            counts[area] += 1
    failures.check("cells off the tiles", not on_tiles,
                   f"{len(on_tiles)} standard cells overlap a tile or its {settings['MACRO_HALO']} um halo "
                   f"{on_tiles[:5]}")
    failures.check("cells in the strip and channels", not elsewhere,
                   ", ".join(f"{area} {number}" for area, number in counts.items())
                   + f" cells without taps, elsewhere {len(elsewhere)} {elsewhere[:5]}")

    # Measure the west strip
    strip_rows = sum(max(0, min(row["x"] + row["count"] * row["step"], strip_edge) - max(row["x"], core[0]))
                     * row_height for row in design["rows"])
    width = strip_edge + halo - core[0]
    utilization = 100.0 * strip_area / strip_rows if strip_rows else 0.0
    density = 100.0 * float(settings["PLACE_DENSITY"])
    failures.check("west strip",
                   abs(width / dbu - float(settings["WEST_STRIP"])) < 0.1 and counts["west strip"] > 0
                   and 0.0 < utilization <= density,
                   f"{um(width, dbu)} um wide (flow setting {settings['WEST_STRIP']}), {counts['west strip']} cells, "
                   f"utilization {utilization:.1f}% of its rows with taps, at most the placement density {density:g}%")


def check_top_pins(design, tiles, settings, failures):
    dbu = design["dbu"]
    die = design["die"]
    if tiles is None:
        failures.check("top pins", False, "no valid tile floorplan, so the pin sides are not judged")
        return

    # Find each pin's die edges
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    edges = {}
    for name, pin in signal.items():
        if not pin["boxes"]:
            continue
        box = (min(shape[0] for _, shape in pin["boxes"]), min(shape[1] for _, shape in pin["boxes"]),
               max(shape[2] for _, shape in pin["boxes"]), max(shape[3] for _, shape in pin["boxes"]))
        sides = {side for side, touches in (("west", box[0] <= die[0]), ("east", box[2] >= die[2]),
                                            ("south", box[1] <= die[1]), ("north", box[3] >= die[3])) if touches}
        edges[name] = (sides, box)

    # Check the west edge
    west = sorted(name for name in signal if WEST_PINS.fullmatch(name))
    drive = {int(DRIVE_PIN.fullmatch(name).group(1)): name for name in signal if DRIVE_PIN.fullmatch(name)}
    unknown = sorted(name for name in signal if name not in west and not DRIVE_PIN.fullmatch(name))
    failures.check("pin names known", not unknown, f"pins of no edge group {unknown[:5]}")
    off = [name for name in west if name not in edges or edges[name][0] != {"west"}]
    failures.check("west edge", bool(west) and not off,
                   f"{len(west) - len(off)} of {len(west)} clock, reset, stream, frame, ring, status and scan pins "
                   f"on the west edge only {off[:5]}")

    # Check drive pins by row
    half = len(tiles) // 2
    for edge, channels in (("north", range(half)), ("south", range(half, len(tiles)))):
        bits = [bit for c in channels for bit in range(c * DRIVE_BITS, (c + 1) * DRIVE_BITS)]
        missing = [bit for bit in bits if drive.get(bit) not in edges]
        present = [(bit, drive[bit]) for bit in bits if drive.get(bit) in edges]
        off = [name for _, name in present if edges[name][0] != {edge}]
        failures.check(f"{edge} edge", not missing and not off,
                       f"{len(present) - len(off)} of {len(bits)} drive_data pins of channels {channels[0]} to "
                       f"{channels[-1]} on the {edge} edge only, missing {missing[:5]}, off {off[:5]}")
        centres = [(edges[name][1][0] + edges[name][1][2]) / 2 for _, name in present]
        failures.check(f"{edge} pin order", not missing and all(a < b for a, b in zip(centres, centres[1:])),
                       f"drive_data[{bits[0]}] to [{bits[-1]}] run west to east, by channel and then by lane")
        astray = [name for bit, name in present
                  if not (tiles[bit // DRIVE_BITS][0] <= edges[name][1][0]
                          and edges[name][1][2] <= tiles[bit // DRIVE_BITS][2])]
        failures.check(f"{edge} pins over their tiles", not missing and not astray,
                       f"{len(present) - len(astray)} of {len(bits)} within the span of their channel's tile "
                       f"{astray[:5]}")

    # Check east edge and layers
    east = sorted(name for name, (sides, _) in edges.items() if "east" in sides)
    failures.check("east edge", not east, f"{len(east)} pins on the east edge {east[:5]}")
    rules = ((west, settings["WEST_PIN_LAYER"]), (sorted(drive.values()), settings["PIN_LAYER"]))
    wrong = [name for names, layer in rules for name in names if set(signal[name]["layers"]) != {layer}]
    failures.check("pin layers by edge", not wrong,
                   f"west pins on {settings['WEST_PIN_LAYER']}, drive pins on {settings['PIN_LAYER']}, "
                   f"wrong: {wrong[:5]}")


def module_instances(paths):
    """Instances of the project's modules in each module of the RTL, as (module, instance) pairs."""
    instance = re.compile(r"\b(dsm_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(")
    children = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            children[module.group(1)] = instance.findall(module.group(2))
    return children


def reset_sync_paths(paths, top):
    children = module_instances(paths)
    found = []
    pending = [(top, "")]
    while pending:
        module, prefix = pending.pop()
        for child, name in children.get(module, []):
            if child == RESET_SYNC_MODULE:
                found.append(prefix + name)
            elif prefix.count(".") < 16:
                pending.append((child, f"{prefix}{name}."))
    return sorted(found)


def check_reset_synchronizers(design, netlist, macros, settings, level, failures):
    paths = reset_sync_paths(settings["VERILOG_FILES"].split(), level)
    plain = {name: component for name, component in design["components"].items()
             if re.match(FLOP_CELLS, component["master"]) and not component["master"].startswith("SDF")}
    members = sorted(name for name in plain if any(name.startswith(path + ".") for path in paths))

    # Excuse reset synchronizer flops
    # Only a flop whose asynchronous pins sit on one reset port or are tied off is excused.
    excused = {}
    faults = []
    for name in members:
        pins = macros[plain[name]["master"]]["pins"]
        sources = {pin: netlist.source(netlist.pin_net.get((name, pin)), BUFFER_CELLS)[0]
                   for pin in ASYNC_PINS if pin in pins}
        on_port = {pin: source[1] for pin, source in sources.items()
                   if source and source[0] == "PIN" and source[1] in RESET_PORTS}
        tied = [pin for pin, source in sources.items()
                if source and source[0] != "PIN" and re.match(r"TIE(HI|LO)", source[1])]
        resets = sorted(set(on_port.values()))
        if len(resets) == 1 and len(on_port) + len(tied) == len(sources):
            excused[name] = (plain[name]["master"], resets[0])
        else:
            faults.append(name)
    listed = ", ".join(f"{name} ({reset})" for name, (_, reset) in excused.items())
    masters = sorted({master for master, _ in excused.values()})
    failures.check("reset synchronizer flops", bool(paths) and bool(excused) and not faults,
                   f"{len(excused)} flops of {', '.join(paths) or 'no ' + RESET_SYNC_MODULE} stay plain, because "
                   f"asynchronous set/reset flops {masters} have no scan twin: {listed}; not excused: {faults[:5]}")
    return excused


def check_tile_scan_enables(design, netlist, settings, failures):
    enable = settings["SCAN_ENABLE_PORT"]
    names = sorted(name for name, component in design["components"].items()
                   if TILE_INSTANCE.match(name) and component["master"] == TILE_MASTER)
    off = [name for name in names
           if netlist.source_port(netlist.pin_net.get((name, enable)), BUFFER_CELLS) != (enable, False)]
    failures.check("tile scan enables", bool(names) and not off,
                   f"{len(names) - len(off)} of {len(names)} tiles on {enable} {off[:5]}")


def tied_low(netlist, net):
    source, inverted = netlist.source(net, BUFFER_CELLS)
    if source is None or source[0] == "PIN":
        return False
    return source[1].startswith("TIEHI" if inverted else "TIELO")


def check_scan(design, netlist, settings, failures, excused=None):
    excused = excused or {}
    flops = {name: component for name, component in design["components"].items()
             if re.match(FLOP_CELLS, component["master"])}
    plain = [name for name, component in flops.items()
             if not component["master"].startswith("SDF") and name not in excused]
    apart = f", {len(excused)} reset synchronizer flops apart" if excused else ""
    failures.check("scan flops", bool(flops) and not plain,
                   f"{len(flops) - len(plain) - len(excused)} of {len(flops)} flops are scan flops{apart} {plain[:5]}")

    enable = settings["SCAN_ENABLE_PORT"]
    scan_cells = [name for name, component in design["components"].items()
                  if re.match(r"(SDF|ICG)", component["master"])]
    pins = {"SDF": "SE", "ICG": "SE"}
    off_enable = []
    for name in scan_cells:
        pin = pins[design["components"][name]["master"][:3]]
        net = netlist.pin_net.get((name, pin))
        if netlist.source_port(net, BUFFER_CELLS) != (enable, False):
            off_enable.append(name)
    failures.check("scan enable", not off_enable,
                   f"{len(scan_cells) - len(off_enable)} of {len(scan_cells)} scan flops and clock gates "
                   f"on {enable} {off_enable[:5]}")

    domains = {}
    for name in flops:
        port, inverted = netlist.source_port(netlist.pin_net.get((name, "CLK")), CLOCK_CELLS)
        domain = f"{port} inverted" if port and inverted else port
        domains[domain] = domains.get(domain, 0) + 1
    print("note: flops by clock " + ", ".join(f"{port}: {count}" for port, count in sorted(domains.items(), key=str)))
    failures.check("flop clocks", None not in domains, f"{domains.get(None, 0)} flops without a clock port")

    driven = [name for name in flops if (name, "SI") in netlist.pin_net]
    if "SCAN_CHAINS" not in settings:
        # Without a chain count the chains must be open, with every scan output held low.
        output = settings["SCAN_OUTPUT_PORT"]
        outputs = sorted(name for name in design["pins"] if re.fullmatch(rf"{output}(\[\d+\])?", name))
        low = [name for name in outputs if tied_low(netlist, design["pins"][name]["net"])]
        failures.check("chains", bool(outputs) and not driven and len(low) == len(outputs),
                       f"no chain count in the flow settings, so the chains are not stitched yet: {len(driven)} scan "
                       f"inputs are driven and {len(low)} of {len(outputs)} {output} pins are tied low")
        return
    chains = int(settings["SCAN_CHAINS"])
    if chains == 0:
        failures.check("chains", not driven,
                       f"flow setting: chains not stitched yet, and {len(driven)} scan inputs are driven")
        return
    stitched = {}
    for index in range(chains):
        port = f"scan_in[{index}]"
        net = design["pins"].get(port, {}).get("net")
        members = []
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            loads = [(instance, pin) for instance, pin in design["nets"].get(net, [])
                     if instance != "PIN" and (instance, pin) != netlist.driver.get(net)]
            scan_loads = [(instance, pin) for instance, pin in loads if pin == "SI" and instance in flops]
            if scan_loads:
                instance = scan_loads[0][0]
                members.append(instance)
                net = netlist.pin_net.get((instance, "QN"))
            elif any(instance == "PIN" for instance, _ in design["nets"].get(net, [])):
                break
            elif len(loads) == 1 or len([1 for instance, _ in loads if re.match(LATCH_CELLS, netlist.master(instance))]) == 1:
                latches = [load for load in loads if re.match(LATCH_CELLS, netlist.master(load[0]))]
                instance = (latches or loads)[0][0]
                outputs = [p for p, info in netlist.macros[netlist.master(instance)]["pins"].items()
                           if info["direction"] == "OUTPUT"]
                net = netlist.pin_net.get((instance, outputs[0])) if outputs else None
            else:
                break
        ends = [pin for instance, pin in design["nets"].get(net, []) if instance == "PIN"]
        stitched[index] = members
        clocks = {netlist.source_port(netlist.pin_net.get((member, "CLK")), CLOCK_CELLS)[0] for member in members}
        failures.check(f"chain {index}", f"scan_out[{index}]" in ends and len(clocks) == 1,
                       f"{len(members)} flops on {sorted(clocks, key=str)}, ends at {ends}")
    covered = sum(len(members) for members in stitched.values())
    failures.check("chain coverage", covered == len(flops), f"{covered} of {len(flops)} flops on a chain")


def covers(spans, low, high):
    reach = low
    for start, end in sorted(spans):
        if start > reach:
            return False
        reach = max(reach, end)
    return reach >= high


def check_reserved_tracks(design, layer_info, macros, failures):
    dbu = design["dbu"]
    die = design["die"]
    layer = RESERVED_LAYER
    direction = layer_info.get(layer, {}).get("direction")
    axis = "X" if direction == "VERTICAL" else "Y"
    tracks = sorted(design["tracks"].get((layer, axis), ()))
    if direction not in ("VERTICAL", "HORIZONTAL") or not tracks or layer not in design["widths"]:
        failures.check(f"{layer} tracks", False, f"no {direction} {layer} tracks in the DEF, or no {layer} in the LEF")
        return
    half = design["widths"][layer] / 2
    low, high = (die[1], die[3]) if axis == "X" else (die[0], die[2])
    length = "height" if axis == "X" else "width"

    # Find fully blocked tracks
    # A blockage that lets supply nets through does not keep the track free of the grid.
    spans = {}
    for blockage in design["blockages"]:
        if blockage["layer"] != layer or blockage["except_pg"]:
            continue
        for box in blockage["rects"]:
            across = (box[0], box[2]) if axis == "X" else (box[1], box[3])
            along = (box[1], box[3]) if axis == "X" else (box[0], box[2])
            first = bisect.bisect_left(tracks, across[0] + half)
            last = bisect.bisect_right(tracks, across[1] - half)
            for index in range(first, last):
                spans.setdefault(index, []).append(along)
    reserved = [index for index in sorted(spans) if covers(spans[index], low, high)]
    count = len(tracks)
    failures.check("reserved share", len(reserved) * RESERVED_STEP >= count,
                   f"{len(reserved)} of {count} {layer} tracks blocked over the full {length} of the die, "
                   f"{len(spans) - len(reserved)} only in part, at least one in {RESERVED_STEP}")

    # Check spread over the outline
    gaps = [second - first for first, second in zip(reserved, reserved[1:])]
    ends = (reserved[0], count - 1 - reserved[-1]) if reserved else (count, count)
    spread = bool(reserved) and max(ends) < RESERVED_STEP and all(gap <= RESERVED_STEP for gap in gaps)
    steps = f"{min(gaps)} to {max(gaps)}" if gaps else "no"
    failures.check("reserved spread", spread,
                   f"reserved tracks {steps} tracks apart, {ends[0]} and {ends[1]} free tracks at the ends, "
                   f"every window of {RESERVED_STEP} tracks holds one")

    # Check shapes on reserved tracks
    centres = [tracks[index] for index in reserved]

    def on_reserved(box):
        start, end = (box[0], box[2]) if axis == "X" else (box[1], box[3])
        position = bisect.bisect_right(centres, start - half)
        return position < len(centres) and centres[position] < end + half

    hits = []
    totals = {"special": 0, "regular": 0, "pin": 0}
    for kind, nets in (("special", design["special_shapes"]), ("regular", design["net_shapes"])):
        for net, shapes in nets.items():
            for shape_layer, box, _ in shapes:
                if shape_layer == layer:
                    totals[kind] += 1
                    if on_reserved(box):
                        hits.append(f"{net} at ( {um(box[0], dbu)} {um(box[1], dbu)} )")
    for name, pin in design["pins"].items():
        for pin_layer, box in pin["boxes"]:
            if pin_layer == layer:
                totals["pin"] += 1
                if on_reserved(box):
                    hits.append(f"pin {name}")
    failures.check("reserved tracks free", not hits,
                   f"{totals['special']} special, {totals['regular']} regular and {totals['pin']} pin shapes on "
                   f"{layer}, {len(hits)} on a reserved track {hits[:3]}")
    masters = sorted({component["master"] for component in design["components"].values()
                      if layer in macros.get(component["master"], {}).get("layers", ())})
    failures.check(f"cells off {layer}", not masters,
                   f"cells and tile views with {layer} shapes: {masters[:5] or 'none'}")


if __name__ == "__main__":
    try:
        main()
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(f"FAIL check could not run: {stop.code}", flush=True)
            sys.exit(1)
        raise
    except Exception as error:
        traceback.print_exc()
        print(f"FAIL check could not run: {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
