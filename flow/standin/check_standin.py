#!/usr/bin/env python3
"""Check of the chip-level stand-in."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("SS", "FF")


class CheckError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"missing or empty file {path}")
    return path.read_text()


def tokens_of(text):
    return re.findall(r'"[^"]*"|[()]|[^\s()]+', text)


# Technology: wire widths of the routing layers and the shapes of the fixed vias
def read_tech(path):
    text = read_text(path)
    widths = {}
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        body = match.group(2)
        if re.search(r"TYPE ROUTING", body):
            width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
            widths[match.group(1)] = round(float(width.group(1)) * 1000)
    vias = {}
    for match in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.S | re.M):
        vias[match.group(1)] = read_via_rects(match.group(2), 1000)
    if not widths or not vias:
        raise CheckError(f"no routing layers or vias in {path}")
    return widths, vias


def read_via_rects(body, scale):
    rects = []
    layer = None
    for line in body.splitlines():
        line = line.strip()
        found = re.match(r"LAYER (\S+)", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if found:
            x1, y1, x2, y2 = (round(float(value) * scale) for value in found.groups())
            rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return rects


# Abstract: outline, pins and M7 obstructions of the macro, in nm from its origin
def read_abstract(path):
    text = read_text(path)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        raise CheckError(f"no SIZE in {path}")
    width, height = (round(float(value) * 1000) for value in size.groups())
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        if "USE SIGNAL" not in match.group(2):
            continue
        rects = read_via_rects(match.group(2), 1000)
        if len(rects) != 1:
            raise CheckError(f"pin {match.group(1)} of the abstract has {len(rects)} shapes")
        pins[match.group(1)] = rects[0]
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not obs:
        raise CheckError(f"no OBS in {path}")
    blocked = {}
    m7 = []
    layer = None
    for line in obs.group(1).splitlines():
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if found:
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in found.groups())
            if layer == "M7":
                m7.append((x1, x2))
            else:
                blocked.setdefault(layer, []).append((x1, y1, x2, y2))
    return width, height, pins, blocked, sorted(m7)


# Reserved tracks: the M7 gaps of the abstract, one track each
def reserved_tracks(width, covers, wire_width):
    gaps = []
    edge = 0
    for low, high in covers + [(width, width)]:
        if low - edge >= wire_width:
            gaps.append((edge, low))
        edge = max(edge, high)
    inner = [gap for gap in gaps if gap[0] > 0 and gap[1] < width]
    if not inner:
        raise CheckError("the abstract has no M7 gap within its outline")
    clearance = (inner[0][1] - inner[0][0]) // 2
    tracks = []
    for low, high in gaps:
        if low == 0:
            tracks.append(high - clearance)
        elif high == width:
            tracks.append(low + clearance)
        else:
            tracks.append((low + high) // 2)
    return tracks


# Routed stand-in: die, macro origin, pins, M7 tracks and the wires of every net
def read_def(path, widths, tech_vias):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units or units.group(1) != "1000":
        raise CheckError(f"{path} is not in units of 1000 a micron")
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    macro = re.search(r"^\s+- u_macro dsm_top \+ (FIXED) \( (-?\d+) (-?\d+) \) N ;", text, re.M)
    track = re.search(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", text, re.M)
    if not die or not macro or not track:
        raise CheckError(f"{path} lacks its die, the macro fixed at R0 or its M7 tracks")
    vias = dict(tech_vias)
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            name = re.match(r"\s*- (\S+)", entry)
            if not name:
                continue
            rects = []
            for found in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                layer = found.group(1)
                x1, y1, x2, y2 = (int(value) for value in found.groups()[1:])
                rects.append((layer, x1, y1, x2, y2))
            if "+ VIARULE" in entry:
                rects = generated_via(entry)
            vias[name.group(1)] = rects
    pins = {}
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";\n") if section else []:
        name = re.match(r"\s*- (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) N", entry)
        if name and layer and place:
            x, y = int(place.group(1)), int(place.group(2))
            x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
            pins[name.group(1)] = (layer.group(1), x + x1, y + y1, x + x2, y + y2)
    nets = {}
    for keyword in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{keyword} \d+ ;\n(.*?)^END {keyword}", text, re.S | re.M)
        if not section:
            raise CheckError(f"{path} has no {keyword} section")
        for entry in re.split(r";\s*\n(?=\s*-|\s*$)", section.group(1)):
            name = re.match(r"\s*- (\S+)", entry)
            if not name:
                continue
            nets[name.group(1)] = parse_net(entry, widths, vias, keyword == "SPECIALNETS")
    return {
        "die": tuple(int(value) for value in die.groups()),
        "macro": (int(macro.group(2)), int(macro.group(3))),
        "track_origin": int(track.group(1)),
        "track_pitch": int(track.group(3)),
        "pins": pins,
        "nets": nets,
    }


def generated_via(entry):
    cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", entry)
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
    spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", entry)
    enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", entry)
    rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
    if not (cut and layers and spacing and enclosure):
        raise CheckError(f"generated via not understood: {entry.strip()[:80]}")
    rows, columns = (int(value) for value in rowcol.groups()) if rowcol else (1, 1)
    cut_x, cut_y = int(cut.group(1)), int(cut.group(2))
    width = columns * cut_x + (columns - 1) * int(spacing.group(1))
    height = rows * cut_y + (rows - 1) * int(spacing.group(2))
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in enclosure.groups())
    rects = [
        (layers.group(1), -width // 2 - bottom_x, -height // 2 - bottom_y, width // 2 + bottom_x, height // 2 + bottom_y),
        (layers.group(3), -width // 2 - top_x, -height // 2 - top_y, width // 2 + top_x, height // 2 + top_y),
    ]
    return rects


def parse_net(entry, widths, vias, special):
    header, _, routing = entry.partition("+ ROUTED")
    terminals = re.findall(r"\( (\S+) (\S+) \)", header)
    shapes = []
    if not routing:
        return {"terminals": terminals, "shapes": shapes}
    for part in re.split(r"\+ ROUTED|\bNEW\b", routing):
        words = tokens_of(part.split("+ USE")[0])
        if not words:
            continue
        layer = words[0]
        index = 1
        width = widths.get(layer)
        if special:
            width = int(words[1])
            index = 2
        points = []
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
            elif word == "RECT":
                x, y = points[-1]
                x1, y1, x2, y2 = (int(value) for value in words[index + 2:index + 6])
                shapes.append(("patch", layer, x + x1, y + y1, x + x2, y + y2))
                index += 7
            elif word in ("+", "SHAPE", "STRIPE", "FOLLOWPIN", "RING", "BLOCKWIRE", "COREWIRE", "IOWIRE",
                          "PADRING", "BLOCKRING", "FILLWIRE", "DRCFILL", "VIRTUAL", "MASK", "TAPER"):
                index += 1
            elif word in vias:
                x, y = points[-1]
                for via_layer, x1, y1, x2, y2 in vias[word]:
                    shapes.append(("via", via_layer, x + x1, y + y1, x + x2, y + y2))
                index += 1
            else:
                raise CheckError(f"routing word not understood: {word} in {part.strip()[:80]}")
        if width is None:
            raise CheckError(f"no width for layer {layer}")
        # A special wire ends flush with its end points, a routed wire half its width beyond them
        half = width // 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            along_x = 0 if special and x1 != x2 else half
            along_y = 0 if special and y1 != y2 else half
            shapes.append(("wire", layer, min(x1, x2) - along_x, min(y1, y2) - along_y, max(x1, x2) + along_x,
                           max(y1, y2) + along_y))
        if special and len(points) == 1 and not any(word in vias for word in words):
            raise CheckError(f"special wire with one point: {part.strip()[:80]}")
    return {"terminals": terminals, "shapes": shapes}


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def inside(a, b):
    return b[0] <= a[0] and a[2] <= b[2] and b[1] <= a[1] and a[3] <= b[3]


def check_layout(args, failures, figures):
    widths, tech_vias = read_tech(args.tech_lef)
    width, height, macro_pins, blocked, m7_covers = read_abstract(args.abstract)
    tracks = reserved_tracks(width, m7_covers, widths["M7"])
    layout = read_def(args.def_file, widths, tech_vias)
    origin_x, origin_y = layout["macro"]
    outline = (origin_x, origin_y, origin_x + width, origin_y + height)
    half = widths["M7"] // 2
    figures["reserved_tracks"] = len(tracks)

    # Reserved tracks: one every third M7 track of the chip, from the macro's first track
    pitch = layout["track_pitch"]
    first = tracks[0] + origin_x
    off_rule = [x for index, x in enumerate(tracks) if x + origin_x != first + 3 * pitch * index]
    if (first - layout["track_origin"]) % pitch != 0 or off_rule:
        failures.append(f"reserved tracks of the abstract are not every third chip M7 track ({len(off_rule)} off)")
    if len(tracks) != args.expected_tracks:
        failures.append(f"{len(tracks)} reserved tracks in the abstract, {args.expected_tracks} expected")

    # Crossing nets: one a reserved track, in M7 on its own track wherever it lies over the macro
    nets = layout["nets"]
    crossing = {name: net for name, net in nets.items() if re.fullmatch(r"cross_\d+", name)}
    if len(crossing) != len(tracks):
        failures.append(f"{len(crossing)} crossing nets for {len(tracks)} reserved tracks")
    off_track = []
    for name, net in sorted(crossing.items(), key=lambda item: int(item[0].split("_")[1])):
        index = int(name.split("_")[1])
        pin = layout["pins"].get(f"cross_in[{index}]")
        if index >= len(tracks) or pin is None:
            off_track.append(f"{name}: no reserved track or south pin")
            continue
        x = tracks[index] + origin_x
        if (pin[1] + pin[3]) // 2 != x:
            off_track.append(f"{name}: south pin at x {(pin[1] + pin[3]) // 2}, track at {x}")
            continue
        span = []
        for kind, layer, x1, y1, x2, y2 in net["shapes"]:
            if not overlaps((x1, y1, x2, y2), outline):
                continue
            if layer != "M7" or kind != "wire" or (x1, x2) != (x - half, x + half):
                off_track.append(f"{name}: {kind} on {layer} at x {x1} to {x2} over the macro, track at {x}")
            else:
                span.append((y1, y2))
        reach = outline[1]
        for y1, y2 in sorted(span):
            if y1 <= reach:
                reach = max(reach, y2)
        if reach < outline[3]:
            off_track.append(f"{name}: no wire on track x {x} from y {reach} to {outline[3]}")
    figures["crossing_nets"] = len(crossing)
    figures["crossing_off_track"] = len(off_track)
    for line in off_track[:20]:
        failures.append(f"crossing net off its track: {line}")
    if len(off_track) > 20:
        failures.append(f"... {len(off_track) - 20} more crossing faults")

    # Blockages: no other chip shape over the macro, but for a wire ending on a pin of its own net
    pins_in_chip = {
        name: (layer, origin_x + x1, origin_y + y1, origin_x + x2, origin_y + y2)
        for name, (layer, x1, y1, x2, y2) in macro_pins.items()
    }
    intrusions = []
    reached = 0
    missed = []
    for name, net in nets.items():
        if name in crossing:
            continue
        own = [pins_in_chip[pin] for inst, pin in net["terminals"] if inst == "u_macro" and pin in pins_in_chip]
        for kind, layer, x1, y1, x2, y2 in net["shapes"]:
            box = (x1, y1, x2, y2)
            if not overlaps(box, outline):
                continue
            if kind == "wire" or kind == "patch":
                part = (max(x1, outline[0]), max(y1, outline[1]), min(x2, outline[2]), min(y2, outline[3]))
                if any(layer == pin[0] and inside(part, pin[1:]) for pin in own):
                    continue
            intrusions.append(f"{name}: {kind} on {layer} at ({x1}, {y1}) to ({x2}, {y2})")
        for pin in own:
            if any(layer == pin[0] and overlaps((x1, y1, x2, y2), pin[1:])
                   for kind, layer, x1, y1, x2, y2 in net["shapes"]):
                reached += 1
            else:
                missed.append(f"{name} at {pin}")
    figures["macro_pins_reached"] = reached
    figures["macro_pins_missed"] = len(missed)
    figures["shapes_over_macro"] = len(intrusions)
    for line in intrusions[:20]:
        failures.append(f"chip shape over the macro: {line}")
    for line in missed[:20]:
        failures.append(f"macro pin not reached at its shape: {line}")
    if reached < args.expected_pins:
        failures.append(f"{reached} macro pins reached, {args.expected_pins} expected")

    # Supplies: chip straps on each M9 pin strap of the macro, at both edges
    for net_name in ("VDD", "VSS"):
        net = nets.get(net_name)
        if net is None:
            failures.append(f"no supply net {net_name}")
            continue
        straps = [shape for shape in net["shapes"] if shape[1] == "M9" and shape[0] == "wire"]
        figures[f"{net_name.lower()}_m9_shapes"] = len(straps)
        if not straps:
            failures.append(f"{net_name} has no M9 strap")
    for line in check_supply_pins(args.abstract, outline, nets):
        failures.append(line)


def check_supply_pins(abstract, outline, nets):
    text = read_text(abstract)
    faults = []
    for net_name in ("VDD", "VSS"):
        match = re.search(rf"^  PIN {net_name}\n(.*?)^  END {net_name}$", text, re.S | re.M)
        if not match:
            faults.append(f"abstract has no supply pin {net_name}")
            continue
        rects = [rect for rect in read_via_rects(match.group(1), 1000) if rect[0] == "M9"]
        columns = [rect for rect in rects if rect[2] == 0 and rect[4] == outline[3] - outline[1]]
        shapes = [shape for shape in nets.get(net_name, {"shapes": []})["shapes"] if shape[1] == "M9"]
        for _, x1, y1, x2, y2 in columns:
            for y in (outline[1], outline[3]):
                edge = (outline[0] + x1, y, outline[0] + x2, y)
                if not any(touches(edge, shape[2:]) and shape[2] <= edge[0] and edge[2] <= shape[4]
                           for shape in shapes):
                    faults.append(f"{net_name} strap at x {edge[0]} has no chip strap at y {y}")
        if not columns:
            faults.append(f"abstract pin {net_name} has no M9 strap over the outline")
    return faults


def check_markers(path, failures, figures):
    # The router writes an empty report when it leaves no marker, so only a missing file is a fault
    if not Path(path).is_file():
        raise CheckError(f"missing router report {path}")
    text = Path(path).read_text()
    markers = len(re.findall(r"^\s*violation type:", text, re.M))
    figures["router_markers"] = markers
    if markers:
        failures.append(f"the router left {markers} markers in {path}")


def check_route_log(path, failures, figures):
    text = read_text(path)
    found = re.search(r"^== router markers (\d+)$", text, re.M)
    if not found or not re.search(r"^== routed in \d+ s$", text, re.M):
        failures.append(f"the route in {path} did not finish")
        return
    figures["router_markers_log"] = int(found.group(1))
    if int(found.group(1)):
        failures.append(f"the router counted {found.group(1)} markers")


def check_timing(path, corner, failures, figures, expected, unbudgeted):
    text = read_text(path)
    lines = text.splitlines()
    if not lines or lines[-1] != "complete":
        failures.append(f"timing summary {path} is incomplete")
        return
    values = {}
    pins = 0
    for line in lines:
        words = line.split()
        if words[0] == "pin":
            pins += 1
            if "unconstrained" in words:
                failures.append(f"{corner}: macro pin {words[1]} is unconstrained")
                continue
            found = re.fullmatch(
                r"pin (\S+) direction (\w+) setup (\S+) hold (\S+) arc \{(.*)\} budget (\S+) chip (\S+) margin (\S+)",
                line)
            if not found:
                raise CheckError(f"line not understood in {path}: {line}")
            name, _, setup, hold, arc, budget, _, margin = found.groups()
            base = re.sub(r"\[\d+\]$", "", name)
            if float(setup) < 0 or (hold == "none" and base not in unbudgeted) or (hold != "none" and float(hold) < 0):
                failures.append(f"{corner}: {name} setup {setup} ps, hold {hold} ps")
            if not re.fullmatch(r"(setup|from) u_macro/(clk|ring_clk)", arc):
                failures.append(f"{corner}: {name} takes no arc of the macro ({arc})")
            if budget == "-":
                if base not in unbudgeted:
                    failures.append(f"{corner}: {name} has no budget in the hand-off constraints")
            elif float(margin) < 0:
                failures.append(f"{corner}: {name} exceeds its budget of {budget} ps by {-float(margin):.1f} ps")
        elif words[0] in ("pins_timed", "pins_through_macro_arcs", "pins_without_hold", "macro_timing_arcs"):
            values[words[0]] = int(words[1])
        elif words[0] in ("worst_setup_ps", "worst_hold_ps"):
            values[words[0]] = float(words[1])
        elif words[0] not in ("corner", "liberty", "tree", "complete"):
            raise CheckError(f"line not understood in {path}: {line}")
    for key in ("pins_timed", "pins_through_macro_arcs", "macro_timing_arcs", "worst_setup_ps", "worst_hold_ps"):
        if key not in values:
            failures.append(f"{corner}: no {key} in {path}")
            return
        figures[f"{corner}_{key}"] = values[key]
    if values["pins_timed"] != expected or pins != expected:
        failures.append(f"{corner}: {values['pins_timed']} of {expected} macro pins timed")
    if values["pins_through_macro_arcs"] != values["pins_timed"]:
        failures.append(f"{corner}: {values['pins_through_macro_arcs']} of {values['pins_timed']} pins timed"
                        " through the macro's arcs")
    if values["macro_timing_arcs"] == 0:
        failures.append(f"{corner}: the macro has no timing arcs")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="stand-in results")
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--tech-lef", required=True)
    # Count the reserved tracks of the frozen outline
    # The top of release 2.0 (477.576 um wide) spans 7,462 M7 tracks, and its floorplan reserves every
    # third, 2,488 in all. Release 1.x (463.752 um) had 2,416.
    parser.add_argument("--expected-tracks", type=int, default=2488)
    parser.add_argument("--expected-pins", type=int, default=144, help="macro pins on chip nets")
    parser.add_argument("--expected-timed", type=int, default=141, help="macro pins with a chip flop")
    parser.add_argument("--unbudgeted", nargs="*", default=["rst_n", "ring_rst_n"],
                        help="ports with a maximum delay instead of a port delay, and no hold check")
    args = parser.parse_args()
    results = Path(args.dir)
    args.def_file = results / "standin.def"
    failures = []
    figures = {}
    try:
        print(f"== stand-in in {results}")
        check_route_log(results / "route.log", failures, figures)
        check_markers(results / "route.drc.rpt", failures, figures)
        check_layout(args, failures, figures)
        for corner in CORNERS:
            try:
                check_timing(results / f"timing_{corner}" / "summary.txt", corner, failures, figures,
                             args.expected_timed, args.unbudgeted)
            except CheckError as error:
                failures.append(f"{corner}: {error}")
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL: stand-in check could not run: {error}")
        return 1
    for key, value in figures.items():
        print(f"== {key}: {value}")
    for line in failures:
        print(f"FAIL: {line}")
    if failures:
        print(f"FAIL: stand-in check, {len(failures)} faults")
        return 1
    print("PASS: stand-in routed clean across the macro and timed at SS and FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
