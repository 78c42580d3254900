# reduced-stack ASAP7 platform, written by flow/platform/make_platform.tcl

KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR ?= $(BUILD)/platform/asap7_m7

VT_TAGS := R L SL
CORNERS := SS TT FF
MACRO := fakeregfile_32x46

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEF := $(PLATFORM_DIR)/lef/$(MACRO).lef
GDS_FILES := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# cell Liberty of one corner, by its tag
cell_libs = $(foreach vt,$(VT_TAGS),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
    AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
    SEQ_$(vt)VT_$(1)_nldm_220123.lib SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz))
SLOW_LIB_FILES := $(call cell_libs,SS)
TYPICAL_LIB_FILES := $(call cell_libs,TT)
FAST_LIB_FILES := $(call cell_libs,FF)

# the macro has a typical view only, which every corner takes
MACRO_LIB := $(PLATFORM_DIR)/lib/NLDM/$(MACRO).lib

SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
TAPCELL_TCL := $(PLATFORM_DIR)/openRoad/tapcell.tcl
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH_FILE := $(PLATFORM_DIR)/KLayout/asap7.lyt
KLAYOUT_LAYER_FILE := $(PLATFORM_DIR)/KLayout/asap7.lyp
KLAYOUT_DRC_FILE := $(PLATFORM_DIR)/drc/asap7.lydrc
PLACE_SITE := asap7sc7p5t
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7

PLATFORM_STAMP := $(PLATFORM_DIR)/reduction.txt

export PLATFORM_DIR TECH_LEF SC_LEF MACRO_LEF GDS_FILES SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES MACRO_LIB
export SET_RC_TCL MAKE_TRACKS TAPCELL_TCL RCX_RULES KLAYOUT_TECH_FILE KLAYOUT_LAYER_FILE KLAYOUT_DRC_FILE
export PLACE_SITE MIN_ROUTING_LAYER MAX_ROUTING_LAYER
