# GDS streaming steps

import os
import re

import pya


# Read a routed DEF on the platform's layer map
def read_routed_def(def_file):
    print(f"== streaming {def_file}", flush=True)

    # Give every LEF by its full path
    # The reader takes a relative LEF path, as the technology file gives them, from the DEF's folder.
    # A DEF from elsewhere would lose its vias, and a top without the tile's abstract would get a dummy
    # cell that puts the mirrored south row off its place, each with only a warning.
    technology = pya.Technology()
    technology.load(os.environ["KLAYOUT_TECH"])
    options = technology.load_layout_options
    lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split()
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
    options.lefdef_config.macro_resolution_mode = 1
    layout = pya.Layout()
    layout.read(def_file, options)
    return layout, layout.top_cell()


# Merge cell layouts and name what they draw
def merge_layouts(layout, files, overwrite=False):
    drawn = set()
    load_options = pya.LoadLayoutOptions()
    if overwrite:
        load_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    for path in files:
        print(f"== merging {os.path.basename(path)}", flush=True)
        cells = pya.Layout()
        cells.read(path)
        drawn.update(cell.name for cell in cells.each_cell())
        layout.read(path, load_options)
    return drawn


# Check that every placed master has a layout
def check_masters(def_file, drawn):
    masters = set()
    with open(def_file) as handle:
        in_components = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.add(match.group(1))
    missing = sorted(masters - drawn)
    if not masters or missing:
        raise RuntimeError(f"{len(missing)} of {len(masters)} placed masters have no layout, such as {missing[:5]}")
    print(f"== {len(masters)} placed masters, each with a layout", flush=True)


# Copy the pins onto the drawn metal, which the rule deck reads
def copy_pins(layout, top):
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        metal = layout.layer(info.layer, 0)
        for shape in top.shapes(index).each():
            top.shapes(metal).insert(shape)
            copied += 1
    print(f"== {copied} pin shapes copied to drawn metal", flush=True)


# Drop the kit's cells that nothing places
# Reading the cell libraries brings every cell in, and each unused one would stand as a top cell.
def drop_unused_cells(layout, top):
    unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for index in unused:
        layout.prune_cell(index, -1)
    print(f"== {len(unused)} unused library cells dropped", flush=True)


# Write without timestamps
def write_gds(layout, gds_file):
    save = pya.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(gds_file, save)
    print(f"== wrote {gds_file}, {len(list(layout.each_cell()))} cells", flush=True)
