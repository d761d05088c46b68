#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import os
import re
import sys
import tomllib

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

TILE_INSTANCE = re.compile(r"g_tile\[(\d+)\]\.u_tile$")


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.count += 1


def statements(text):
    """Split LEF or DEF text into statements, one list of words each."""
    text = re.sub(r"#.*", "", text)
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def read_lef(paths):
    layers = []
    macros = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        macro = None
        layer = None
        pin = None
        site = None
        for line in lines:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif site is not None and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and site is not None and len(words) == 2 and words[1] == site:
                site = None
            elif words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer is not None and words[1].startswith("ROUTING"):
                layers.append(layer)
            elif words[0] == "END" and layer is not None and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == "MACRO":
                macro = {"name": words[1], "class": "", "width": 0.0, "height": 0.0, "pins": {}}
                macros[words[1]] = macro
            elif macro is not None and words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro is not None and words[0] == "SIZE":
                macro["width"] = float(words[1])
                macro["height"] = float(words[3])
            elif macro is not None and words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and macro is not None and len(words) == 2 and words[1] == macro["name"]:
                macro = None
    return layers, macros, sites


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "net_layers": set(),
              "rows": [], "blockages": []}
    section = None
    for words in statements(text):
        head = words[0]
        if head == "END" and len(words) >= 2 and words[1] != "DESIGN":
            section = None
            words = words[2:]
            if not words:
                continue
            head = words[0]
        if section is None:
            if head == "UNITS":
                design["dbu"] = int(words[3])
            elif head == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                       "count": int(words[7]), "step": int(words[11])})
            elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "REGIONS", "GROUPS",
                          "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS"):
                section = head
            continue
        if section in ("VIAS", "REGIONS", "GROUPS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS"):
            continue
        if head != "-":
            raise SystemExit(f"{path}: statement not understood in {section}: {' '.join(words[:6])}")
        if section == "COMPONENTS":
            component = {"master": words[2], "placed": False}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    component.update(placed=True, x=int(words[index + 2]), y=int(words[index + 3]),
                                     orient=words[index + 5])
            design["components"][unescape(words[1])] = component
        elif section == "PINS":
            pin = {"net": words[words.index("NET") + 1], "layers": [], "use": "SIGNAL", "direction": ""}
            for index, word in enumerate(words):
                if word == "LAYER":
                    pin["layers"].append(words[index + 1])
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word in ("PLACED", "FIXED"):
                    pin.update(x=int(words[index + 2]), y=int(words[index + 3]), orient=words[index + 5])
            design["pins"][unescape(words[1])] = pin
        elif section == "NETS":
            connections = [(unescape(words[index + 1]), words[index + 2])
                           for index, word in enumerate(words) if word == "("
                           and index + 3 < len(words) and words[index + 3] == ")"]
            design["nets"][unescape(words[1])] = connections
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    design["net_layers"].add(words[index + 1])
        elif section == "SPECIALNETS":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                    design["special_layers"].add(words[index + 1])
        elif section == "BLOCKAGES":
            design["blockages"].append(words)
    for key in ("dbu", "die"):
        if key not in design:
            raise SystemExit(f"{path}: no {key}")
    return design


def unescape(name):
    return name.replace("\\", "")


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

    def source_port(self, net, through):
        """Follow a net back through cells whose names match 'through' to an input port.
        Returns the port, or None, and whether an odd number of inverters lies on the way."""
        seen = set()
        inverted = False
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None, inverted
            instance, pin = driver
            if instance == "PIN":
                return pin, inverted
            master = self.master(instance)
            if not re.match(through, master):
                return None, inverted
            if re.match(r"(INV|CKINV)", master):
                inverted = not inverted
            inputs = [name for name, info in self.macros[master]["pins"].items()
                      if info["direction"] == "INPUT" and info["use"] in ("SIGNAL", "CLOCK")]
            clock_input = "CLK" if "CLK" in inputs else inputs[0]
            net = self.pin_net.get((instance, clock_input))
        return None, inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the utilization")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = {}
    for name in ("CORE_UTILIZATION", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "PIN_LAYER",
                 "SCAN_ENABLE_PORT", "SCAN_CHAINS"):
        if name not in os.environ:
            raise SystemExit(f"flow setting {name} is not set")
        settings[name] = os.environ[name]

    print(f"== reading {args.def_file}", flush=True)
    layers, macros, sites = read_lef(args.lef)
    design = read_def(args.def_file)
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
    synth_cells, synth_area = netlist_area(args.netlist, macros)
    target = float(settings["CORE_UTILIZATION"])
    synth_utilization = 100.0 * synth_area / core_area
    failures.check("utilization target", target == 58.0, f"flow setting {target:g}%, floorplan 58%")
    failures.check("utilization", abs(synth_utilization - target) <= 1.0,
                   f"{synth_area:.1f} um2 of {synth_cells} synthesized cells in {core_width:.3f} x "
                   f"{core_height:.3f} um of core is {synth_utilization:.2f}%")
    placed_area = sum(macros[component["master"]]["width"] * macros[component["master"]]["height"]
                      for component in design["components"].values()
                      if component["master"] in macros
                      and not macros[component["master"]]["class"].startswith("BLOCK"))
    print(f"note: placed cells, taps included, fill {100.0 * placed_area / core_area:.1f}% of the core")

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
        width, height = macro["width"] * dbu, macro["height"] * dbu
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = component["x"], component["y"]
        if x0 < core[0] or y0 < core[1] or x0 + width > core[2] + 0.5 or y0 + height > core[3] + 0.5:
            outside.append(name)
    failures.check("placed", not unplaced, f"{len(unplaced)} of {len(design['components'])} cells unplaced "
                   f"{unplaced[:5]}")
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    failures.check("core margin", min(margins) > 0,
                   "margins " + " ".join(f"{margin / dbu:.3f}" for margin in margins) + " um")
    failures.check("cells in the core", not outside, f"{len(outside)} cells reach into the margin {outside[:5]}")
    hard_blockages = [words for words in design["blockages"] if "PLACEMENT" in words and "SOFT" not in words]
    print(f"note: {len(hard_blockages)} placement blockages")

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

    if args.level == "dsm_tile":
        check_tile_pins(signal_pins, die, dbu, failures)

    print("== orientation", flush=True)
    tiles = {int(TILE_INSTANCE.match(name).group(1)): component
             for name, component in design["components"].items() if TILE_INSTANCE.match(name)}
    if args.level == "dsm_tile":
        row_count = len({row["y"] for row in rows})
        failures.check("rows for mirroring", row_count % 2 == 0 and row_count * row_height == core[3] - core[1],
                       f"{row_count} rows over {core_height:.3f} um")
        failures.check("square tile", abs(core_width - core_height) < 0.06,
                       f"core {core_width:.3f} x {core_height:.3f} um, die {(die[2] - die[0]) / dbu:.3f} x "
                       f"{(die[3] - die[1]) / dbu:.3f} um")
        side_ok = all(pin.get("orient") in ("N", "S") for pin in signal_pins.values())
        failures.check("pins across the mirror axis", side_ok,
                       "every pin faces north or south, so MX keeps the outer and inner edges")
    else:
        check_tile_orientation(tiles, failures)

    print("== scan", flush=True)
    netlist = Netlist(design, macros)
    check_scan(design, netlist, settings, failures)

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
    failures.check("supply pins", supply_pin_layers == [supply_layer] and {"VDD", "VSS"} <= set(supply_pins),
                   f"{sorted(supply_pins)} on {supply_pin_layers}")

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


def check_tile_orientation(tiles, failures):
    count = len(tiles)
    failures.check("tile count", count >= 12 and count % 2 == 0, f"{count} tiles")
    if not count:
        return
    half = count // 2
    wrong = [c for c, tile in tiles.items() if tile.get("orient") != ("N" if c < half else "FS")]
    failures.check("tile orientation", not wrong, f"north row R0 and south row MX, wrong: {wrong}")
    for first, last, name in ((0, half, "north"), (half, count, "south")):
        xs = [tiles[c]["x"] for c in range(first, last) if c in tiles]
        failures.check(f"{name} row order", xs == sorted(xs) and len(set(xs)) == len(xs), "west to east")
    north_y = min(tiles[c]["y"] for c in range(half) if c in tiles)
    south_y = max(tiles[c]["y"] for c in range(half, count) if c in tiles)
    failures.check("rows", north_y > south_y, "the north row lies above the south row")


def check_scan(design, netlist, settings, failures):
    flops = {name: component for name, component in design["components"].items()
             if re.match(r"(DFF|SDF)", component["master"])}
    plain = [name for name, component in flops.items() if component["master"].startswith("DFF")]
    failures.check("scan flops", bool(flops) and not plain,
                   f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops {plain[:5]}")

    enable = settings["SCAN_ENABLE_PORT"]
    scan_cells = [name for name, component in design["components"].items()
                  if re.match(r"(SDF|ICG)", component["master"])]
    pins = {"SDF": "SE", "ICG": "SE"}
    off_enable = []
    for name in scan_cells:
        pin = pins[design["components"][name]["master"][:3]]
        net = netlist.pin_net.get((name, pin))
        if netlist.source_port(net, r"(BUF|HB|INV|CKINV)") != (enable, False):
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

    chains = int(settings["SCAN_CHAINS"])
    driven = [name for name in flops if (name, "SI") in netlist.pin_net]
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


if __name__ == "__main__":
    main()
