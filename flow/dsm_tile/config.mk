# Channel tile settings

DESIGN_NAME = dsm_tile

VERILOG_FILES = $(shell python3 flow/lib/rtl_files.py rtl $(DESIGN_NAME))
SDC_FILE = constraints/dsm_tile.func.sdc
ASAP7_USE_VT = LVT

# synthesis
SYNTH_EFFORT = high
SYNTH_LATE_DERATE =
KEEP_REGISTERS = *_run_q* *_rst_q* *tile_run* *tile_rst*

# floorplan
CORE_UTILIZATION = 58
# Frozen core, from the placed cells at 58% (make outline)
CORE_WIDTH = 44.388
CORE_HEIGHT = 44.280
CORE_MARGIN = 1.08
PIN_LAYER = M5
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M5
TAPCELL_DISTANCE = 25
SCAN_ENABLE_PORT = scan_en
SCAN_OUTPUT_PORT = scan_out
SCAN_CHAINS = 0
CLOCK_PORTS = clk ring_clk
FLOORPLAN_EXTRA_SCRIPTS = flow/dsm_tile/pdn.tcl flow/dsm_tile/pins.tcl

# placement
# Spread the cells to 3 points above the placed utilization
# A density well above the utilization leaves the spare area in one hole in the middle of the core,
# which no pin pulls on, and crowds the rest.
PLACE_DENSITY = 0.61
