# Macro top GDS

import os
import sys

sys.path.insert(0, "flow/lib")
import gds

def_file = os.environ["GDS_DEF"]
layout, top = gds.read_routed_def(def_file)

# Fill the cells from the kit's layouts
drawn = gds.merge_layouts(layout, os.environ["CELL_GDS"].split())

# Replace each hardened level's abstract with its own layout
# Merged by name, the abstract's pin and blockage shapes would stay inside the tile.
macro_files = os.environ.get("MACRO_GDS", "").split()
if not macro_files:
    raise RuntimeError("no GDS of a hardened level given in MACRO_GDS")
drawn |= gds.merge_layouts(layout, macro_files, overwrite=True)

gds.check_masters(def_file, drawn)
gds.copy_pins(layout, top)
gds.drop_unused_cells(layout, top)
gds.write_gds(layout, os.environ["GDS_FILE"])
