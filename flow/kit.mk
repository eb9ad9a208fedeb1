# ------------------------------------------------------------------------------
# kit.mk : ASAP7 files used by synthesis and layout
# ------------------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ifeq ($(wildcard $(PLATFORM_DIR)/lef),)
$(error the ASAP7 platform is not at '$(PLATFORM_DIR)': set FLOW_HOME or PLATFORM_DIR)
endif
KIT_LIB      := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF      := $(PLATFORM_DIR)/lef

# Cell groups: LVT flops and logic, SLVT logic for the late paths; the clock
# gate wrapper instantiates the RVT ICG
CELL_GROUPS  := SEQ_LVT:220123 INVBUF_LVT:220122 SIMPLE_LVT:211120 AO_LVT:211120 OA_LVT:211120 \
                INVBUF_SLVT:220122 SIMPLE_SLVT:211120 AO_SLVT:211120 OA_SLVT:211120 SEQ_RVT:220123
cell_lib      = $(foreach group,$(CELL_GROUPS),$(wildcard $(KIT_LIB)/asap7sc7p5t_$(word 1,$(subst :, ,$(group)))_$(1)_nldm_$(word 2,$(subst :, ,$(group))).lib*))

MACROS       := fakeregfile_64x64 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64

LIBS_SS      := $(call cell_lib,SS)
LIBS_FF      := $(call cell_lib,FF)
MACRO_LIBS   := $(foreach macro,$(MACROS),$(KIT_LIB)/$(macro).lib)

TECH_LEF     := $(KIT_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
                $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS   := $(foreach macro,$(MACROS),$(KIT_LEF)/$(macro).lef)
RC_SCRIPT    := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES    := $(PLATFORM_DIR)/rcx_patterns.rules
TRACKS       := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Cell layouts and the stream's layer map. The memory macros have no layout
# in the kit, so their cells stay empty in the GDS.
CELL_GDS     := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
EMPTY_GDS    := fake.*
