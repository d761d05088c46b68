# Layout picture of a level

import hashlib
import os
import re
import struct
import zlib
from collections import Counter, defaultdict

import pya

def_file = os.environ["PICTURE_DEF"]
picture_file = os.environ["PICTURE_FILE"]
lef_files = os.environ["PICTURE_LEF"].split()
level = os.environ["PICTURE_LEVEL"]
print(f"== drawing {def_file} as {level}", flush=True)

# Units of each level by instance name, first match wins, in the order of the legend
# A name that only synthesis gave (None) takes the unit of its neighbours. An RTL instance that no rule
# names stops the picture, so that a new unit is never drawn as a buffer.
UNITS = {
    "dsm_top": [
        (r"u_ingress\.", "ingress", "ingress", "#d62728"),
        (r"u_hb1\.", "hb1", "HB1", "#8dbbe0"),
        (r"u_timebase\.", "timebase", "timebase", "#2ca02c"),
        (r"u_commit\.", "commit", "commit", "#7b3fb5"),
        (r"u_ring_(head|tail)\.", "ring", "ring head and tail", "#ff7f0e"),
        (r"u_(status|core_reset_sync|ring_reset_sync)\.", "status", "status and reset", "#17becf"),
        (r"u_broadcast.*(\.g_column|column_|\.tile_)", "banks", "column banks", "#d6339a"),
        (r"u_broadcast", "broadcast", "broadcast, west and centre", "#8c564b"),
        (r"scan_(in_buffer|in_repeater|lockup)", "scan", "scan repeaters and lockups", "#1a1a1a"),
    ],
    "dsm_tile": [
        (r"u_weight\.", "weight", "weight multiply", "#d62728"),
        (r"u_hb2_", "hb2", "HB2", "#8dbbe0"),
        (r"u_hb3_", "hb3", "HB3", "#2b6cb0"),
        (r"u_hb4\.", "hb4", "HB4", "#2ca02c"),
        (r"u_upconvert\.", "upconvert", "upconversion", "#bcbd22"),
        (r"u_modulator\.", "modulator", "modulator", "#7b3fb5"),
        (r"u_ring\.", "ring", "ring node", "#ff7f0e"),
        (r"u_\w+_gate", "gates", "clock gates", "#17becf"),
        (r"(drive_data|mute_stages|active_mute|phase|overload)\W", "drive", "drive, mute and overload",
         "#8c564b"),
        (r"scan_(in_buffer|lockup)", "scan", "scan buffers and lockups", "#1a1a1a"),
    ],
}
if level not in UNITS:
    raise RuntimeError(f"no units for level {level}")
rules = [(re.compile(pattern), unit) for pattern, unit, name, colour in UNITS[level]]
colours = {unit: colour for pattern, unit, name, colour in UNITS[level]}
names = {unit: name for pattern, unit, name, colour in UNITS[level]}
colours.update({"logic": "#e6d34a", "buffers": "#9c9c9c"})
names.update({"logic": "other logic", "buffers": "buffers and clock tree"})

# Mesh, wires and scale of each level
# The top draws its M8 and M9 mesh and wires 0.2 um wide, the tile its M5 straps and thinner wires.
if level == "dsm_top":
    mesh_layers = ("M8", "M9")
    wire_layers = ("M4", "M5", "M6", "M7")
    wire_width = 0.2
    names.update({"wire": "signal wires, M4 to M7", "mesh": "M8 and M9 mesh", "tile": "tile, labelled by channel"})
else:
    mesh_layers = ("M5",)
    wire_layers = ("M4", "M5")
    wire_width = 0.03
    names.update({"wire": "signal wires, M4 and M5", "mesh": "M5 supply straps"})

# Read the master sizes
sizes = {}
for path in lef_files:
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
if not sizes:
    raise RuntimeError("no master sizes found in PICTURE_LEF")

# Read the DEF statements that the picture needs
statements = defaultdict(list)
section = None
scale = None
die = None
with open(def_file) as handle:
    pending = ""
    for line in handle:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(word) for word in words[2:4] + words[6:8]]
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        pending += line
        if line.rstrip().endswith(";"):
            statements[section].append(pending)
            pending = ""
if scale is None or die is None:
    raise RuntimeError(f"no UNITS or DIEAREA in {def_file}")
die = [value / scale for value in die]

# Sizes of text, ticks and wires follow the die, so that both levels come out alike
unit = max(die[2] - die[0], die[3] - die[1]) / 470.0

# Place the components
component_pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
components = {}
unplaced = 0
for statement in statements["COMPONENTS"]:
    match = component_pattern.search(statement)
    if not match:
        unplaced += 1
        continue
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        raise RuntimeError(f"no LEF size for {master} of {name}")
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    components[name.replace("\\", "")] = (master, float(x) / scale, float(y) / scale, w, h, orient)
print(f"== {len(components)} placed components, {unplaced} not placed", flush=True)


def unit_of(name):
    for pattern, unit_name in rules:
        if pattern.match(name):
            return unit_name
    if name.startswith("u_"):
        raise RuntimeError(f"no colour for the unit of {name}")
    if re.match(r"_\d+_$", name) or name.startswith("remap"):
        return None
    return "buffers"


# Sort the cells by unit and find the tiles
tiles = {}
labels = {}
for name, (master, x, y, w, h, orient) in components.items():
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    match = re.match(r"g_tile\[(\d+)\]\.u_tile$", name)
    if match:
        tiles[int(match.group(1))] = (x, y, w, h, orient)
        continue
    labels[name] = unit_of(name)
if level == "dsm_top" and not tiles:
    raise RuntimeError("no tile placed")

# Give each unnamed logic cell the unit that most of its neighbours have
# Synthesis flattens the level, so only registers and a few instances keep a unit name. Nets with more
# than 12 cells (clocks, resets, scan enable) are left out, and a tie goes to the name that sorts last,
# so that every run draws the same picture.
neighbours = defaultdict(set)
for statement in statements["NETS"]:
    head = statement.split("+", 1)[0]
    members = [name.replace("\\", "") for name, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    members = [name for name in members if labels.get(name, "buffers") != "buffers"]
    if len(members) > 12:
        continue
    for name in members:
        neighbours[name].update(member for member in members if member != name)
open_cells = [name for name, unit_name in labels.items() if unit_name is None]
for round_index in range(50):
    found = {}
    for name in open_cells:
        votes = Counter(labels[member] for member in neighbours[name] if labels[member])
        if votes:
            found[name] = max(votes.items(), key=lambda vote: (vote[1], vote[0]))[0]
    for name, unit_name in found.items():
        labels[name] = unit_name
    open_cells = [name for name in open_cells if labels[name] is None]
    if not found or not open_cells:
        break
for name in open_cells:
    labels[name] = "logic"
print(f"== {len(labels)} cells, {len(open_cells)} without a unit after {round_index + 1} rounds", flush=True)
for unit_name, count in sorted(Counter(labels.values()).items()):
    print(f"==   {unit_name:10s} {count}", flush=True)

# Read the pins and the supply stripes
pins = []
pin_pattern = re.compile(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
for statement in statements["PINS"]:
    if "USE POWER" in statement or "USE GROUND" in statement:
        continue
    match = pin_pattern.search(statement)
    if match:
        pins.append((match.group(1), float(match.group(2)) / scale, float(match.group(3)) / scale))
stripes = []
stripe_pattern = re.compile(r"(M\d)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
for statement in statements["SPECIALNETS"]:
    for layer_name, stripe_width, x1, y1, x2, y2 in stripe_pattern.findall(statement):
        if layer_name not in mesh_layers:
            continue
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        stripes.append((float(stripe_width) / scale, float(x1) / scale, float(y1) / scale, float(x2) / scale,
                        float(y2) / scale))
print(f"== {len(pins)} signal pins, {len(stripes)} stripes on {' and '.join(mesh_layers)}", flush=True)
if not pins or not stripes:
    raise RuntimeError(f"no signal pins or no stripes on {' and '.join(mesh_layers)} in the DEF")

# Set up the drawing
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(f"{level}_picture")
floor = layout.create_cell(f"{level}_floor")
top.insert(pya.CellInstArray(floor.cell_index(), pya.Trans()))
styles = {}


def layer(name, fill, frame=None, pattern=0, line=1):
    number = len(styles) + 1
    styles[name] = (layout.layer(number, 0), number, fill, frame or fill, pattern, line)


def box(name, x1, y1, x2, y2, cell=None):
    shape = pya.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    (cell or floor).shapes(styles[name][0]).insert(shape)


def text(name, string, x, y, size, align="left", vertical=False):
    region = pya.TextGenerator.default_generator().text(string, layout.dbu, size / 0.7)
    bbox = region.bbox()
    shift = {"left": 0, "centre": bbox.width() / 2, "right": bbox.width()}[align]
    region.transform(pya.Trans(int(-shift), int(-bbox.height() / 2)))
    if vertical:
        region.transform(pya.Trans(pya.Trans.R90))
    region.transform(pya.Trans(int(x / layout.dbu), int(y / layout.dbu)))
    top.shapes(styles[name][0]).insert(region)
    return bbox.width() * layout.dbu


# Stack the layers from the bottom up
layer("die", "#fbfbf8", "#303030")
layer("tile", "#e6ebf2", "#6f7f96")
layer("wire", "#dcdcdc")
layer("mesh", "#f8e4d2")
for unit_name in colours:
    layer(unit_name, colours[unit_name])
layer("pin", "#303030")
layer("window", "#303030", pattern=1, line=1)
layer("label", "#5d6d88")
layer("note", "#303030")

# Draw the die, tiles and supply stripes
box("die", die[0], die[1], die[2], die[3])
for index, (x, y, w, h, orient) in sorted(tiles.items()):
    box("tile", x, y, x + w, y + h)
for stripe_width, x1, y1, x2, y2 in stripes:
    half = stripe_width / 2
    if x1 == x2:
        box("mesh", x1 - half, y1, x2 + half, y2)
    else:
        box("mesh", x1, y1 - half, x2, y2 + half)

# Draw the signal wires of the level's upper layers
wire_pattern = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)\s+\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)")
wire_count = 0
half = wire_width / 2
for statement in statements["NETS"]:
    for layer_name, x1, y1, x2, y2 in wire_pattern.findall(statement):
        if layer_name not in wire_layers:
            continue
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2 = (float(value) / scale for value in (x1, y1, x2, y2))
        if x1 == x2:
            box("wire", x1 - half, y1, x2 + half, y2)
        else:
            box("wire", x1, y1 - half, x2, y2 + half)
        wire_count += 1
print(f"== {wire_count} wire segments on {', '.join(wire_layers)}", flush=True)

# Draw the cells by unit
for name, unit_name in labels.items():
    master, x, y, w, h, orient = components[name]
    box(unit_name, x, y, x + w, y + h)

# Mark the pins, drawn longer than they are
tick = 2.5 * unit
for name, x, y in pins:
    if x <= die[0] + 1 * unit:
        box("pin", die[0] - tick, y - 0.25 * unit, die[0], y + 0.25 * unit)
    elif x >= die[2] - 1 * unit:
        box("pin", die[2], y - 0.25 * unit, die[2] + tick, y + 0.25 * unit)
    elif y >= die[3] - 1 * unit:
        box("pin", x - 0.3 * unit, die[3], x + 0.3 * unit, die[3] + tick)
    else:
        box("pin", x - 0.3 * unit, die[1] - tick, x + 0.3 * unit, die[1])

# Label each tile with its channel, upright whatever the tile's orientation
for index, (x, y, w, h, orient) in sorted(tiles.items()):
    text("label", f"ch {index}", x + w / 2, y + h / 2, 7.0 * unit, align="centre")


# Name the pin groups
def pin_group(name):
    base = name.split("[")[0]
    if level == "dsm_top":
        if base in ("clk", "ring_clk", "rst_n", "ring_rst_n"):
            return "clocks, resets"
        if base.startswith("stream_") or base == "frame_sync":
            return "stream"
        for prefix in ("status", "ring_in", "ring_out", "scan"):
            if base.startswith(prefix):
                return prefix
        return base
    if base in ("clk", "ring_clk"):
        return "clocks"
    if base in ("bcast_commit", "bcast_strobe"):
        return "commit"
    if base in ("tile_run", "tile_rst"):
        return "run"
    if base == "tile_ring_rst":
        return "ring reset"
    for prefix in ("ring_in", "ring_out", "scan"):
        if base.startswith(prefix):
            return prefix
    return base


# Merge neighbouring pins of one group into runs along an edge
def runs_of(positions):
    runs = []
    for position, group in sorted(positions):
        if runs and runs[-1][0] == group:
            runs[-1][2] = position
        else:
            runs.append([group, position, position])
    return runs


note_size = 4.8 * unit
west = [(y, pin_group(name)) for name, x, y in pins if x <= die[0] + 1 * unit]
for group, low, high in runs_of(west):
    box("note", die[0] - tick - 1.2 * unit, low - 0.25 * unit, die[0] - tick - 0.8 * unit, high + 0.25 * unit, top)
    text("note", group, die[0] - tick - 2.5 * unit, (low + high) / 2, note_size, align="right")

# Name the south runs in staggered rows, each under the bar of its run, so that short runs stay apart
south = [(x, pin_group(name)) for name, x, y in pins if y <= die[1] + 1 * unit]
south_runs = runs_of(south) if level == "dsm_tile" else []
row_ends = []
row_step = note_size * 1.6
for group, low, high in south_runs:
    bar = die[1] - tick - 1.0 * unit
    box("note", low - 0.25 * unit, bar - 0.2 * unit, high + 0.25 * unit, bar + 0.2 * unit, top)
    width = len(group) * note_size * 0.75
    left = (low + high) / 2 - width / 2
    row = 0
    while row < len(row_ends) and row_ends[row] > left - note_size:
        row += 1
    if row == len(row_ends):
        row_ends.append(0)
    row_ends[row] = left + width
    y = bar - note_size - row * row_step
    if row:
        box("note", (low + high) / 2 - 0.1 * unit, y + note_size * 0.6, (low + high) / 2 + 0.1 * unit, bar, top)
    text("note", group, (low + high) / 2, y, note_size, align="centre")
south_bottom = die[1] - tick - 1.0 * unit - note_size - max(len(row_ends) - 1, 0) * row_step

# Name the other edges
middle = (die[1] + die[3]) / 2
north_pins = [x for name, x, y in pins if y >= die[3] - 1 * unit]
south_pins = [x for name, x, y in pins if y <= die[1] + 1 * unit]
east_pins = [y for name, x, y in pins if x >= die[2] - 1 * unit]
if level == "dsm_top":
    north_tiles = sorted(index for index, (x, y, w, h, orient) in tiles.items() if y > middle)
    south_tiles = sorted(index for index, (x, y, w, h, orient) in tiles.items() if y < middle)
    array_left = min(x for x, y, w, h, orient in tiles.values())
    text("note", f"north edge: drive_data of channels {north_tiles[0]} to {north_tiles[-1]} ({len(north_pins)} pins)",
         array_left, die[3] + tick + 4.5 * unit, note_size)
    text("note", f"south edge: drive_data of channels {south_tiles[0]} to {south_tiles[-1]} ({len(south_pins)} pins)",
         array_left, die[1] - tick - 4.5 * unit, note_size)
    text("note", f"west edge: {len(west)} pins", die[0] - tick - 2.5 * unit, die[3] + tick + 4.5 * unit, note_size,
         align="right")
else:
    north_groups = sorted({pin_group(name) for name, x, y in pins if y >= die[3] - 1 * unit})
    text("note", f"north edge, outer: {', '.join(north_groups)} ({len(north_pins)} pins)", die[0],
         die[3] + tick + 4.5 * unit, note_size)
    text("note", f"south edge, inner: {len(south_pins)} pins", die[0], south_bottom - row_step, note_size)
if not east_pins:
    text("note", "east edge: no pins", die[2] + tick + 3 * unit, middle, note_size, align="centre", vertical=True)
if not west:
    text("note", "west edge: no pins", die[0] - tick - 3 * unit, middle, note_size, align="centre", vertical=True)


# Copy a window of the floor, enlarged, to a place below the die, and frame both
def inset(window, magnification, left, top_y, title):
    move = pya.DCplxTrans(magnification, 0, False, left - window.left * magnification,
                          top_y - window.top * magnification)
    clip = pya.Region(window.to_itype(layout.dbu))
    for name in styles:
        if name in ("label", "note", "window"):
            continue
        shapes = pya.Region(floor.begin_shapes_rec(styles[name][0])) & clip
        shapes.transform(move.to_itrans(layout.dbu))
        top.shapes(styles[name][0]).insert(shapes)
    box("window", window.left, window.bottom, window.right, window.top, top)
    placed = move * window
    box("window", placed.left, placed.bottom, placed.right, placed.top, top)
    text("note", title, placed.left, placed.top + 4 * unit, note_size)
    return placed


# Enlarge the top's west strip and its middle channel one column pitch either side of the array's centre
if level == "dsm_top":
    array_right = max(x + w for x, y, w, h, orient in tiles.values())
    array_centre = (array_left + array_right) / 2
    pitch = (array_right - array_left + tiles[1][0] - tiles[0][0] - tiles[0][2]) / len(north_tiles)
    channel_bottom = max(y + h for index, (x, y, w, h, orient) in tiles.items() if index in south_tiles)
    channel_top = min(y for index, (x, y, w, h, orient) in tiles.items() if index in north_tiles)
    inset_top = die[1] - tick - 20
    strip = inset(pya.DBox(die[0], die[1] + 8, array_left + 4, die[3] - 8), 1.6, die[0], inset_top,
                  "west strip, 1.6x")
    centre = inset(pya.DBox(array_centre - pitch, channel_bottom - 7, array_centre + pitch, channel_top + 7), 3.5,
                   strip.right + 22, inset_top, "middle channel at the array's centre, 3.5x")
    legend_left, legend_top = centre.left, centre.bottom - 10
    entries = list(colours) + ["wire", "mesh", "tile"]
else:
    legend_left, legend_top = die[2] + tick + 12 * unit, die[3] - 4 * unit
    entries = list(colours) + ["wire", "mesh"]

# Add the legend in rows of aligned columns, with the units that have cells
drawn = set(labels.values()) | ({"wire"} if wire_count else set())
entries = [entry for entry in entries if entry not in colours and entry != "wire" or entry in drawn]
rows = 5 if level == "dsm_top" else len(entries)
columns = (len(entries) + rows - 1) // rows
column_x = legend_left
for column in range(columns):
    column_width = 0
    for row in range(rows):
        position = column * rows + row
        if position >= len(entries):
            continue
        entry = entries[position]
        y = legend_top - row * 8.5 * unit
        box(entry, column_x, y - 2.2 * unit, column_x + 4.4 * unit, y + 2.2 * unit, top)
        column_width = max(column_width, text("note", names[entry], column_x + 6.5 * unit, y, note_size))
    column_x += 6.5 * unit + column_width + 12 * unit
print(f"== legend ends at x = {column_x:.1f} um", flush=True)

# Render the picture
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, (index, number, fill, frame, pattern, line) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = line
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
area = top.dbbox().enlarged(3 * unit, 3 * unit)
width = 1300
height = int(round(width * area.height() / area.width()))
view.save_image_with_options(picture_file, width, height, 0, 2, 0, area, False)

# Name the generator and the DEF in a text chunk after the PNG header
with open(def_file, "rb") as handle:
    digest = hashlib.md5(handle.read()).hexdigest()
comment = f"Comment\0Generated by flow/lib/layout_picture.py from {os.path.basename(def_file)} (md5 {digest})"
chunk = b"tEXt" + comment.encode("latin-1")
chunk = struct.pack(">I", len(chunk) - 4) + chunk + struct.pack(">I", zlib.crc32(chunk))
with open(picture_file, "rb") as handle:
    png = handle.read()
if png[12:16] != b"IHDR":
    raise RuntimeError(f"{picture_file} does not start with a PNG header")
with open(picture_file, "wb") as handle:
    handle.write(png[:33] + chunk + png[33:])
print(f"== picture {picture_file}, {width} x {height} pixels, {os.path.getsize(picture_file)} bytes", flush=True)
