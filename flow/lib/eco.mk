# ECO of one level on its routed release database

include flow/lib/flow.mk

# The release's stages build in build/LEVEL. The ECO reads their routed database and writes to its own
# folder, with the changed sources from eco-sources and the tile of the ECO under the top.
ECO_ROOT ?= build/eco
ECO_MACRO_ROOT ?= $(ECO_ROOT)
ECO_DIR = $(ECO_ROOT)/$(LEVEL)
ECO_SOURCE_DIR ?= $(ECO_ROOT)/src
ECO_REPORTS = $(ECO_DIR)/reports
ECO_LOGS = $(ECO_DIR)/logs
ECO_MACRO_VIEWS = $(foreach macro,$(MACROS),$(ECO_MACRO_ROOT)/$(macro)/views)
eco_views = $(if $(MACROS),$(foreach macro,$(MACROS),$(subst build/$(macro)/views,$(ECO_MACRO_ROOT)/$(macro)/views,$(1))),$(1))
ECO_SC_LEF = $(call eco_views,$(SC_LEF))
ECO_SLOW_LIB_FILES = $(call eco_views,$(SLOW_LIB_FILES))
ECO_FAST_LIB_FILES = $(call eco_views,$(FAST_LIB_FILES))
ECO_MACRO_GDS = $(foreach macro,$(MACROS),$(ECO_MACRO_ROOT)/$(macro)/views/$(macro).gds)
ECO_VERILOG_FILES = $(if $(MACROS),$(sort $(filter-out $(foreach macro,$(MACROS),$(ECO_SOURCE_DIR)/rtl/$(macro).sv),\
  $(wildcard $(ECO_SOURCE_DIR)/rtl/*.sv))),$(shell python3 flow/lib/rtl_files.py $(ECO_SOURCE_DIR)/rtl $(DESIGN_NAME)))
ECO_ENV = BUILD_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_REPORTS) SC_LEF="$(ECO_SC_LEF)" \
  SLOW_LIB_FILES="$(ECO_SLOW_LIB_FILES)" FAST_LIB_FILES="$(ECO_FAST_LIB_FILES)"
ECO_SCRIPTS = flow/$(LEVEL)/eco.tcl flow/lib/eco_route.tcl flow/lib/eco.tcl flow/lib/stitch.tcl flow/lib/corners.tcl $(INIT_SCRIPTS)
.PHONY: eco-sources eco-synth eco-patch eco-route eco-final eco-gds eco-picture

# changed sources: the release's RTL, model, bench and vectors with the ECO's patches applied in order
ECO_PATCHES ?=
ECO_SOURCE_FILES = $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*.py model/*.py tests/cases/*.hex)
eco-sources: $(ECO_SOURCE_DIR)/patched

$(ECO_SOURCE_DIR)/patched: $(ECO_PATCHES) $(ECO_SOURCE_FILES)
	@test -n "$(ECO_PATCHES)" || { echo "ERROR: ECO_PATCHES names no patch"; exit 1; }
	@echo "[eco] changed sources in $(ECO_SOURCE_DIR)"
	@rm -rf $(ECO_SOURCE_DIR) && mkdir -p $(ECO_SOURCE_DIR)/tests
	@cp -r rtl tb model $(ECO_SOURCE_DIR)/ && cp -r tests/cases $(ECO_SOURCE_DIR)/tests/
	@for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE_DIR) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	@cd $(ECO_SOURCE_DIR) && python3 tb/gen_cases.py > /dev/null
	@touch $@

# synthesis of the changed RTL, by the release's synthesis stage in the ECO's folder
# The release's stage hashes the macros' views as its prerequisites, which this call leaves out, so
# their digest joins the stage's version text: a new tile view then synthesizes the top again.
ECO_MACRO_VIEW_FILES = $(foreach dir,$(ECO_MACRO_VIEWS),$(wildcard $(dir)/*.lef $(dir)/*.lib))
ECO_SYNTH_VERSION = $(SYNTH_VERSION)$(if $(MACROS), views $(shell cat $(ECO_MACRO_VIEW_FILES) | md5sum | cut -c1-32))
eco-synth:
	@test -d $(ECO_SOURCE_DIR)/rtl || { echo "ERROR: no $(ECO_SOURCE_DIR); run eco-sources"; exit 1; }
	@$(MAKE) --no-print-directory -f flow/lib/flow.mk LEVEL=$(LEVEL) BUILD_DIR=$(ECO_DIR) \
	  VERILOG_FILES="$(ECO_VERILOG_FILES)" MACRO_VIEW_FILES= SC_LEF="$(ECO_SC_LEF)" \
	  SLOW_LIB_FILES="$(ECO_SLOW_LIB_FILES)" FAST_LIB_FILES="$(ECO_FAST_LIB_FILES)" \
	  SYNTH_VERSION="$(ECO_SYNTH_VERSION)" synth

# functional patch against the routed netlist
# The cut method patches at the first pins of the routed cones where the function changes and leaves the
# rest of each cone in place. The cone method copies whole fan-in cones.
ECO_PATCH_METHOD_dsm_tile ?= cut
ECO_PATCH_METHOD_dsm_top ?= cut
eco-patch: $(ECO_DIR)/patch.tcl

$(ECO_DIR)/patch.md5: $(ECO_DIR)/synth.v $(BUILD_DIR)/final.v scripts/eco_cones.py FORCE
	$(call stage_hash,patch $(ECO_PATCH_METHOD_$(LEVEL)))

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/patch.md5
	@echo "[$(LEVEL)] ECO patch"
	@mkdir -p $(ECO_REPORTS)
	@python3 scripts/eco_cones.py --method $(ECO_PATCH_METHOD_$(LEVEL)) --routed $(BUILD_DIR)/final.v --new $(ECO_DIR)/synth.v \
	  --liberty $(ECO_SLOW_LIB_FILES) --lef $(TECH_LEF) $(ECO_SC_LEF) \
	  --out $@ --report $(ECO_REPORTS)/patch.rpt

# the patch placed and routed on the release's routed database
eco-route: $(ECO_DIR)/route.odb

$(ECO_DIR)/route.md5: $(ECO_DIR)/patch.tcl $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(ECO_SCRIPTS) $(SDC_FILES) \
  $(SETTING_FILES) flow/lib/eco.mk $(foreach dir,$(ECO_MACRO_VIEWS),$(wildcard $(dir)/*.lef $(dir)/*.lib $(dir)/*.gds)) \
  $(foreach macro,$(MACROS),$(ECO_MACRO_ROOT)/$(macro)/reports/stitch.chains.rpt) FORCE
	$(call check_sources)
	$(call stage_hash,$(PNR_VERSION))

$(ECO_DIR)/route.odb: $(ECO_DIR)/route.md5
	@echo "[$(LEVEL)] ECO placement and routing"
	@mkdir -p $(ECO_LOGS)
	@$(STAGE_START); $(ECO_ENV) ECO_START=$(BUILD_DIR) ECO_PATCH=$(ECO_DIR)/patch.tcl \
	  ECO_TILE_CHAINS="$(foreach macro,$(MACROS),build/$(macro)/reports/stitch.chains.rpt $(ECO_MACRO_ROOT)/$(macro)/reports/stitch.chains.rpt)" \
	  $(PNR) flow/$(LEVEL)/eco.tcl 2>&1 | tee $(ECO_LOGS)/eco.log | $(PROGRESS) && $(STAGE_TIME)

# final views and GDS of the ECO, by the release's scripts
eco-final: $(ECO_DIR)/final.odb

$(ECO_DIR)/final.md5: $(ECO_DIR)/route.odb $(SDC_FILES) $(FINAL_SCRIPTS) $(SETTING_FILES) FORCE
	$(call stage_hash,$(PNR_VERSION))

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.md5
	@echo "[$(LEVEL)] ECO final views"
	@$(STAGE_START); $(ECO_ENV) $(PNR) flow/$(LEVEL)/final.tcl 2>&1 | tee $(ECO_LOGS)/final.log | $(PROGRESS) \
	  && $(STAGE_TIME)

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb ;

eco-gds: $(ECO_DIR)/final.gds

$(ECO_DIR)/gds.md5: $(ECO_DIR)/final.def $(GDS_SCRIPTS) $(ECO_MACRO_GDS) $(SETTING_FILES) FORCE
	$(call stage_hash,$(GDS_VERSION))

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.md5
	@echo "[$(LEVEL)] ECO GDS"
	@$(STAGE_START); GDS_DEF=$(ECO_DIR)/final.def GDS_FILE=$@ KLAYOUT_TECH=$(KLAYOUT_TECH) CELL_GDS="$(CELL_GDS)" \
	  MACRO_GDS="$(ECO_MACRO_GDS)" \
	  klayout -zz -r flow/$(LEVEL)/gds.py 2>&1 | tee $(ECO_LOGS)/gds.log | $(PROGRESS) && $(STAGE_TIME)

# picture of the routed ECO
eco-picture: $(ECO_DIR)/final.def
	@$(MAKE) --no-print-directory -f flow/lib/flow.mk LEVEL=$(LEVEL) BUILD_DIR=$(ECO_DIR) \
	  ROUTED_PICTURE_FILE=doc/images/$(LEVEL)_eco_routed.png -o $(ECO_DIR)/final.def doc/images/$(LEVEL)_eco_routed.png
