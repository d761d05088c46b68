# Routed top picture, makes doc/images/dsm_top_routed.png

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
print(f"== drawing {def_file}", flush=True)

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
    components[name.replace("\\", "")] = (master, float(x) / scale, float(y) / scale, w, h)
print(f"== {len(components)} placed components, {unplaced} not placed", flush=True)


# Sort the top's cells by module
def module_of(name):
    if name.startswith("u_broadcast"):
        if ".g_column" in name or "column_" in name or ".tile_" in name:
            return "banks"
        return "broadcast"
    for prefix, module in (("u_ingress", "ingress"), ("u_hb1", "hb1"), ("u_timebase", "timebase"),
                           ("u_commit", "commit"), ("u_ring_head", "ring"), ("u_ring_tail", "ring"),
                           ("u_status", "status"), ("u_core_reset_sync", "status"),
                           ("u_ring_reset_sync", "status")):
        if name.startswith(prefix + "."):
            return module
    if name.startswith("u_"):
        raise RuntimeError(f"no colour for the module of {name}")
    if re.match(r"_\d+_$", name) or name.startswith("remap"):
        return None
    return "buffers"


tiles = {}
labels = {}
for name, (master, x, y, w, h) in components.items():
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    match = re.match(r"g_tile\[(\d+)\]", name)
    if match:
        tiles[int(match.group(1))] = (x, y, w, h)
        continue
    labels[name] = module_of(name)

# Give each unnamed logic cell the module that most of its neighbours have
# Synthesis flattens the top, so only registers and a few instances keep a module name. Nets with more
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
open_cells = [name for name, module in labels.items() if module is None]
for round_index in range(50):
    found = {}
    for name in open_cells:
        votes = Counter(labels[member] for member in neighbours[name] if labels[member])
        if votes:
            found[name] = max(votes.items(), key=lambda vote: (vote[1], vote[0]))[0]
    for name, module in found.items():
        labels[name] = module
    open_cells = [name for name in open_cells if labels[name] is None]
    if not found or not open_cells:
        break
for name in open_cells:
    labels[name] = "logic"
print(f"== {len(labels)} top cells, {len(open_cells)} without a module after {round_index + 1} rounds", flush=True)
for module, count in sorted(Counter(labels.values()).items()):
    print(f"==   {module:10s} {count}", flush=True)
if not tiles:
    raise RuntimeError("no tile placed")

# Read the pins and the M8 and M9 stripes
pins = []
pin_pattern = re.compile(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
for statement in statements["PINS"]:
    if "USE POWER" in statement or "USE GROUND" in statement:
        continue
    match = pin_pattern.search(statement)
    if match:
        pins.append((match.group(1), float(match.group(2)) / scale, float(match.group(3)) / scale))
stripes = []
stripe_pattern = re.compile(r"(M8|M9)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
for statement in statements["SPECIALNETS"]:
    net = statement.split()[1]
    for layer, stripe_width, x1, y1, x2, y2 in stripe_pattern.findall(statement):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        stripes.append((net, layer, float(stripe_width) / scale, float(x1) / scale, float(y1) / scale,
                        float(x2) / scale, float(y2) / scale))
print(f"== {len(pins)} signal pins, {len(stripes)} mesh stripes", flush=True)
if not pins or not stripes:
    raise RuntimeError("no signal pins or no M8 and M9 stripes in the DEF")

# Set up the drawing
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("dsm_top_picture")
floor = layout.create_cell("dsm_top_floor")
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


colours = {
    "ingress": "#d62728",
    "hb1": "#8dbbe0",
    "timebase": "#2ca02c",
    "commit": "#7b3fb5",
    "ring": "#ff7f0e",
    "status": "#17becf",
    "broadcast": "#8c564b",
    "banks": "#d6339a",
    "logic": "#bcbd22",
    "buffers": "#9c9c9c",
}
names = {
    "ingress": "ingress",
    "hb1": "HB1",
    "timebase": "timebase",
    "commit": "commit",
    "ring": "ring head and tail",
    "status": "status and reset",
    "broadcast": "broadcast, west and centre",
    "banks": "column banks",
    "logic": "other logic",
    "buffers": "buffers and clock tree",
    "wire": "signal wires, M4 to M7",
    "mesh_m8": "M8 and M9 mesh",
    "tile": "tile, labelled by channel",
}

# Stack the layers from the bottom up
layer("die", "#fbfbf8", "#303030")
layer("tile", "#e6ebf2", "#6f7f96")
layer("wire", "#dcdcdc")
layer("mesh_m8", "#f8e4d2")
layer("mesh_m9", "#f8e4d2")
for module in colours:
    layer(module, colours[module])
layer("pin", "#303030")
layer("window", "#303030", pattern=1, line=1)
layer("label", "#5d6d88")
layer("note", "#303030")

# Draw the die, tiles and mesh
box("die", die[0], die[1], die[2], die[3])
for index, (x, y, w, h) in sorted(tiles.items()):
    box("tile", x, y, x + w, y + h)
for net, layer_name, stripe_width, x1, y1, x2, y2 in stripes:
    half = stripe_width / 2
    if x1 == x2:
        box("mesh_" + layer_name.lower(), x1 - half, y1, x2 + half, y2)
    else:
        box("mesh_" + layer_name.lower(), x1, y1 - half, x2, y2 + half)

# Draw the top's signal wires above M3, 0.2 um wide
wire_pattern = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)\s+\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)")
wire_count = 0
for statement in statements["NETS"]:
    for layer_name, x1, y1, x2, y2 in wire_pattern.findall(statement):
        if layer_name in ("M1", "M2", "M3"):
            continue
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2 = (float(value) / scale for value in (x1, y1, x2, y2))
        if x1 == x2:
            box("wire", x1 - 0.1, y1, x2 + 0.1, y2)
        else:
            box("wire", x1, y1 - 0.1, x2, y2 + 0.1)
        wire_count += 1
print(f"== {wire_count} wire segments on M4 to M7", flush=True)

# Draw the top's cells by module
for name, module in labels.items():
    master, x, y, w, h = components[name]
    box(module, x, y, x + w, y + h)

# Mark the pins, drawn longer than they are
tick = 2.5
for name, x, y in pins:
    if x <= die[0] + 1:
        box("pin", die[0] - tick, y - 0.25, die[0], y + 0.25)
    elif x >= die[2] - 1:
        box("pin", die[2], y - 0.25, die[2] + tick, y + 0.25)
    elif y >= die[3] - 1:
        box("pin", x - 0.3, die[3], x + 0.3, die[3] + tick)
    else:
        box("pin", x - 0.3, die[1] - tick, x + 0.3, die[1])

# Label each tile with its channel
for index, (x, y, w, h) in sorted(tiles.items()):
    text("label", f"ch {index}", x + w / 2, y + h / 2, 7.0, align="centre")


# Name the west pin groups beside their runs
def pin_group(name):
    base = name.split("[")[0]
    if base in ("clk", "ring_clk", "rst_n", "ring_rst_n"):
        return "clocks, resets"
    if base.startswith("stream_") or base == "frame_sync":
        return "stream"
    for prefix in ("status", "ring_in", "ring_out", "scan"):
        if base.startswith(prefix):
            return prefix
    return base


west = sorted((y, pin_group(name)) for name, x, y in pins if x <= die[0] + 1)
runs = []
for y, group in west:
    if runs and runs[-1][0] == group:
        runs[-1][2] = y
    else:
        runs.append([group, y, y])
note_size = 4.8
for group, low, high in runs:
    box("note", die[0] - tick - 1.2, low - 0.25, die[0] - tick - 0.8, high + 0.25, top)
    text("note", group, die[0] - tick - 2.5, (low + high) / 2, note_size, align="right")

# Name the other edges
middle = (die[1] + die[3]) / 2
north_tiles = sorted(index for index, (x, y, w, h) in tiles.items() if y > middle)
south_tiles = sorted(index for index, (x, y, w, h) in tiles.items() if y < middle)
array_left = min(x for x, y, w, h in tiles.values())
north_pins = [x for name, x, y in pins if y >= die[3] - 1]
south_pins = [x for name, x, y in pins if y <= die[1] + 1]
east_pins = [y for name, x, y in pins if x >= die[2] - 1]
text("note", f"north edge: drive_data of channels {north_tiles[0]} to {north_tiles[-1]} ({len(north_pins)} pins)",
     array_left, die[3] + tick + 4.5, note_size)
text("note", f"south edge: drive_data of channels {south_tiles[0]} to {south_tiles[-1]} ({len(south_pins)} pins)",
     array_left, die[1] - tick - 4.5, note_size)
text("note", f"west edge: {len(west)} pins", die[0] - tick - 2.5, die[3] + tick + 4.5, note_size, align="right")
if not east_pins:
    text("note", "east edge: no pins", die[2] + tick + 3, (die[1] + die[3]) / 2, note_size, align="centre",
         vertical=True)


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
    text("note", title, placed.left, placed.top + 4, note_size)
    return placed


# Enlarge the west strip and the middle channel one column pitch either side of the array's centre
array_right = max(x + w for x, y, w, h in tiles.values())
array_centre = (array_left + array_right) / 2
pitch = (array_right - array_left + tiles[1][0] - tiles[0][0] - tiles[0][2]) / len(north_tiles)
channel_bottom = max(y + h for index, (x, y, w, h) in tiles.items() if index in south_tiles)
channel_top = min(y for index, (x, y, w, h) in tiles.items() if index in north_tiles)
inset_top = die[1] - tick - 20
strip = inset(pya.DBox(die[0], die[1] + 8, array_left + 4, die[3] - 8), 1.6, die[0], inset_top,
              "west strip, 1.6x")
centre = inset(pya.DBox(array_centre - pitch, channel_bottom - 7, array_centre + pitch, channel_top + 7), 3.5,
               strip.right + 22, inset_top, "middle channel at the array's centre, 3.5x")

# Add the legend below the channel window, in rows of aligned columns
entries = list(colours) + ["wire", "mesh_m8", "tile"]
rows = 5
columns = (len(entries) + rows - 1) // rows
column_x = centre.left
for column in range(columns):
    column_width = 0
    for row in range(rows):
        position = column * rows + row
        if position >= len(entries):
            continue
        entry = entries[position]
        y = centre.bottom - 10 - row * 8.5
        box(entry, column_x, y - 2.2, column_x + 4.4, y + 2.2, top)
        column_width = max(column_width, text("note", names[entry], column_x + 6.5, y, note_size))
    column_x += 6.5 + column_width + 12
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
area = top.dbbox().enlarged(3, 3)
width = 1300
height = int(round(width * area.height() / area.width()))
view.save_image_with_options(picture_file, width, height, 0, 2, 0, area, False)

# Name the generator and the DEF in a text chunk after the PNG header
with open(def_file, "rb") as handle:
    digest = hashlib.md5(handle.read()).hexdigest()
comment = f"Comment\0Generated by flow/lib/top_picture.py from {os.path.basename(def_file)} (md5 {digest})"
chunk = b"tEXt" + comment.encode("latin-1")
chunk = struct.pack(">I", len(chunk) - 4) + chunk + struct.pack(">I", zlib.crc32(chunk))
with open(picture_file, "rb") as handle:
    png = handle.read()
if png[12:16] != b"IHDR":
    raise RuntimeError(f"{picture_file} does not start with a PNG header")
with open(picture_file, "wb") as handle:
    handle.write(png[:33] + chunk + png[33:])
print(f"== picture {picture_file}, {width} x {height} pixels, {os.path.getsize(picture_file)} bytes", flush=True)
