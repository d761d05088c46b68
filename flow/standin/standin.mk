# Chip-level stand-in of the macro

.PHONY: chip-standin test-standin
STANDIN = $(MAKE) --no-print-directory -f flow/standin/stages.mk

# hand-off views, then the stand-in built, routed, timed and checked
chip-standin:
	@$(MAKE) --no-print-directory -f flow/lib/flow.mk LEVEL=dsm_top build/dsm_top/handoff/dsm_top.manifest.md5
	@$(STANDIN) standin

# the stand-in's check on faulty copies of its results, each of which must fail
test-standin:
	@$(STANDIN) test-standin
