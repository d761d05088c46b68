# Own checks of the release 1.1 ECO

# The ECO's layouts stand in build/eco/LEVEL, its changed sources in build/eco/src and its sign-off runs
# in build/signoff/LEVEL_eco. Every check writes below build/eco, beside the layouts.
ECO_ROOT = build/eco
ECO_HANDOFF_DIR = $(ECO_ROOT)/dsm_top/handoff
ECO_HANDOFF = HANDOFF_SOURCE_DIR=$(ECO_ROOT)/dsm_top HANDOFF_MACRO_ROOT=$(ECO_ROOT) HANDOFF_DIR=$(ECO_HANDOFF_DIR)
ECO_SIGNOFF = build/signoff
.PHONY: own-checks-eco scan-flush-eco reset-sim-eco flat-timing-eco handoff-eco check-handoff-eco \
  handoff-timing-eco chip-standin-eco view-arcs-eco check-targets-eco tile-sources-check-eco

own-checks-eco:
	@status=0; \
	for target in scan-flush-eco reset-sim-eco flat-timing-eco handoff-eco handoff-timing-eco chip-standin-eco \
	  view-arcs-eco check-targets-eco tile-sources-check-eco; do \
	  echo "[eco] $$target"; \
	  $(MAKE) --no-print-directory $$target || { status=1; echo "[eco] $$target failed"; }; \
	done; \
	exit $$status

# scan shift through every chain of both ECO levels
scan-flush-eco:
	@status=0; \
	BUILD=$(ECO_ROOT) tools/sim/scan_flush.sh dsm_tile || status=1; \
	BUILD=$(ECO_ROOT) tools/sim/scan_flush.sh dsm_top || status=1; \
	exit $$status

# four-state reset simulation of the changed RTL and of the routed ECO top
# The traffic runs write MUTE with the weights, as a commit of release 1.1 needs, because the pending
# mute has no reset and an unwritten one would carry X into the active mute at the first commit.
ECO_RESET_SIM = BUILD=$(ECO_ROOT) DESIGN_JSON=designs/dsm_top_eco.json MUTE_WRITES=1 tools/sim/reset_sim.sh

reset-sim-eco:
	@status=0; \
	for view in rtl netlist; do \
	  for schedule in "" --core-in-traffic --ring-in-traffic; do \
	    $(ECO_RESET_SIM) $$view $$schedule || status=1; \
	  done; \
	done; \
	exit $$status

# flat timing at SS and FF, from the ECO's sign-off folders unless ECO_FLAT_SOURCE=build
# The build folders serve while a sign-off run of either level is missing or under way.
ECO_FLAT_SOURCE ?= signoff
ifeq ($(ECO_FLAT_SOURCE),build)
ECO_FLAT = FLAT_TILE_FOLDER=dsm_tile FLAT_TOP_FOLDER=dsm_top $(FLOW) LEVEL=dsm_top FLAT_SOURCE=$(ECO_ROOT)
else ifeq ($(ECO_FLAT_SOURCE),signoff)
ECO_FLAT = FLAT_TILE_FOLDER=dsm_tile_eco FLAT_TOP_FOLDER=dsm_top_eco $(FLOW) LEVEL=dsm_top FLAT_SOURCE=$(ECO_SIGNOFF)
else
ECO_FLAT = echo "FAIL: ECO_FLAT_SOURCE is $(ECO_FLAT_SOURCE), not signoff or build"; false
endif

flat-timing-eco:
	@$(ECO_FLAT) FLAT_DIR=$(ECO_ROOT)/flat-timing flat-timing

# hand-off views of the ECO top from its sign-off extraction, built and checked, then timed alone
# The ECO writes its own hand-off (flow/lib/eco_views.mk), so the release's rules time it as it stands.
ECO_HANDOFF_MANIFEST = $(ECO_HANDOFF_DIR)/dsm_top.manifest.md5

handoff-eco:
	@$(ECO) LEVEL=dsm_top eco-handoff

check-handoff-eco:
	@$(ECO) LEVEL=dsm_top eco-check-handoff

handoff-timing-eco:
	@$(ECO) LEVEL=dsm_top $(ECO_HANDOFF_MANIFEST)
	@$(FLOW) LEVEL=dsm_top $(ECO_HANDOFF) -o $(ECO_HANDOFF_MANIFEST) handoff-timing

# chip-level stand-in on the ECO's hand-off views
chip-standin-eco:
	@$(ECO) LEVEL=dsm_top $(ECO_HANDOFF_MANIFEST)
	@$(STANDIN) STANDIN_VIEWS=$(ECO_HANDOFF_DIR) STANDIN_DIR=$(ECO_ROOT)/chip-standin standin

# arcs of the ECO's hand-off views against the routed paths of its sign-off runs, both modes at SS and FF
# A sign-off folder of another layout would compare nothing that ships, so each must hold the ECO's DEF.
ECO_VIEW_ARCS_SOURCE ?= $(ECO_SIGNOFF)
ECO_VIEW_ARCS_TILE ?= dsm_tile_eco
ECO_VIEW_ARCS_TOP ?= dsm_top_eco
view-arcs-eco:
	@$(ECO) LEVEL=dsm_top $(ECO_HANDOFF_MANIFEST)
	@for level in tile top; do \
	  folder=$(ECO_VIEW_ARCS_SOURCE)/$$( [ $$level = tile ] && echo $(ECO_VIEW_ARCS_TILE) || echo $(ECO_VIEW_ARCS_TOP) ); \
	  cmp -s $$folder/layout/final.def $(ECO_ROOT)/dsm_$$level/final.def \
	    || { echo "FAIL: $$folder/layout/final.def is not the DEF of $(ECO_ROOT)/dsm_$$level"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory -f flow/lib/flow.mk -f flow/lib/view_arcs.mk LEVEL=dsm_top \
	  VIEW_ARCS_VIEWS=$(ECO_HANDOFF_DIR) VIEW_ARCS_SOURCE=$(ECO_VIEW_ARCS_SOURCE) \
	  VIEW_ARCS_TILE_FOLDER=$(ECO_VIEW_ARCS_TILE) VIEW_ARCS_TOP_FOLDER=$(ECO_VIEW_ARCS_TOP) \
	  VIEW_ARCS_DIR=$(ECO_ROOT)/view-arcs view-arcs

# the specification's targets on the ECO layouts, their sign-off reports and hand-off abstract
# The ECO keeps the release's placement and adds its patch in the routed database, so the tile's
# utilization at placement is taken from the release's placed tile.
check-targets-eco:
	python3 scripts/check_targets.py --build $(ECO_ROOT) --place-def build/dsm_tile/place.def \
	  --abstract $(ECO_HANDOFF_DIR)/dsm_top.lef --tile-report $(ECO_SIGNOFF)/dsm_tile_eco/report.json \
	  --top-report $(ECO_SIGNOFF)/dsm_top_eco/report.json

# feed points of the tile's sign-off against the landing points of the ECO top
# The points are found again on every run, because the ECO's database is not rebuilt from here.
ECO_LANDING_DIR = $(ECO_ROOT)/tile-sources
ECO_TILE_SOURCES = signoff/dsm_tile.sources.toml
tile-sources-check-eco:
	@rm -rf $(ECO_LANDING_DIR) && mkdir -p $(ECO_LANDING_DIR)
	@$(FLOW) LEVEL=dsm_top BUILD_DIR=$(ECO_ROOT)/dsm_top REPORTS_DIR=$(ECO_LANDING_DIR) LOG_DIR=$(ECO_LANDING_DIR) \
	  -o $(ECO_ROOT)/dsm_top/final.odb landing-points
	@cmp -s $(ECO_LANDING_DIR)/landing_points.toml $(ECO_TILE_SOURCES) \
	  || { echo "FAIL: $(ECO_TILE_SOURCES) differs from the ECO top's landing points"; exit 1; }
	@echo "PASS: the tile's sign-off is fed at the ECO top's landing points"
