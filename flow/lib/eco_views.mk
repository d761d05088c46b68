# ECO extraction and views

# Read after flow/lib/eco.mk. The release writes its timing views from the router's own parasitics,
# which sign-off's extraction finds up to 10 ps slower on some port paths. The ECO extracts each
# final layout again as sign-off does, and writes its timing views and hand-off from that extraction.
include tools/extract.mk
ECO_CORNERS = slow typical fast
ECO_MODES = func shift
.PHONY: eco-extract eco-timing-views eco-macro-views eco-handoff eco-check-handoff

# extraction, one file a corner
# The kit has one extraction model, so the three files hold the same parasitics. The router's own
# extraction ignores the cut resistances, so EXTRACT (tools/extract.mk) runs this stage.
ECO_SPEF = $(foreach corner,$(ECO_CORNERS),$(ECO_DIR)/final.$(corner).spef)
EXTRACT_LEF = $(TECH_LEF) $(ECO_SC_LEF)
EXTRACT_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

eco-extract: $(ECO_SPEF)

$(ECO_DIR)/extract.md5: $(ECO_DIR)/final.def $(EXTRACT_LEF) $(EXTRACT_RULES) flow/lib/extract.tcl flow/lib/eco_views.mk tools/extract.mk \
  $(SETTING_FILES) FORCE
	$(call stage_hash,$(EXTRACT_VERSION))

$(ECO_SPEF) &: $(ECO_DIR)/extract.md5
	@echo "[$(LEVEL)] ECO extraction"
	@mkdir -p $(ECO_LOGS)
	@$(STAGE_START); EXTRACT_DEF=$(ECO_DIR)/final.def EXTRACT_LEF="$(EXTRACT_LEF)" EXTRACT_RULES=$(EXTRACT_RULES) \
	  EXTRACT_SPEF="$(ECO_SPEF)" $(EXTRACT) flow/lib/extract.tcl 2>&1 | tee $(ECO_LOGS)/extract.log | $(PROGRESS) \
	  && echo "[$(LEVEL)] extraction took $$(($$(date +%s) - start)) s"
	@for spef in $(ECO_SPEF); do \
	  test -s $$spef -a $$spef -nt $< || { echo "ERROR: the extraction did not write $$spef"; exit 1; }; \
	done

# timing views, one session a corner and mode
# The tile's go beside its abstract, for the top, and the top's into its hand-off, for the chip. A
# view of the top reads the tile's view of the same mode and corner.
ECO_HANDOFF_DIR = $(ECO_DIR)/handoff
ifeq ($(MACROS),)
ECO_LIB_DIR = $(ECO_DIR)/views
else
ECO_LIB_DIR = $(ECO_HANDOFF_DIR)
endif
ECO_VIEWS_WORK = $(ECO_DIR)/views.work
eco_view_name = $(1)$(if $(filter shift,$(2)),_shift)
eco_view_libs = $(foreach vt,$(ASAP7_USE_VT),$(call vt_libs,$(vt),$(call corner_tag,$(2)))) \
  $(foreach macro,$(MACROS),$(ECO_MACRO_ROOT)/$(macro)/views/$(call eco_view_name,$(macro),$(1))_$(2).lib)
ECO_FUNC_LIBS = $(foreach corner,$(ECO_CORNERS),$(ECO_LIB_DIR)/$(DESIGN_NAME)_$(corner).lib)
ECO_SHIFT_LIBS = $(foreach corner,$(ECO_CORNERS),$(ECO_LIB_DIR)/$(DESIGN_NAME)_shift_$(corner).lib)

eco-timing-views: $(ECO_FUNC_LIBS) $(ECO_SHIFT_LIBS)

$(ECO_VIEWS_WORK)/views.md5: $(ECO_DIR)/final.odb $(ECO_SPEF) $(TECH_LEF) $(ECO_SC_LEF) $(SDC_FILES) \
  $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(call eco_view_libs,$(mode),$(corner)))) \
  flow/lib/views.tcl $(INIT_SCRIPTS) flow/lib/eco_views.mk $(SETTING_FILES) FORCE
	$(call check_sources)
	$(call stage_hash,$(PNR_VERSION))

# Stop when the session fell back to the router's parasitics
# The view script takes final.CORNER.spef where it exists and else final.spef without a word.
define eco_timing_view
	@echo "[$(LEVEL)] ECO $(1) timing view at $(2)"
	@rm -rf $(ECO_VIEWS_WORK)/$(1)_$(2) && mkdir -p $(ECO_VIEWS_WORK)/$(1)_$(2) $(@D)
	@BUILD_DIR=$(ECO_DIR) SC_LEF="$(ECO_SC_LEF)" VIEW=$(2) VIEW_MODE=$(1) VIEWS_SOURCE=final \
	  VIEWS_DIR=$(ECO_VIEWS_WORK)/$(1)_$(2) VIEW_LIB_FILES="$(call eco_view_libs,$(1),$(2))" \
	  $(PNR) flow/lib/views.tcl 2>&1 | tee $(ECO_VIEWS_WORK)/$(1)_$(2).log | $(PROGRESS)
	@grep -qxF "== reading $(ECO_DIR)/final.$(2).spef" $(ECO_VIEWS_WORK)/$(1)_$(2).log \
	  || { echo "ERROR: the $(1) view at $(2) did not read $(ECO_DIR)/final.$(2).spef"; exit 1; }
	@cp $(ECO_VIEWS_WORK)/$(1)_$(2)/$(@F) $@
endef

$(ECO_FUNC_LIBS): $(ECO_LIB_DIR)/$(DESIGN_NAME)_%.lib: $(ECO_VIEWS_WORK)/views.md5
	$(call eco_timing_view,func,$*)

$(ECO_SHIFT_LIBS): $(ECO_LIB_DIR)/$(DESIGN_NAME)_shift_%.lib: $(ECO_VIEWS_WORK)/views.md5
	$(call eco_timing_view,shift,$*)

# abstract, GDS and timing views of the ECO, for the level that places it
# The release's rules write the abstract. They copy the GDS only when it is newer, so copy it here
# whenever it differs.
eco-macro-views: $(ECO_DIR)/final.gds eco-timing-views
	@$(MAKE) --no-print-directory -f flow/lib/flow.mk LEVEL=$(LEVEL) BUILD_DIR=$(ECO_DIR) VIEWS_SOURCE=final \
	  -o $(ECO_DIR)/final.odb -o $(ECO_DIR)/final.gds $(ECO_DIR)/views/$(DESIGN_NAME).lef
	@cmp -s $(ECO_DIR)/final.gds $(ECO_DIR)/views/$(DESIGN_NAME).gds || cp $(ECO_DIR)/final.gds $(ECO_DIR)/views/$(DESIGN_NAME).gds

# hand-off of the ECO top, in the form of the release's with one SPEF a corner for each level
ifneq ($(MACROS),)
ECO_HANDOFF_WORK = $(ECO_HANDOFF_DIR).work
ECO_MACRO_NETLISTS = $(foreach macro,$(MACROS),$(ECO_MACRO_ROOT)/$(macro)/final.v)
ECO_MACRO_SPEF = $(foreach macro,$(MACROS),$(foreach corner,$(ECO_CORNERS),$(ECO_MACRO_ROOT)/$(macro)/final.$(corner).spef))
ECO_HANDOFF_SPEF = $(foreach corner,$(ECO_CORNERS),$(ECO_HANDOFF_DIR)/$(DESIGN_NAME).$(corner).spef)
ECO_HANDOFF_MACRO_SPEF = $(foreach macro,$(MACROS),$(foreach corner,$(ECO_CORNERS),$(ECO_HANDOFF_DIR)/$(macro).$(corner).spef))
ECO_HANDOFF_SDC = $(foreach mode,$(ECO_MODES),$(ECO_HANDOFF_DIR)/$(DESIGN_NAME).$(mode).sdc)
ECO_HANDOFF_FILES = $(addprefix $(ECO_HANDOFF_DIR)/$(DESIGN_NAME).,gds lef v) $(ECO_HANDOFF_SPEF) $(ECO_HANDOFF_MACRO_SPEF) \
  $(ECO_FUNC_LIBS) $(ECO_SHIFT_LIBS) $(ECO_HANDOFF_SDC)
ECO_HANDOFF_MANIFEST = $(ECO_HANDOFF_DIR)/$(DESIGN_NAME).manifest.md5

$(ECO_HANDOFF_WORK)/eco_handoff.md5: $(addprefix $(ECO_DIR)/final.,odb def v gds) $(ECO_SPEF) $(ECO_MACRO_NETLISTS) \
  $(ECO_MACRO_SPEF) $(TECH_LEF) $(ECO_SC_LEF) $(foreach mode,$(ECO_MODES),$(call eco_view_libs,$(mode),slow)) $(SDC_FILES) \
  flow/lib/views.tcl flow/lib/handoff.tcl $(INIT_SCRIPTS) flow/lib/eco_views.mk $(SETTING_FILES) FORCE
	$(call check_sources)
	$(call stage_hash,$(PNR_VERSION))

# layout, netlists and parasitics
$(ECO_HANDOFF_DIR)/$(DESIGN_NAME).gds: $(ECO_HANDOFF_WORK)/eco_handoff.md5
	@echo "[$(LEVEL)] ECO hand-off GDS"
	@mkdir -p $(@D)
	@cp $(ECO_DIR)/final.gds $@

$(ECO_HANDOFF_DIR)/$(DESIGN_NAME).v: $(ECO_HANDOFF_WORK)/eco_handoff.md5
	@echo "[$(LEVEL)] ECO hand-off netlist"
	@mkdir -p $(@D)
	@cat $(ECO_MACRO_NETLISTS) $(ECO_DIR)/final.v > $@

$(ECO_HANDOFF_SPEF): $(ECO_HANDOFF_DIR)/$(DESIGN_NAME).%.spef: $(ECO_HANDOFF_WORK)/eco_handoff.md5
	@echo "[$(LEVEL)] ECO hand-off parasitics at $*"
	@mkdir -p $(@D)
	@cp $(ECO_DIR)/final.$*.spef $@

$(ECO_HANDOFF_MACRO_SPEF): $(ECO_HANDOFF_DIR)/%.spef: $(ECO_HANDOFF_WORK)/eco_handoff.md5
	@echo "[$(LEVEL)] ECO hand-off parasitics of $(basename $*) at $(patsubst .%,%,$(suffix $*))"
	@mkdir -p $(@D)
	@cp $(ECO_MACRO_ROOT)/$(basename $*)/final$(suffix $*).spef $@

# abstract
$(ECO_HANDOFF_DIR)/$(DESIGN_NAME).lef: $(ECO_HANDOFF_WORK)/eco_handoff.md5
	@echo "[$(LEVEL)] ECO hand-off abstract"
	@rm -rf $(ECO_HANDOFF_WORK)/abstract && mkdir -p $(@D) $(ECO_HANDOFF_WORK)/abstract
	@BUILD_DIR=$(ECO_DIR) SC_LEF="$(ECO_SC_LEF)" VIEW=abstract VIEWS_SOURCE=final VIEWS_DIR=$(ECO_HANDOFF_WORK)/abstract \
	  $(PNR) flow/lib/views.tcl 2>&1 | tee $(ECO_HANDOFF_WORK)/abstract.log | $(PROGRESS)
	@cp $(ECO_HANDOFF_WORK)/abstract/$(@F) $@

# constraints of each mode, resolved on the slow corner's extraction
# The constraint script reads final.odb and final.spef of one folder, so a folder of links gives it the
# extraction in place of the router's parasitics. The reference pins are then chosen as sign-off does.
$(ECO_HANDOFF_SDC): $(ECO_HANDOFF_DIR)/$(DESIGN_NAME).%.sdc: $(ECO_HANDOFF_WORK)/eco_handoff.md5
	@echo "[$(LEVEL)] ECO hand-off $* constraints"
	@mkdir -p $(@D) $(ECO_HANDOFF_WORK)/source
	@ln -sfn $(abspath $(ECO_DIR)/final.odb) $(ECO_HANDOFF_WORK)/source/final.odb
	@ln -sfn $(abspath $(ECO_DIR)/final.slow.spef) $(ECO_HANDOFF_WORK)/source/final.spef
	@BUILD_DIR=$(ECO_DIR) HANDOFF_SOURCE_DIR=$(ECO_HANDOFF_WORK)/source SC_LEF="$(ECO_SC_LEF)" HANDOFF_MODE=$* \
	  HANDOFF_SDC=$@ HANDOFF_LIB_FILES="$(call eco_view_libs,$*,slow)" \
	  $(PNR) flow/lib/handoff.tcl 2>&1 | tee $(ECO_HANDOFF_WORK)/sdc_$*.log | $(PROGRESS)

# Drop files of an earlier hand-off, such as the release's single SPEF, so that the folder holds the list
$(ECO_HANDOFF_MANIFEST): $(ECO_HANDOFF_FILES)
	@echo "[$(LEVEL)] ECO hand-off manifest"
	@for file in $(ECO_HANDOFF_DIR)/*; do \
	  case " $(notdir $^) $(@F) " in *" $${file##*/} "*) ;; *) echo "removed $$file"; rm -f $$file ;; esac; \
	done
	@cd $(ECO_HANDOFF_DIR) && md5sum $(sort $(notdir $^)) > $(@F).new && mv $(@F).new $(@F)
	@cat $@

# completeness and consistency of the views
ECO_CHECK_HANDOFF = echo "[$(LEVEL)] ECO hand-off check" && mkdir -p $(ECO_HANDOFF_WORK) && \
  python3 scripts/check_handoff.py --dir $(ECO_HANDOFF_DIR) --design $(DESIGN_NAME) --def $(ECO_DIR)/final.def \
  --tech-lef $(TECH_LEF) --lef $(ECO_SC_LEF) --macros $(MACROS) --extraction $(ECO_CORNERS) 2>&1 \
  | tee $(ECO_HANDOFF_WORK)/check_handoff.rpt

eco-handoff: $(ECO_HANDOFF_MANIFEST)
	@$(ECO_CHECK_HANDOFF)

eco-check-handoff:
	@$(ECO_CHECK_HANDOFF)
endif
