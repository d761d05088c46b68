# Stages of one level

LEVEL ?= dsm_tile

include tools/tools.mk
include tools/extract.mk
include flow/lib/asap7.mk
include flow/$(LEVEL)/config.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: synth floorplan place check-floorplan ci-checks equiv FORCE

DONT_USE_CELLS ?=

BUILD_DIR = build/$(LEVEL)
REPORTS_DIR = $(BUILD_DIR)/reports
LOG_DIR = $(BUILD_DIR)/logs
SYNTH_NETLIST = $(BUILD_DIR)/synth.v
SYNTH_STAGES = $(BUILD_DIR)/synth_stages
EXTRACT_SPEF = $(foreach corner,slow typical fast,$(BUILD_DIR)/final.$(corner).spef)

FLOW_VARIABLES = LEVEL DESIGN_NAME VERILOG_FILES SDC_FILE ASAP7_USE_VT PLATFORM_DIR TECH_LEF SC_LEF \
  SLOW_LIB_FILES SET_RC_TCL MAKE_TRACKS PLACE_SITE TAP_CELL_NAME DONT_USE_CELLS NO_SCAN_TWIN_CELLS SCAN_CELLS \
  KEEP_REGISTERS SYNTH_EFFORT CORE_UTILIZATION CORE_WIDTH CORE_HEIGHT CORE_MARGIN PIN_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  TAPCELL_DISTANCE SCAN_ENABLE_PORT SCAN_OUTPUT_PORT SCAN_CHAINS CLOCK_PORTS PLACE_DENSITY \
  BUILD_DIR REPORTS_DIR SYNTH_NETLIST SYNTH_STAGES THREADS
export $(FLOW_VARIABLES)
SETTINGS = $(foreach variable,$(FLOW_VARIABLES),$(variable)=$($(variable)))

SETTING_FILES = tools/tools.mk flow/lib/flow.mk flow/lib/asap7.mk flow/$(LEVEL)/config.mk
SDC_FILES = $(sort $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))$(DESIGN_NAME).*.sdc))

# scripts of each stage, with every script that they source
# A stage's hash holds these, the settings and the database of the stage before it. An edit of a script
# reruns its own stage, and a later stage only where the output of the one before it changes.
INIT_SCRIPTS = $(foreach name,init setup floorplan pdn scan report,flow/lib/$(name).tcl)
CORE_WIDTH ?=
CORE_HEIGHT ?=
FLOORPLAN_EXTRA_SCRIPTS ?=
PLACE_EXTRA_SCRIPTS ?=
FLOORPLAN_SCRIPTS = flow/$(LEVEL)/floorplan.tcl $(FLOORPLAN_EXTRA_SCRIPTS) $(INIT_SCRIPTS)
PLACE_SCRIPTS = flow/$(LEVEL)/place.tcl $(PLACE_EXTRA_SCRIPTS) $(INIT_SCRIPTS)
STITCH_SCRIPTS = flow/$(LEVEL)/stitch.tcl flow/lib/stitch.tcl $(INIT_SCRIPTS)
CTS_SCRIPTS = flow/$(LEVEL)/cts.tcl flow/lib/corners.tcl $(INIT_SCRIPTS)
ROUTE_SCRIPTS = flow/$(LEVEL)/route.tcl flow/lib/route.tcl flow/lib/corners.tcl $(INIT_SCRIPTS)
FINAL_SCRIPTS = flow/$(LEVEL)/final.tcl flow/lib/final.tcl flow/lib/corners.tcl $(INIT_SCRIPTS)
GDS_SCRIPTS = flow/$(LEVEL)/gds.py flow/lib/gds.py

# Show the progress lines of a stage and keep the rest in its log
PROGRESS = { grep --line-buffered -E '^(==|ERROR|Error|\[ERROR)' || true; }

synth: $(SYNTH_NETLIST)
floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/place.odb

# Stop when a script of the stage sources a flow script that the stage does not list
# Make itself stops on a listed script that is missing.
define check_sources
	@for script in $(filter %.tcl,$^); do \
	  sourced=$$(sed -nE 's|^[[:space:]]*source[[:space:]]+(flow/[^[:space:];]+).*|\1|p' $$script) || exit 1; \
	  for file in $$sourced; do \
	    case " $^ " in *" $$file "*) ;; *) echo "ERROR: $$script sources $$file, which $(@F) does not list"; exit 1 ;; esac; \
	  done; \
	done
endef

# Renew a stage's hash only when its inputs, tool or settings change
define stage_hash
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo '$(1) $(SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "[$(LEVEL)] $(basename $(@F)): inputs changed"; fi
endef

# synthesis
$(BUILD_DIR)/synth.md5: $(VERILOG_FILES) $(SDC_FILES) tools/synth.tcl $(SETTING_FILES) FORCE
	$(call stage_hash,$(SYNTH_VERSION))

$(SYNTH_NETLIST): $(BUILD_DIR)/synth.md5
	@echo "[$(LEVEL)] synthesis"
	@rm -rf $(SYNTH_STAGES) && mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	@$(SYNTH) 2>&1 | tee $(LOG_DIR)/synth.log | $(PROGRESS)

# floorplan, scan flops, pins, taps and power grid
$(BUILD_DIR)/floorplan.md5: $(SYNTH_NETLIST) $(SDC_FILES) $(FLOORPLAN_SCRIPTS) $(SETTING_FILES) FORCE
	$(call check_sources)
	$(call stage_hash,$(PNR_VERSION))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.md5
	@echo "[$(LEVEL)] floorplan"
	@$(PNR) flow/$(LEVEL)/floorplan.tcl 2>&1 | tee $(LOG_DIR)/floorplan.log | $(PROGRESS)

# placement
$(BUILD_DIR)/place.md5: $(BUILD_DIR)/floorplan.odb $(SDC_FILES) $(PLACE_SCRIPTS) $(SETTING_FILES) FORCE
	$(call check_sources)
	$(call stage_hash,$(PNR_VERSION))

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.md5
	@echo "[$(LEVEL)] placement"
	@$(PNR) flow/$(LEVEL)/place.tcl 2>&1 | tee $(LOG_DIR)/place.log | $(PROGRESS)

$(BUILD_DIR)/place.def $(BUILD_DIR)/place.v: $(BUILD_DIR)/place.odb ;

# floorplan and scan targets of the placed level
check-floorplan: $(BUILD_DIR)/place.def
	@echo "[$(LEVEL)] floorplan check"
	@python3 scripts/check_floorplan.py --level $(LEVEL) --def $(BUILD_DIR)/place.def --netlist $(SYNTH_NETLIST) \
	  --limits signoff/$(LEVEL).limits.toml --lef $(TECH_LEF) $(SC_LEF) 2>&1 | tee $(REPORTS_DIR)/check_floorplan.rpt

# core for 58% placed utilization, measured on the placed level as the targets check measures it
.PHONY: outline
outline: $(BUILD_DIR)/place.def
	@echo "[$(LEVEL)] outline"
	@python3 scripts/tile_outline.py --place-def $< --lef $(TECH_LEF) $(SC_LEF) 2>&1 | tee $(REPORTS_DIR)/outline.txt
	@grep -q '^CORE_HEIGHT' $(REPORTS_DIR)/outline.txt

# CI checks of the placed level
STAGE_LOGS = $(LOG_DIR)/synth.log $(LOG_DIR)/floorplan.log $(LOG_DIR)/place.log

# points where the top's via stacks land on the tiles' supply straps, for the tile's sign-off
.PHONY: landing-points
landing-points: $(REPORTS_DIR)/landing_points.toml

$(REPORTS_DIR)/landing_points.toml: $(BUILD_DIR)/final.odb flow/$(LEVEL)/landing.tcl $(INIT_SCRIPTS)
	@echo "[$(LEVEL)] landing points"
	@$(PNR) flow/$(LEVEL)/landing.tcl 2>&1 | tee $(LOG_DIR)/landing.log | $(PROGRESS)

ci-checks: $(BUILD_DIR)/place.odb
	@echo "[$(LEVEL)] constraints that match nothing"
	@for log in $(STAGE_LOGS); do \
	  test -s $$log || { echo "FAIL: no log $$log"; exit 1; }; done
	@status=0; grep -E '$(SDC_UNMATCHED_MESSAGES)' $(STAGE_LOGS) || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "FAIL: a constraint matched nothing, or the logs could not be read"; exit 1; fi
	@echo "[$(LEVEL)] endpoints, macros and supplies"
	@$(PNR) flow/lib/ci_checks.tcl 2>&1 | tee $(LOG_DIR)/ci_checks.log | $(PROGRESS)

# proof of the placed netlist against the RTL
equiv: $(BUILD_DIR)/equiv.passed

$(BUILD_DIR)/equiv.md5: $(BUILD_DIR)/place.v $(VERILOG_FILES) tools/equiv.sh tools/equiv.yaml tools/equiv_netlist.py \
  $(SETTING_FILES) FORCE
	$(call stage_hash,$(EQUIV_VERSION) $(SYNTH_VERSION))

$(BUILD_DIR)/equiv.passed: $(BUILD_DIR)/equiv.md5
	@echo "[$(LEVEL)] equivalence"
	@rm -f $@
	@$(EQUIV_SCRIPT) 2>&1 | tee $(LOG_DIR)/equiv.log | $(PROGRESS)
	@touch $@

# abstract and timing views of the level, for the level that places it
VIEWS_SOURCE ?= place
VIEWS_DIR = $(BUILD_DIR)/views
VIEW_CORNERS = slow typical fast
VIEW_FILES = $(VIEWS_DIR)/$(DESIGN_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)
corner_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
corner_libs = $(foreach vt,$(ASAP7_USE_VT),$(call vt_libs,$(vt),$(call corner_tag,$(1)))) \
  $(foreach macro,$(MACROS),build/$(macro)/views/$(macro)_$(1).lib)
.PHONY: views

# A routed level hands its GDS on beside its abstract, and its timing views read the sign-off extraction
VIEW_PARASITICS =
ifeq ($(VIEWS_SOURCE),final)
VIEW_FILES += $(VIEWS_DIR)/$(DESIGN_NAME).gds
VIEW_PARASITICS = $(EXTRACT_SPEF)

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(@D)
	@cp $< $@
endif

views: $(VIEW_FILES)

$(VIEWS_DIR)/views.md5: $(BUILD_DIR)/$(VIEWS_SOURCE).odb $(VIEW_PARASITICS) $(SDC_FILES) flow/lib/views.tcl $(INIT_SCRIPTS) \
  $(SETTING_FILES) FORCE
	$(call check_sources)
	$(call stage_hash,$(PNR_VERSION))

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(VIEWS_DIR)/views.md5
	@echo "[$(LEVEL)] abstract"
	@mkdir -p $(LOG_DIR)
	@VIEW=abstract VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_DIR=$(VIEWS_DIR) \
	  $(PNR) flow/lib/views.tcl 2>&1 | tee $(LOG_DIR)/views_abstract.log | $(PROGRESS)

# One session a corner: with two corners loaded, the fast model takes the slow clock-to-output.
# Stop when a routed level's view fell back to the router's parasitics
# The view script takes final.CORNER.spef where it exists and else final.spef without a word.
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEWS_DIR)/views.md5
	@echo "[$(LEVEL)] $* timing view"
	@mkdir -p $(LOG_DIR)
	@VIEW=$* VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_DIR=$(VIEWS_DIR) VIEW_LIB_FILES="$(call corner_libs,$*)" \
	  $(PNR) flow/lib/views.tcl 2>&1 | tee $(LOG_DIR)/views_$*.log | $(PROGRESS)
	@$(if $(VIEW_PARASITICS),grep -qxF "== reading $(BUILD_DIR)/final.$*.spef" $(LOG_DIR)/views_$*.log \
	  || { echo "ERROR: the $* view did not read $(BUILD_DIR)/final.$*.spef"; rm -f $@; exit 1; },true)

# views of the hardened levels that this one places, built ahead of its own stages
ifneq ($(MACROS),)
MACRO_VIEWS_SOURCE ?= place
MACRO_VIEW_FILES = $(foreach macro,$(MACROS),build/$(macro)/views/$(macro).lef \
  $(foreach corner,$(VIEW_CORNERS),build/$(macro)/views/$(macro)_$(corner).lib))
MACRO_GDS = $(if $(filter final,$(MACRO_VIEWS_SOURCE)),$(foreach macro,$(MACROS),build/$(macro)/views/$(macro).gds))
MACRO_VIEW_FILES += $(MACRO_GDS)
.PHONY: macro-views

$(MACRO_VIEW_FILES): macro-views ;

macro-views:
	@$(foreach macro,$(MACROS),$(MAKE) --no-print-directory -f flow/lib/flow.mk LEVEL=$(macro) \
	  VIEWS_SOURCE=$(MACRO_VIEWS_SOURCE) views &&) true

$(BUILD_DIR)/synth.md5 $(BUILD_DIR)/floorplan.md5 $(BUILD_DIR)/place.md5: $(MACRO_VIEW_FILES)
endif

# scan chains, clock trees, routing, final views and GDS, each stage timed
.PHONY: stitch cts route final gds
CELL_GDS = $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_VERSION = $(shell klayout -v 2>/dev/null)
CORNER_LIBS = FAST_LIB_FILES="$(FAST_LIB_FILES)"
STAGE_START = start=$$(date +%s)
STAGE_TIME = echo "[$(LEVEL)] $(@F) took $$(($$(date +%s) - start)) s"

stitch: $(BUILD_DIR)/stitch.odb
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/stitch.md5: $(BUILD_DIR)/place.odb $(SDC_FILES) $(STITCH_SCRIPTS) $(SETTING_FILES) FORCE
	$(call check_sources)
	$(call stage_hash,$(PNR_VERSION))

$(BUILD_DIR)/stitch.odb: $(BUILD_DIR)/stitch.md5
	@echo "[$(LEVEL)] scan chains"
	@$(STAGE_START); $(PNR) flow/$(LEVEL)/stitch.tcl 2>&1 | tee $(LOG_DIR)/stitch.log | $(PROGRESS) && $(STAGE_TIME)

$(BUILD_DIR)/cts.md5: $(BUILD_DIR)/stitch.odb $(SDC_FILES) $(CTS_SCRIPTS) $(SETTING_FILES) FORCE
	$(call check_sources)
	$(call stage_hash,$(PNR_VERSION))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.md5
	@echo "[$(LEVEL)] clock trees"
	@$(STAGE_START); $(CORNER_LIBS) $(PNR) flow/$(LEVEL)/cts.tcl 2>&1 | tee $(LOG_DIR)/cts.log | $(PROGRESS) && $(STAGE_TIME)

$(BUILD_DIR)/route.md5: $(BUILD_DIR)/cts.odb $(SDC_FILES) $(ROUTE_SCRIPTS) $(SETTING_FILES) FORCE
	$(call check_sources)
	$(call stage_hash,$(PNR_VERSION))

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.md5
	@echo "[$(LEVEL)] routing"
	@$(STAGE_START); $(CORNER_LIBS) $(PNR) flow/$(LEVEL)/route.tcl 2>&1 | tee $(LOG_DIR)/route.log | $(PROGRESS) && $(STAGE_TIME)

$(BUILD_DIR)/final.md5: $(BUILD_DIR)/route.odb $(SDC_FILES) $(FINAL_SCRIPTS) $(SETTING_FILES) FORCE
	$(call check_sources)
	$(call stage_hash,$(PNR_VERSION))

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.md5
	@echo "[$(LEVEL)] final views"
	@$(STAGE_START); $(CORNER_LIBS) $(PNR) flow/$(LEVEL)/final.tcl 2>&1 | tee $(LOG_DIR)/final.log | $(PROGRESS) && $(STAGE_TIME)

$(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef: $(BUILD_DIR)/final.odb ;

$(BUILD_DIR)/gds.md5: $(BUILD_DIR)/final.def $(GDS_SCRIPTS) $(MACRO_GDS) $(SETTING_FILES) FORCE
	$(call stage_hash,$(GDS_VERSION))

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.md5
	@echo "[$(LEVEL)] GDS"
	@$(STAGE_START); GDS_DEF=$(BUILD_DIR)/final.def GDS_FILE=$@ KLAYOUT_TECH=$(KLAYOUT_TECH) CELL_GDS="$(CELL_GDS)" \
	  MACRO_GDS="$(MACRO_GDS)" \
	  klayout -zz -r flow/$(LEVEL)/gds.py 2>&1 | tee $(LOG_DIR)/gds.log | $(PROGRESS) && $(STAGE_TIME)

# extraction of the routed level with sign-off's rules, one file a corner
# The router's own extraction leaves every via at 0 ohm, so the timing views and the hand-off read this
# one. The kit has one extraction model, so the three files hold the same parasitics.
.PHONY: extract
RC_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

extract: $(EXTRACT_SPEF)

$(BUILD_DIR)/extract.md5: $(BUILD_DIR)/final.def $(TECH_LEF) $(SC_LEF) $(RC_RULES) flow/lib/extract.tcl tools/extract.mk \
  $(SETTING_FILES) FORCE
	$(call stage_hash,$(EXTRACT_VERSION))

$(EXTRACT_SPEF) &: $(BUILD_DIR)/extract.md5
	@echo "[$(LEVEL)] extraction"
	@$(STAGE_START); EXTRACT_DEF=$(BUILD_DIR)/final.def EXTRACT_LEF="$(TECH_LEF) $(SC_LEF)" EXTRACT_RULES=$(RC_RULES) \
	  EXTRACT_SPEF="$(EXTRACT_SPEF)" $(EXTRACT) flow/lib/extract.tcl 2>&1 | tee $(LOG_DIR)/extract.log | $(PROGRESS) \
	  && $(STAGE_TIME)
	@for spef in $(EXTRACT_SPEF); do \
	  test -s $$spef -a $$spef -nt $< || { echo "ERROR: the extraction did not write $$spef"; exit 1; }; \
	done

# stage lists on bad inputs, each of which must stop the stage's hash
# The stages run in a scratch folder, on empty databases that make takes as up to date.
STAGE_TEST_DIR = build/stage-scripts-test/$(LEVEL)
STAGE_TEST = $(MAKE) --no-print-directory -f flow/lib/flow.mk LEVEL=$(LEVEL) BUILD_DIR=$(STAGE_TEST_DIR) \
  -o $(STAGE_TEST_DIR)/cts.odb -o $(STAGE_TEST_DIR)/route.odb
.PHONY: test-stage-scripts
test-stage-scripts:
	@rm -rf $(STAGE_TEST_DIR) && mkdir -p $(STAGE_TEST_DIR) && touch $(STAGE_TEST_DIR)/cts.odb $(STAGE_TEST_DIR)/route.odb
	@failed=0; \
	expect() { \
	  local name=$$1 outcome=$$2 message=$$3 result=fail; shift 3; \
	  "$$@" > $(STAGE_TEST_DIR)/$$name.log 2>&1 && result=pass; \
	  if [ $$result = $$outcome ] && grep -qF -- "$$message" $(STAGE_TEST_DIR)/$$name.log; then \
	    echo "PASS: $$name ($$result as expected)"; \
	  else \
	    echo "FAIL: $$name gave $$result, see $(STAGE_TEST_DIR)/$$name.log"; failed=$$((failed + 1)); \
	  fi; \
	}; \
	expect complete-lists pass "final: inputs changed" \
	  $(STAGE_TEST) $(STAGE_TEST_DIR)/route.md5 $(STAGE_TEST_DIR)/final.md5; \
	expect unlisted-script fail "sources flow/lib/route.tcl, which route.md5 does not list" \
	  $(STAGE_TEST) ROUTE_SCRIPTS="$(filter-out flow/lib/route.tcl,$(ROUTE_SCRIPTS))" $(STAGE_TEST_DIR)/route.md5; \
	expect unlisted-nested-script fail "sources flow/lib/corners.tcl, which final.md5 does not list" \
	  $(STAGE_TEST) FINAL_SCRIPTS="$(filter-out flow/lib/corners.tcl,$(FINAL_SCRIPTS))" $(STAGE_TEST_DIR)/final.md5; \
	expect missing-script fail "No rule to make target 'flow/$(LEVEL)/missing.tcl'" \
	  $(STAGE_TEST) ROUTE_SCRIPTS="$(ROUTE_SCRIPTS) flow/$(LEVEL)/missing.tcl" $(STAGE_TEST_DIR)/route.md5; \
	if [ $$failed -ne 0 ]; then echo "FAIL: $$failed stage list cases"; exit 1; fi; \
	echo "PASS: every bad stage list stops its stage"

# flat timing of the macro, one run for each corner and mode, from FLAT_SOURCE (a sign-off folder, or
# build for the flow's own netlists and parasitics)
FLAT_SOURCE ?= build/signoff
FLAT_DIR = build/flat-timing
flat_libs = $(foreach vt,$(ASAP7_USE_VT),$(call vt_libs,$(vt),$(1)))
.PHONY: flat-timing
flat-timing:
	@for run in SS.func SS.shift FF.func FF.shift; do \
	  FLAT_LIB_FILES_SS="$(call flat_libs,SS)" FLAT_LIB_FILES_FF="$(call flat_libs,FF)" \
	    tools/flat_timing.sh $(FLAT_SOURCE) $${run%.*} $${run#*.} $(FLAT_DIR)/$$run || exit 1; \
	done
	@python3 scripts/check_flat_timing.py --reports $(FLAT_DIR)

# timing of the stitched level by group, with its scan ports, cells and worst paths, at SS in mode func
# The top's row chains are continued through the tile's own report, so the tile's comes first.
TRIAL_STAGE ?= stitch
.PHONY: trial-report
trial-report: $(BUILD_DIR)/$(TRIAL_STAGE).odb $(if $(MACROS),macro-trial-report)
	@echo "[$(LEVEL)] trial report from $(TRIAL_STAGE).odb"
	@TRIAL_STAGE=$(TRIAL_STAGE) $(PNR) flow/lib/trial_report.tcl 2>&1 | tee $(LOG_DIR)/trial_report.log | $(PROGRESS)

.PHONY: macro-trial-report
macro-trial-report:
	@$(foreach macro,$(MACROS),$(MAKE) --no-print-directory -f flow/lib/flow.mk LEVEL=$(macro) trial-report &&) true

include flow/lib/pictures.mk
include flow/lib/handoff.mk
