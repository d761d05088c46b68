# Extraction command of the routed levels and the ECO layouts

# Extraction with sign-off's rules and cut resistances, which the router's own extraction leaves out:
# runs one OpenROAD Tcl script without the router's start-up file. It stands apart from tools.mk, so
# that only the extraction stages hash it.
EXTRACT_TOOL = openroad
EXTRACT = $(EXTRACT_TOOL) -no_init -no_splash -threads $(THREADS) -exit
EXTRACT_VERSION := $(EXTRACT_TOOL) $(shell $(EXTRACT_TOOL) -version 2>/dev/null)
