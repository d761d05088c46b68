# Hand-off views of a routed level

# The views come from HANDOFF_SOURCE_DIR (final.odb, .def, .v and .gds of this level, and its extraction
# final.CORNER.spef) and from
# the hardened levels' own views and netlists under HANDOFF_MACRO_ROOT. Point both at copies to
# build the hand-off without touching the level's own folder.
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR).work
HANDOFF_SOURCE_DIR ?= $(BUILD_DIR)
HANDOFF_MACRO_ROOT ?= build
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
.PHONY: handoff check-handoff

# sources
HANDOFF_SOURCES = $(addprefix $(HANDOFF_SOURCE_DIR)/final.,odb def v gds) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SOURCE_DIR)/final.$(corner).spef)
HANDOFF_CELL_LEF = $(foreach vt,$(ASAP7_USE_VT),$(call vt_lef,$(vt))) \
  $(foreach macro,$(MACROS),$(HANDOFF_MACRO_ROOT)/$(macro)/views/$(macro).lef)
handoff_libs = $(foreach vt,$(ASAP7_USE_VT),$(call vt_libs,$(vt),$(call corner_tag,$(1)))) \
  $(foreach macro,$(MACROS),$(HANDOFF_MACRO_ROOT)/$(macro)/views/$(macro)_$(1).lib)
HANDOFF_MACRO_NETLISTS = $(foreach macro,$(MACROS),$(HANDOFF_MACRO_ROOT)/$(macro)/final.v)
HANDOFF_MACRO_SPEF = $(foreach macro,$(MACROS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_MACRO_ROOT)/$(macro)/final.$(corner).spef))
HANDOFF_ENV = BUILD_DIR=$(HANDOFF_SOURCE_DIR) HANDOFF_SOURCE_DIR=$(HANDOFF_SOURCE_DIR) SC_LEF="$(HANDOFF_CELL_LEF)"

# views
# Each level's parasitics come from its extraction stage, one file a corner. The kit has one extraction
# model, so the three files of a level hold the same parasitics.
HANDOFF_LEF = $(HANDOFF_DIR)/$(DESIGN_NAME).lef
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib)
HANDOFF_SHIFT_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_shift_$(corner).lib)
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN_NAME).$(mode).sdc)
HANDOFF_SPEF = $(foreach level,$(DESIGN_NAME) $(MACROS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level).$(corner).spef))
HANDOFF_FILES = $(HANDOFF_DIR)/$(DESIGN_NAME).gds $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SHIFT_LIBS) $(HANDOFF_DIR)/$(DESIGN_NAME).v \
  $(HANDOFF_SPEF) $(HANDOFF_SDC)
HANDOFF_MANIFEST = $(HANDOFF_DIR)/$(DESIGN_NAME).manifest.md5

handoff: $(HANDOFF_MANIFEST)
	@$(CHECK_HANDOFF)

$(HANDOFF_WORK)/handoff.md5: $(HANDOFF_SOURCES) $(HANDOFF_CELL_LEF) $(HANDOFF_MACRO_NETLISTS) $(HANDOFF_MACRO_SPEF) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs,$(corner))) $(SDC_FILES) flow/lib/views.tcl $(INIT_SCRIPTS) \
  flow/lib/handoff.tcl flow/lib/handoff.mk $(SETTING_FILES) FORCE
	$(call stage_hash,$(PNR_VERSION))

# layout and netlist, as the router wrote them, and the extraction of each level
$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(HANDOFF_WORK)/handoff.md5
	@echo "[$(LEVEL)] hand-off GDS"
	@mkdir -p $(@D)
	@cp $(HANDOFF_SOURCE_DIR)/final.gds $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME).$(corner).spef): $(HANDOFF_DIR)/$(DESIGN_NAME).%.spef: \
  $(HANDOFF_WORK)/handoff.md5
	@echo "[$(LEVEL)] hand-off parasitics at $*"
	@mkdir -p $(@D)
	@cp $(HANDOFF_SOURCE_DIR)/final.$*.spef $@

$(foreach macro,$(MACROS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(macro).$(corner).spef)): \
  $(HANDOFF_DIR)/%.spef: $(HANDOFF_WORK)/handoff.md5
	@echo "[$(LEVEL)] hand-off parasitics of $(basename $*) at $(patsubst .%,%,$(suffix $*))"
	@mkdir -p $(@D)
	@cp $(HANDOFF_MACRO_ROOT)/$(basename $*)/final$(suffix $*).spef $@

# Put the hardened levels' netlists ahead of this level's, so that the file is complete
$(HANDOFF_DIR)/$(DESIGN_NAME).v: $(HANDOFF_WORK)/handoff.md5
	@echo "[$(LEVEL)] hand-off netlist"
	@mkdir -p $(@D)
	@cat $(HANDOFF_MACRO_NETLISTS) $(HANDOFF_SOURCE_DIR)/final.v > $@

# abstract
$(HANDOFF_LEF): $(HANDOFF_WORK)/handoff.md5
	@echo "[$(LEVEL)] hand-off abstract"
	@mkdir -p $(@D) $(HANDOFF_WORK)/abstract
	@rm -f $(HANDOFF_WORK)/abstract/$(@F)
	@$(HANDOFF_ENV) VIEW=abstract VIEWS_SOURCE=final VIEWS_DIR=$(HANDOFF_WORK)/abstract \
	  $(PNR) flow/lib/views.tcl 2>&1 | tee $(HANDOFF_WORK)/abstract.log | $(PROGRESS)
	@cp $(HANDOFF_WORK)/abstract/$(@F) $@

# One session a corner: with two corners loaded, the fast model takes the slow clock-to-output.
# Each corner also gets a folder of its own, because each session writes its copy of the constraints.
# A view stops when its session fell back to the router's parasitics.
handoff_read_extraction = grep -qxF "== reading $(HANDOFF_SOURCE_DIR)/final.$(1).spef" $(2) \
  || { echo "ERROR: $(2) did not read $(HANDOFF_SOURCE_DIR)/final.$(1).spef"; exit 1; }

$(HANDOFF_LIBS): $(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib: $(HANDOFF_WORK)/handoff.md5
	@echo "[$(LEVEL)] hand-off $* timing view"
	@mkdir -p $(@D) $(HANDOFF_WORK)/$*
	@rm -f $(HANDOFF_WORK)/$*/$(@F)
	@$(HANDOFF_ENV) VIEW=$* VIEWS_SOURCE=final VIEWS_DIR=$(HANDOFF_WORK)/$* VIEW_LIB_FILES="$(call handoff_libs,$*)" \
	  $(PNR) flow/lib/views.tcl 2>&1 | tee $(HANDOFF_WORK)/$*.log | $(PROGRESS)
	@$(call handoff_read_extraction,$*,$(HANDOFF_WORK)/$*.log)
	@cp $(HANDOFF_WORK)/$*/$(@F) $@

# Shift views come from the shift constraints with scan_en left free, so they hold the arcs of both modes
$(HANDOFF_SHIFT_LIBS): $(HANDOFF_DIR)/$(DESIGN_NAME)_shift_%.lib: $(HANDOFF_WORK)/handoff.md5
	@echo "[$(LEVEL)] hand-off $* shift timing view"
	@mkdir -p $(@D) $(HANDOFF_WORK)/shift_$*
	@rm -f $(HANDOFF_WORK)/shift_$*/$(@F)
	@$(HANDOFF_ENV) VIEW=$* VIEW_MODE=shift VIEWS_SOURCE=final VIEWS_DIR=$(HANDOFF_WORK)/shift_$* \
	  VIEW_LIB_FILES="$(call handoff_libs,$*)" $(PNR) flow/lib/views.tcl 2>&1 | tee $(HANDOFF_WORK)/shift_$*.log | $(PROGRESS)
	@$(call handoff_read_extraction,$*,$(HANDOFF_WORK)/shift_$*.log)
	@cp $(HANDOFF_WORK)/shift_$*/$(@F) $@

# constraints of each mode, on the slow corner's extraction
$(HANDOFF_DIR)/$(DESIGN_NAME).%.sdc: $(HANDOFF_WORK)/handoff.md5
	@echo "[$(LEVEL)] hand-off $* constraints"
	@mkdir -p $(@D)
	@$(HANDOFF_ENV) HANDOFF_MODE=$* HANDOFF_SDC=$@ HANDOFF_LIB_FILES="$(call handoff_libs,slow)" \
	  $(PNR) flow/lib/handoff.tcl 2>&1 | tee $(HANDOFF_WORK)/sdc_$*.log | $(PROGRESS)

# Drop files of an earlier hand-off, such as release 1.x's single SPEF, so that the folder holds the list
$(HANDOFF_MANIFEST): $(HANDOFF_FILES)
	@echo "[$(LEVEL)] hand-off manifest"
	@for file in $(HANDOFF_DIR)/*; do \
	  case " $(notdir $^) $(@F) " in *" $${file##*/} "*) ;; *) echo "removed $$file"; rm -f $$file ;; esac; \
	done
	@cd $(HANDOFF_DIR) && md5sum $(sort $(notdir $^)) > $(@F).new && mv $(@F).new $(@F)
	@cat $@

# completeness and consistency of the views
CHECK_HANDOFF = echo "[$(LEVEL)] hand-off check" && mkdir -p $(HANDOFF_WORK) && \
  python3 scripts/check_handoff.py --dir $(HANDOFF_DIR) --design $(DESIGN_NAME) --def $(HANDOFF_SOURCE_DIR)/final.def \
  --tech-lef $(TECH_LEF) --lef $(HANDOFF_CELL_LEF) --macros $(MACROS) --extraction $(HANDOFF_CORNERS) 2>&1 | tee $(HANDOFF_WORK)/check_handoff.rpt

check-handoff:
	@$(CHECK_HANDOFF)

# timing of the views alone in a chip-side wrapper, at SS and FF in both modes
HANDOFF_TIMING_DIR ?= $(HANDOFF_WORK)/timing
HANDOFF_TIMING_CORNERS = slow fast
handoff_cell_libs = $(foreach vt,$(ASAP7_USE_VT),$(call vt_libs,$(vt),$(call corner_tag,$(1))))
.PHONY: handoff-timing

handoff-timing: $(HANDOFF_MANIFEST)
	@echo "[$(LEVEL)] hand-off view timing"
	@mkdir -p $(HANDOFF_WORK)
	@python3 scripts/handoff_timing.py --dir $(HANDOFF_DIR) --design $(DESIGN_NAME) --work $(HANDOFF_TIMING_DIR) \
	  --corners $(HANDOFF_TIMING_CORNERS) \
	  $(foreach corner,$(HANDOFF_TIMING_CORNERS),--libs "$(corner)=$(call handoff_cell_libs,$(corner))") \
	  2>&1 | tee $(HANDOFF_WORK)/handoff_timing.rpt

# the check and the view timing against faulty copies of the hand-off
.PHONY: test-handoff
test-handoff: $(HANDOFF_MANIFEST)
	@bash tests/test_handoff.sh $(HANDOFF_DIR) $(HANDOFF_SOURCE_DIR)/final.def $(TECH_LEF) \
	  "$(call handoff_cell_libs,slow)" "$(HANDOFF_CELL_LEF)"
