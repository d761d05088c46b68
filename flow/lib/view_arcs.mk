# Hand-off view arcs against the routed port paths

# The routed paths come from the netlists and parasitics of a sign-off folder, both levels flat, and the
# views from the hand-off folder. Both are read at the same input slew and at the constraints' loads.
VIEW_ARCS_SOURCE ?= build/signoff
VIEW_ARCS_VIEWS ?= $(HANDOFF_DIR)
VIEW_ARCS_DIR ?= build/view-arcs
VIEW_ARCS_REPORT ?= $(VIEW_ARCS_DIR)/view_arcs.rpt
VIEW_ARCS_MODE = func
VIEW_ARCS_CORNERS = slow fast
VIEW_ARCS_SLEW ?= 20
VIEW_ARCS_THREADS ?= 4
VIEW_ARCS_TIMEOUT ?= 1200
VIEW_ARCS_PORTS ?= drive_data[0] drive_data[159] drive_data[160] drive_data[319] status_run status_underrun \
  stream_ready stream_valid stream_data[0] stream_data[31] frame_sync ring_in_valid ring_in_data[15] \
  ring_out_valid ring_out_data[0]
view_arcs_libs = $(foreach vt,$(ASAP7_USE_VT),$(call vt_libs,$(vt),$(1)))

# A sign-off folder holds each level's layout/final.v and parasitics/CORNER.spef, and the flow's own build
# folder one final.v and final.spef a level, from which the views were written.
ifneq ($(wildcard $(VIEW_ARCS_SOURCE)/dsm_top/layout),)
view_arcs_netlist = $(VIEW_ARCS_SOURCE)/$(1)/layout/final.v
view_arcs_spef = $(VIEW_ARCS_SOURCE)/$(1)/parasitics/$(2).spef
else
view_arcs_netlist = $(VIEW_ARCS_SOURCE)/$(1)/final.v
view_arcs_spef = $(VIEW_ARCS_SOURCE)/$(1)/final.spef
endif
.PHONY: view-arcs view-arcs-compare test-view-arcs

# routed paths, one timer run a corner
$(VIEW_ARCS_DIR)/routed_%.rpt: FORCE
	@echo "[$(LEVEL)] routed port paths at $*"
	@mkdir -p $(VIEW_ARCS_DIR)/$*
	@ARCS_CORNER=$* ARCS_MODE=$(VIEW_ARCS_MODE) ARCS_SLEW=$(VIEW_ARCS_SLEW) ARCS_WORK=$(VIEW_ARCS_DIR)/$* \
	  ARCS_REPORT=$@ ARCS_LIB_FILES="$(call view_arcs_libs,$*)" \
	  ARCS_TILE_NETLIST=$(call view_arcs_netlist,dsm_tile) ARCS_TOP_NETLIST=$(call view_arcs_netlist,dsm_top) \
	  ARCS_TILE_SPEF=$(call view_arcs_spef,dsm_tile,$*) ARCS_TOP_SPEF=$(call view_arcs_spef,dsm_top,$*) \
	  ARCS_SDC=constraints/$(DESIGN_NAME).$(VIEW_ARCS_MODE).sdc \
	  ARCS_HANDOFF_SDC=$(VIEW_ARCS_VIEWS)/$(DESIGN_NAME).$(VIEW_ARCS_MODE).sdc \
	  ARCS_PORTS="$(VIEW_ARCS_PORTS)" \
	  timeout $(VIEW_ARCS_TIMEOUT) sta -threads $(VIEW_ARCS_THREADS) -no_splash -exit flow/lib/view_arcs.tcl \
	  > $(VIEW_ARCS_DIR)/$*/run.log 2>&1 || { echo "FAIL: routed port paths at $*, see $(VIEW_ARCS_DIR)/$*/run.log"; exit 1; }
	@grep '^==' $(VIEW_ARCS_DIR)/$*/run.log

# views against the routed paths
VIEW_ARCS_COMPARE = python3 scripts/compare_view_arcs.py --design $(DESIGN_NAME) \
  --sdc $(VIEW_ARCS_VIEWS)/$(DESIGN_NAME).$(VIEW_ARCS_MODE).sdc --ports $(foreach port,$(VIEW_ARCS_PORTS),'$(port)') \
  $(foreach corner,$(VIEW_ARCS_CORNERS),--view $(call corner_tag,$(corner))=$(VIEW_ARCS_VIEWS)/$(DESIGN_NAME)_$(corner).lib \
    --routed $(call corner_tag,$(corner))=$(VIEW_ARCS_DIR)/routed_$(call corner_tag,$(corner)).rpt) \
  --output $(VIEW_ARCS_REPORT)

view-arcs: $(foreach corner,$(VIEW_ARCS_CORNERS),$(VIEW_ARCS_DIR)/routed_$(call corner_tag,$(corner)).rpt)
	@$(VIEW_ARCS_COMPARE)

# the comparison again, on the routed reports already written
view-arcs-compare:
	@$(VIEW_ARCS_COMPARE)

# the comparison against faulty views and reports
test-view-arcs:
	@bash tests/test_view_arcs.sh $(VIEW_ARCS_VIEWS) $(VIEW_ARCS_DIR)
