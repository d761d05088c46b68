# Tile GDS

import os
import sys

sys.path.insert(0, "flow/lib")
import gds

def_file = os.environ["GDS_DEF"]
layout, top = gds.read_routed_def(def_file)

# Fill the cells from the kit's layouts
drawn = gds.merge_layouts(layout, os.environ["CELL_GDS"].split())

gds.check_masters(def_file, drawn)
gds.copy_pins(layout, top)
gds.drop_unused_cells(layout, top)
gds.write_gds(layout, os.environ["GDS_FILE"])
