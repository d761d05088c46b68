# ASAP7 kit settings

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
PLACE_SITE = asap7sc7p5t

# cells of one threshold flavour: L, SL or R
vt_tag = $(patsubst %VT,%,$(1))
vt_lef = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(1))_1x_220121a.lef
vt_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz

# the first flavour of ASAP7_USE_VT gives the flops, taps and ties
PRIMARY_VT = $(firstword $(ASAP7_USE_VT))
SC_LEF = $(foreach vt,$(ASAP7_USE_VT),$(call vt_lef,$(vt)))
SLOW_LIB_FILES = $(foreach vt,$(ASAP7_USE_VT),$(call vt_libs,$(vt),SS))
FAST_LIB_FILES = $(foreach vt,$(ASAP7_USE_VT),$(call vt_libs,$(vt),FF))
TAP_CELL_NAME = TAPCELL_ASAP7_75t_$(call vt_tag,$(PRIMARY_VT))

# scan twins exist only for DFFHQN and DFFLQN, as SDFH and SDFL
NO_SCAN_TWIN_CELLS = DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
SCAN_CELLS = SDF*
