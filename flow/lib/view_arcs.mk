# Hand-off view arcs against the routed port paths

# The routed paths come from the netlists and parasitics of a sign-off folder, both levels flat, and the
# views from the hand-off folder. Both are read at the same input slew and at the constraints' loads.
VIEW_ARCS_SOURCE ?= build/signoff
VIEW_ARCS_VIEWS ?= $(HANDOFF_DIR)
VIEW_ARCS_DIR ?= build/view-arcs
VIEW_ARCS_REPORT ?= $(VIEW_ARCS_DIR)/view_arcs.rpt
VIEW_ARCS_CORNERS = slow fast
VIEW_ARCS_SLEW ?= 20
VIEW_ARCS_THREADS ?= 4
VIEW_ARCS_TIMEOUT ?= 1200
VIEW_ARCS_PORTS ?= drive_data[0] drive_data[159] drive_data[160] drive_data[319] status_run status_underrun \
  stream_ready stream_valid stream_data[0] stream_data[31] frame_sync ring_in_valid ring_in_data[15] \
  ring_out_valid ring_out_data[0]
VIEW_ARCS_SHIFT_PORTS ?= $(foreach chain,0 1 2 3 4 5 6 7 8 9 10 11 12,scan_in[$(chain)] scan_out[$(chain)])
VIEW_ARCS_SHIFT_NOTE = scan_en is not compared: the constraints hold it by case analysis in both modes and give it no \
  budget, so the routed top has no path from it.
view_arcs_libs = $(foreach vt,$(ASAP7_USE_VT),$(call vt_libs,$(vt),$(1)))

# A sign-off folder holds each level's layout/final.v and parasitics/CORNER.spef, and the flow's own build
# folder one final.v and final.spef a level, from which the views were written. The sign-off folders of
# an ECO are named after its configurations.
VIEW_ARCS_TILE_FOLDER ?= dsm_tile
VIEW_ARCS_TOP_FOLDER ?= dsm_top
view_arcs_folder = $(VIEW_ARCS_SOURCE)/$(if $(filter dsm_tile,$(1)),$(VIEW_ARCS_TILE_FOLDER),$(VIEW_ARCS_TOP_FOLDER))
ifneq ($(wildcard $(call view_arcs_folder,dsm_top)/layout),)
view_arcs_netlist = $(call view_arcs_folder,$(1))/layout/final.v
view_arcs_spef = $(call view_arcs_folder,$(1))/parasitics/$(2).spef
else
view_arcs_netlist = $(call view_arcs_folder,$(1))/final.v
view_arcs_spef = $(call view_arcs_folder,$(1))/final.spef
endif
.PHONY: view-arcs view-arcs-compare test-view-arcs

# routed paths, one timer run a mode and corner
# Mode func keeps the report names routed_CORNER.rpt, and mode shift adds its name.
define view_arcs_routed
	@echo "[$(LEVEL)] routed port paths in mode $(1) at $(2)"
	@mkdir -p $(VIEW_ARCS_DIR)/$(3)
	@ARCS_CORNER=$(2) ARCS_MODE=$(1) ARCS_SLEW=$(VIEW_ARCS_SLEW) ARCS_WORK=$(VIEW_ARCS_DIR)/$(3) \
	  ARCS_REPORT=$@ ARCS_LIB_FILES="$(call view_arcs_libs,$(2))" \
	  ARCS_TILE_NETLIST=$(call view_arcs_netlist,dsm_tile) ARCS_TOP_NETLIST=$(call view_arcs_netlist,dsm_top) \
	  ARCS_TILE_SPEF=$(call view_arcs_spef,dsm_tile,$(2)) ARCS_TOP_SPEF=$(call view_arcs_spef,dsm_top,$(2)) \
	  ARCS_SDC=constraints/$(DESIGN_NAME).$(1).sdc \
	  ARCS_HANDOFF_SDC=$(VIEW_ARCS_VIEWS)/$(DESIGN_NAME).$(1).sdc \
	  ARCS_PORTS="$(if $(filter shift,$(1)),$(VIEW_ARCS_SHIFT_PORTS),$(VIEW_ARCS_PORTS))" \
	  timeout $(VIEW_ARCS_TIMEOUT) sta -threads $(VIEW_ARCS_THREADS) -no_splash -exit flow/lib/view_arcs.tcl \
	  > $(VIEW_ARCS_DIR)/$(3)/run.log 2>&1 \
	  || { echo "FAIL: routed port paths in mode $(1) at $(2), see $(VIEW_ARCS_DIR)/$(3)/run.log"; exit 1; }
	@grep '^==' $(VIEW_ARCS_DIR)/$(3)/run.log
endef

$(VIEW_ARCS_DIR)/routed_shift_%.rpt: FORCE
	$(call view_arcs_routed,shift,$*,shift_$*)

$(VIEW_ARCS_DIR)/routed_%.rpt: FORCE
	$(call view_arcs_routed,func,$*,$*)

# views against the routed paths, one comparison a mode
# The shift views hold the arcs of both modes, and only the scan ports are compared against them.
VIEW_ARCS_FUNC_REPORT = $(VIEW_ARCS_DIR)/view_arcs_func.rpt
VIEW_ARCS_SHIFT_REPORT = $(VIEW_ARCS_DIR)/view_arcs_shift.rpt
view_arcs_compare = python3 scripts/compare_view_arcs.py --design $(DESIGN_NAME) --mode $(1) \
  --sdc $(VIEW_ARCS_VIEWS)/$(DESIGN_NAME).$(1).sdc --ports $(foreach port,$(2),'$(port)') \
  $(foreach corner,$(VIEW_ARCS_CORNERS),--view $(call corner_tag,$(corner))=$(VIEW_ARCS_VIEWS)/$(DESIGN_NAME)$(3)_$(corner).lib \
    --routed $(call corner_tag,$(corner))=$(VIEW_ARCS_DIR)/routed$(3)_$(call corner_tag,$(corner)).rpt) \
  $(4) --output $(5)
VIEW_ARCS_COMPARE = status=0; \
  $(call view_arcs_compare,func,$(VIEW_ARCS_PORTS),,,$(VIEW_ARCS_FUNC_REPORT)) || status=1; \
  $(call view_arcs_compare,shift,$(VIEW_ARCS_SHIFT_PORTS),_shift,--note '$(VIEW_ARCS_SHIFT_NOTE)',$(VIEW_ARCS_SHIFT_REPORT)) \
    || status=1; \
  cat $(VIEW_ARCS_FUNC_REPORT) $(VIEW_ARCS_SHIFT_REPORT) > $(VIEW_ARCS_REPORT) || status=1; \
  if [ $$status -ne 0 ]; then echo "FAIL: view arcs, see $(VIEW_ARCS_REPORT)"; exit 1; fi; \
  echo "PASS: view arcs in modes func and shift, see $(VIEW_ARCS_REPORT)"

view-arcs: $(foreach corner,$(VIEW_ARCS_CORNERS),$(VIEW_ARCS_DIR)/routed_$(call corner_tag,$(corner)).rpt \
  $(VIEW_ARCS_DIR)/routed_shift_$(call corner_tag,$(corner)).rpt)
	@$(VIEW_ARCS_COMPARE)

# the comparison again, on the routed reports already written
view-arcs-compare:
	@$(VIEW_ARCS_COMPARE)

# the comparison against faulty views and reports
test-view-arcs:
	@bash tests/test_view_arcs.sh $(VIEW_ARCS_VIEWS) $(VIEW_ARCS_DIR)
