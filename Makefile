# Riebeckite-DSM

LEVEL ?= dsm_tile
THREADS ?= 8
export THREADS
FLOW = $(MAKE) --no-print-directory -f flow/lib/flow.mk

.PHONY: synth floorplan place picture equiv check-floorplan outline ci ci-flow early bench unit-ring model cases cases-check clean

# everything that CI runs, each part even where an earlier one fails
ci:
	@status=0; \
	for target in model cases-check test-targets test-corner-config bench unit-ring ci-flow equiv check-floorplan early; do \
	  $(MAKE) --no-print-directory LEVEL=dsm_tile $$target || status=1; \
	done; \
	$(MAKE) --no-print-directory LEVEL=dsm_top place check-floorplan || status=1; \
	exit $$status

# flow of one level, the tile unless LEVEL names another
synth floorplan place picture equiv check-floorplan outline:
	@$(FLOW) LEVEL=$(LEVEL) $@

# tile through placement, with its checks of constraints, macros and supplies
ci-flow:
	@$(FLOW) LEVEL=dsm_tile place ci-checks

# sign-off's early checks of constraints and taps, on each level's placed DEF
early:
	@status=0; \
	$(FLOW) LEVEL=dsm_tile place && signoff run signoff/dsm_tile.toml --early build/dsm_tile/place.def || status=1; \
	$(FLOW) LEVEL=dsm_top place && signoff run signoff/dsm_top.toml --early build/dsm_top/place.def || status=1; \
	exit $$status

# testbench runs and mutants of both levels, each into its own sign-off folder
bench:
	@status=0; \
	signoff run signoff/dsm_top.toml --only lock,design,bench,mutants,coverage -j $(THREADS) || status=1; \
	signoff run signoff/dsm_tile.toml --only lock,design,bench,mutants,coverage -j $(THREADS) || status=1; \
	exit $$status

# commit outcomes and head writes of the top's RTL around core and ring resets
unit-ring:
	tb/unit_ring/run.sh

model:
	python3 model/check_model.py

cases:
	python3 tb/gen_cases.py
	python3 tests/cases/gen_tile_hb2_half.py

# bench vectors in the tree must be those that the model writes now
cases-check: cases
	@git diff --quiet -- tests/cases || { git diff --stat -- tests/cases; echo "FAIL: tests/cases differ from their generators"; exit 1; }
	@echo "PASS: tests/cases are those that their generators write"

clean:
	rm -rf build/$(LEVEL)

# abstract and timing views of a level, the tile unless LEVEL names another
.PHONY: views
views:
	@$(FLOW) LEVEL=$(LEVEL) views

# scan chains, clock trees, routing and GDS of one level, the tile unless LEVEL names another
.PHONY: stitch cts route final gds routed-picture
stitch cts route final gds routed-picture:
	@$(FLOW) LEVEL=$(LEVEL) $@

# feed points of the tile's sign-off, where the top's via stacks land on its supply straps
.PHONY: tile-sources tile-sources-check
tile-sources:
	@$(FLOW) LEVEL=dsm_top landing-points
	cp build/dsm_top/reports/landing_points.toml signoff/dsm_tile.sources.toml

tile-sources-check:
	@$(FLOW) LEVEL=dsm_top landing-points
	@cmp -s build/dsm_top/reports/landing_points.toml signoff/dsm_tile.sources.toml \
	  || { echo "FAIL: signoff/dsm_tile.sources.toml differs from the top's landing points"; exit 1; }
	@echo "PASS: the tile's sign-off is fed at the top's landing points"

# the project's own checks of the routed levels, after their sign-off runs
.PHONY: own-checks scan-flush reset-sim flat-timing handoff check-handoff check-targets
own-checks:
	@status=0; \
	for target in scan-flush reset-sim flat-timing handoff handoff-timing chip-standin view-arcs check-targets \
	  tile-sources-check; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# scan shift simulation through every chain of both routed levels
scan-flush:
	@status=0; \
	tools/sim/scan_flush.sh dsm_tile || status=1; \
	tools/sim/scan_flush.sh dsm_top || status=1; \
	exit $$status

# four-state reset simulation of the RTL and of the routed top
reset-sim:
	@status=0; \
	for view in rtl netlist; do \
	  for schedule in "" --core-in-traffic --ring-in-traffic; do \
	    tools/sim/reset_sim.sh $$view $$schedule || status=1; \
	  done; \
	done; \
	exit $$status

# flat timing across the hierarchy at SS and FF, from the sign-off folders unless FLAT_SOURCE names another
flat-timing:
	@$(FLOW) LEVEL=dsm_top flat-timing

# hand-off views of the routed top for the chip, built and then checked
handoff check-handoff:
	@$(FLOW) LEVEL=dsm_top $@

# the hand-off views timed alone, in both modes at SS and FF
.PHONY: handoff-timing
handoff-timing:
	@$(FLOW) LEVEL=dsm_top $@

# the specification's targets that sign-off does not measure
check-targets:
	python3 scripts/check_targets.py --abstract build/dsm_top/handoff/dsm_top.lef

# the own checks on bad inputs, each of which must fail
.PHONY: test-checks test-targets
test-checks: test-targets test-corner-config
	@status=0; \
	tests/test_scan_flush.sh || status=1; \
	tb/reset_sim/negative.sh || status=1; \
	python3 scripts/check_flat_timing_negative.py --reports build/flat-timing || status=1; \
	$(FLOW) LEVEL=dsm_top test-handoff || status=1; \
	$(FLOW) LEVEL=dsm_tile test-stage-scripts || status=1; \
	$(FLOW) LEVEL=dsm_top test-stage-scripts || status=1; \
	$(MAKE) --no-print-directory test-standin || status=1; \
	$(FLOW) LEVEL=dsm_tile place && $(FLOW) LEVEL=dsm_top place && sh tests/test_floorplan.sh || status=1; \
	$(FLOW) LEVEL=dsm_top place && tests/test_equiv_top.sh || status=1; \
	exit $$status

test-targets:
	sh tests/test_targets.sh

# the top's corner configuration on good and bad tile reports
.PHONY: test-corner-config
test-corner-config:
	sh tests/test_top_corner_config.sh

# both levels from RTL to GDS with the whole sign-off run of each, the tile first, then the drop at the
# SS and FF power of each level and the project's own checks
.PHONY: signoff
signoff:
	@status=0; \
	$(FLOW) LEVEL=dsm_tile gds || status=1; \
	$(FLOW) LEVEL=dsm_tile check-floorplan || status=1; \
	signoff run signoff/dsm_tile.toml -j $(THREADS) || status=1; \
	$(FLOW) LEVEL=dsm_top gds || status=1; \
	$(FLOW) LEVEL=dsm_top check-floorplan || status=1; \
	signoff run signoff/dsm_top.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory corner-drop || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# chip-level stand-in that routes and times the hand-off views
include flow/standin/standin.mk

# hand-off view arcs against the routed port paths of the sign-off runs, both modes at SS and FF
.PHONY: view-arcs
view-arcs: handoff
	@$(MAKE) --no-print-directory -f flow/lib/flow.mk -f flow/lib/view_arcs.mk LEVEL=dsm_top view-arcs

# static drop at the SS and FF power of each level, the tile first
# The top's configuration of each corner is written from the tile's run at that corner, because every
# tile instance counts with the tile's own power there.
CORNER_DIR = build/corner
.PHONY: corner-drop
corner-drop:
	@status=0; \
	for corner in SS FF; do \
	  signoff run signoff/dsm_tile_corner.toml -D corner=$$corner --only power,ir -j $(THREADS) \
	    --out build/signoff/dsm_tile-$$corner || status=1; \
	  python3 scripts/top_corner_config.py --corner $$corner --tile-report build/signoff/dsm_tile-$$corner/report.json \
	    --output $(CORNER_DIR)/dsm_top_$$corner.toml || { status=1; continue; }; \
	  signoff run $(CORNER_DIR)/dsm_top_$$corner.toml --only power,ir -j $(THREADS) \
	    --out build/signoff/dsm_top-$$corner || status=1; \
	done; \
	exit $$status
