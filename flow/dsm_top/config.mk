# Macro top settings

DESIGN_NAME = dsm_top

# The tile is a hardened level, so its RTL stays out and its views stand in for it.
MACROS = dsm_tile
VERILOG_FILES = $(sort $(filter-out rtl/dsm_tile.sv,$(wildcard rtl/*.sv)))
SDC_FILE = constraints/dsm_top.func.sdc
ASAP7_USE_VT = LVT
SC_LEF += $(foreach macro,$(MACROS),build/$(macro)/views/$(macro).lef)
SLOW_LIB_FILES += $(foreach macro,$(MACROS),build/$(macro)/views/$(macro)_slow.lib)
FAST_LIB_FILES += $(foreach macro,$(MACROS),build/$(macro)/views/$(macro)_fast.lib)

# The tile's views come from its routed database, with its clock tree in them.
MACRO_VIEWS_SOURCE = final

# Let synthesis use the flop with an asynchronous set, which the two reset synchronizers need. It has
# no scan twin, so their four flops stay off the scan chains.
NO_SCAN_TWIN_CELLS = DFFHQx4_* DFFLQx4_*

# synthesis
SYNTH_EFFORT = high
SYNTH_LATE_DERATE = 1.10
KEEP_REGISTERS = *tile_run_q* *tile_rst_q* *tile_ring_rst_q* *column_run_q* *reset_column_q*

# floorplan
CORE_MARGIN = 2.5
WEST_STRIP = 30
CHANNEL = 10
MACRO_HALO = 1
PIN_LAYER = M5
WEST_PIN_LAYER = M4
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
TAPCELL_DISTANCE = 25
SCAN_ENABLE_PORT = scan_en
SCAN_OUTPUT_PORT = scan_out
CLOCK_PORTS = clk ring_clk
FLOORPLAN_EXTRA_SCRIPTS = $(addprefix flow/dsm_top/,macros.tcl reserve.tcl pdn.tcl stacks.tcl pins.tcl)

# power grid
MESH_PITCH = 8.75
M9_PITCH = 35

# placement
PLACE_DENSITY = 0.60
PLACE_EXTRA_SCRIPTS = flow/dsm_top/registers.tcl flow/dsm_top/figures.tcl

export WEST_STRIP CHANNEL MACRO_HALO WEST_PIN_LAYER MESH_PITCH M9_PITCH SYNTH_LATE_DERATE
