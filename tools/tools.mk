# Tool commands

THREADS ?= 6

SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
EQUIV_TOOL = eqcheck

# synthesis script, driven by the level's variables
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# layout: runs one OpenROAD Tcl script
PNR = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit

# equivalence of the placed netlist with the RTL
EQUIV_SCRIPT = tools/equiv.sh

# versions that go into the stage hashes
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR_TOOL) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV_TOOL) --version 2>/dev/null)

# Messages that mean a constraint matched nothing, named no clock or an object of the wrong kind,
# or left registers or ports untimed: of synthesis, then of layout
SDC_UNMATCHED_MESSAGES = \[SDC-00[236]\]|STA-(0138|03[4-6][0-9]|0440|047[1-4]|3397|9736)
