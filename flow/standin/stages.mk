# Chip-level stand-in stages

include tools/tools.mk
include flow/lib/asap7.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.PHONY: standin standin-build standin-route standin-timing standin-timing-SS standin-timing-FF standin-check \
  test-standin

# settings
STANDIN_VIEWS ?= build/dsm_top/handoff
STANDIN_DIR ?= build/chip-standin
STANDIN_MARGIN_X = 31.104
STANDIN_MARGIN_Y = 30.24
STANDIN_DRIVE_STEP = 8
STANDIN_FLOP = DFFHQNx1_ASAP7_75t_L
STANDIN_FLOP_GAP = 4.0
STANDIN_STRAP_WIDTH = 1.6
STANDIN_LAYERS = M2-M7
STANDIN_ROUTE_ITERATIONS = 8
ASAP7_USE_VT = LVT
export STANDIN_VIEWS STANDIN_DIR STANDIN_MARGIN_X STANDIN_MARGIN_Y STANDIN_DRIVE_STEP STANDIN_FLOP \
  STANDIN_FLOP_GAP STANDIN_STRAP_WIDTH STANDIN_LAYERS STANDIN_ROUTE_ITERATIONS TECH_LEF SC_LEF MAKE_TRACKS \
  PLACE_SITE PLATFORM_DIR

PROGRESS = { grep --line-buffered -E '^(==|ERROR|Error|\[ERROR)' || true; }

# build, route, time and check, in that order
# The check runs after a failed route or timing stage too, and lists what is missing.
standin:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -f flow/standin/stages.mk standin-build || exit 1; \
	for stage in route timing check; do \
	  $(MAKE) --no-print-directory -f flow/standin/stages.mk standin-$$stage || status=1; \
	done; \
	echo "[standin] done in $$(($$(date +%s) - start)) s"; \
	exit $$status

# Start from an empty folder, so that no result of an earlier run is judged
standin-build:
	@echo "[standin] build"
	@rm -rf $(STANDIN_DIR) && mkdir -p $(STANDIN_DIR)
	@$(PNR) flow/standin/build.tcl 2>&1 | tee $(STANDIN_DIR)/build.log | $(PROGRESS)

standin-route:
	@echo "[standin] route"
	@$(PNR) flow/standin/route.tcl 2>&1 | tee $(STANDIN_DIR)/route.log | $(PROGRESS)

# One session a corner, each with its own cells and the macro's view of that corner
STANDIN_LIBS_SS = $(SLOW_LIB_FILES)
STANDIN_LIBS_FF = $(FAST_LIB_FILES)
STANDIN_VIEW_SS = slow
STANDIN_VIEW_FF = fast

standin-timing: standin-timing-SS standin-timing-FF

standin-timing-SS standin-timing-FF: standin-timing-%:
	@echo "[standin] timing $*"
	@STANDIN_CORNER=$* STANDIN_VIEW=$(STANDIN_VIEW_$*) STANDIN_LIB_FILES="$(STANDIN_LIBS_$*)" \
	  $(PNR) flow/standin/timing.tcl 2>&1 | tee $(STANDIN_DIR)/timing_$*.log | $(PROGRESS)

standin-check:
	@echo "[standin] check"
	@python3 flow/standin/check_standin.py --dir $(STANDIN_DIR) --abstract $(STANDIN_VIEWS)/dsm_top.lef \
	  --tech-lef $(TECH_LEF) 2>&1 | tee $(STANDIN_DIR)/check.rpt

test-standin:
	@python3 flow/standin/test_check.py --dir $(STANDIN_DIR) --abstract $(STANDIN_VIEWS)/dsm_top.lef \
	  --tech-lef $(TECH_LEF)
