# Riebeckite-DSM

LEVEL ?= dsm_tile
THREADS ?= 8
export THREADS
FLOW = $(MAKE) --no-print-directory -f flow/lib/flow.mk

.PHONY: synth floorplan place picture equiv check-floorplan ci ci-flow early bench model cases cases-check clean

# everything that CI runs, each part even where an earlier one fails
ci:
	@status=0; \
	for target in model cases-check bench ci-flow equiv check-floorplan early; do \
	  $(MAKE) --no-print-directory LEVEL=dsm_tile $$target || status=1; \
	done; \
	$(MAKE) --no-print-directory LEVEL=dsm_top place check-floorplan || status=1; \
	exit $$status

# flow of one level, the tile unless LEVEL names another
synth floorplan place picture equiv check-floorplan:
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
	signoff run signoff/dsm_top.toml --only lock,design,bench,mutants -j $(THREADS) || status=1; \
	signoff run signoff/dsm_tile.toml --only lock,design,bench,mutants -j $(THREADS) || status=1; \
	exit $$status

model:
	python3 model/check_model.py

cases:
	python3 tb/gen_cases.py

# bench vectors in the tree must be those that the model writes now
cases-check: cases
	@git diff --quiet -- tests/cases || { git diff --stat -- tests/cases; echo "FAIL: tests/cases differ from tb/gen_cases.py"; exit 1; }
	@echo "PASS: tests/cases are those that tb/gen_cases.py writes"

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

# every level from RTL to GDS, the project's own checks and the whole sign-off run, the tile first
.PHONY: signoff
signoff:
	@status=0; \
	$(FLOW) LEVEL=dsm_tile gds || status=1; \
	$(FLOW) LEVEL=dsm_tile check-floorplan || status=1; \
	signoff run signoff/dsm_tile.toml -j $(THREADS) || status=1; \
	$(FLOW) LEVEL=dsm_top gds || status=1; \
	$(FLOW) LEVEL=dsm_top check-floorplan || status=1; \
	$(MAKE) --no-print-directory tile-sources-check || status=1; \
	signoff run signoff/dsm_top.toml -j $(THREADS) || status=1; \
	exit $$status
