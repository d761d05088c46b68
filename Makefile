# Riebeckite-DSM

LEVEL ?= dsm_tile
THREADS ?= 8
export THREADS
FLOW = $(MAKE) --no-print-directory -f flow/lib/flow.mk

.PHONY: synth floorplan place picture equiv check-floorplan ci ci-flow early bench model cases cases-check clean

# everything that CI runs, each part even where an earlier one fails
ci:
	@status=0; \
	for target in model cases-check test-targets bench ci-flow equiv check-floorplan early; do \
	  $(MAKE) --no-print-directory LEVEL=dsm_tile $$target || status=1; \
	done; \
	$(MAKE) --no-print-directory LEVEL=dsm_top place check-floorplan || status=1; \
	$(MAKE) --no-print-directory eco-bench || status=1; \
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
	signoff run signoff/dsm_top.toml --only lock,design,bench,mutants,coverage -j $(THREADS) || status=1; \
	signoff run signoff/dsm_tile.toml --only lock,design,bench,mutants,coverage -j $(THREADS) || status=1; \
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

# the project's own checks of the routed levels, after their sign-off runs
.PHONY: own-checks scan-flush reset-sim flat-timing handoff check-handoff check-targets
own-checks:
	@status=0; \
	for target in scan-flush reset-sim flat-timing handoff handoff-timing chip-standin check-targets tile-sources-check; do \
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
test-checks: test-targets
	@status=0; \
	tests/test_scan_flush.sh || status=1; \
	tb/reset_sim/negative.sh || status=1; \
	python3 scripts/check_flat_timing_negative.py --reports build/flat-timing || status=1; \
	$(FLOW) LEVEL=dsm_top test-handoff || status=1; \
	$(FLOW) LEVEL=dsm_tile test-stage-scripts || status=1; \
	$(FLOW) LEVEL=dsm_top test-stage-scripts || status=1; \
	$(MAKE) --no-print-directory test-standin || status=1; \
	$(FLOW) LEVEL=dsm_tile place && $(FLOW) LEVEL=dsm_top place && sh tests/test_floorplan.sh || status=1; \
	exit $$status

test-targets:
	sh tests/test_targets.sh

# release 1.0 from RTL to GDS with its whole sign-off run, its layouts checked against the release's MD5,
# then the ECO of release 1.2 on those layouts with the whole sign-off run of each ECO level, the tile
# first, and the project's own checks on the ECO layouts
.PHONY: signoff release-1.0-check
signoff:
	@status=0; \
	$(FLOW) LEVEL=dsm_tile gds || status=1; \
	$(FLOW) LEVEL=dsm_tile check-floorplan || status=1; \
	signoff run signoff/dsm_tile.toml -j $(THREADS) || status=1; \
	$(FLOW) LEVEL=dsm_top gds || status=1; \
	$(FLOW) LEVEL=dsm_top check-floorplan || status=1; \
	signoff run signoff/dsm_top.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory release-1.0-check || status=1; \
	$(MAKE) --no-print-directory eco-tile || status=1; \
	signoff run signoff/dsm_tile_eco.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory eco-top || status=1; \
	signoff run signoff/dsm_top_eco.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory own-checks-eco || status=1; \
	exit $$status

# the four layout files of release 1.0, as doc/release.rst gives their MD5
release-1.0-check:
	@md5sum --strict -c eco/release-1.0.md5 && echo "PASS: the layouts of release 1.0 are those of the release"

# chip-level stand-in that routes and times the hand-off views
include flow/standin/standin.mk

# release 1.2: the changed sources in build/eco/src, then the ECO of each level on its routed release database
ECO = $(MAKE) --no-print-directory -f flow/lib/eco.mk -f flow/lib/eco_views.mk
ECO_SOURCES = $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*.py model/*.py tests/cases/*.hex)
.PHONY: eco-sources eco eco-tile eco-top

eco-sources: build/eco/src/patched

# The drive mute of release 1.1 first, then the ring accept of release 1.2
ECO_PATCHES = eco/mute.patch eco/ring-accept.patch

build/eco/src/patched: $(ECO_PATCHES) $(ECO_SOURCES)
	@echo "[eco] sources of release 1.2"
	@rm -rf build/eco/src && mkdir -p build/eco/src/tests
	@cp -r rtl tb model build/eco/src/ && cp -r tests/cases build/eco/src/tests/
	@for patch in $(ECO_PATCHES); do patch -d build/eco/src -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	@cd build/eco/src && python3 tb/gen_cases.py > /dev/null
	@touch $@

eco-tile: eco-sources
	@$(ECO) LEVEL=dsm_tile eco-synth
	@$(ECO) LEVEL=dsm_tile eco-macro-views

eco-top: eco-tile
	@$(ECO) LEVEL=dsm_top eco-synth
	@$(ECO) LEVEL=dsm_top eco-gds
	@$(ECO) LEVEL=dsm_top eco-extract

eco: eco-top

# lock, design and bench checks of both ECO configurations on the changed sources
.PHONY: eco-bench
eco-bench: eco-sources
	@status=0; \
	for level in dsm_tile dsm_top; do \
	  signoff run signoff/$${level}_eco.toml --only lock,design,bench -j $(THREADS) --out build/eco/checks/$$level \
	    || status=1; \
	done; \
	exit $$status

# the own checks on the ECO layouts, each into its own folder under build/eco
include flow/lib/own_checks_eco.mk
