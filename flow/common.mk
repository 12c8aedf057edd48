# ----------------------------------------------------------------------------
# common.mk  Libraries and settings shared by both levels
# ----------------------------------------------------------------------------

NLDM       := $(PLATFORM_DIR)/lib/NLDM
LEF        := $(PLATFORM_DIR)/lef

# ----------------------------------------------------------------------------
# Libraries at SS
# ----------------------------------------------------------------------------
# LVT leads; SLVT is there for late paths and the clock gate comes from RVT
SS_LIBS    := $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
              $(wildcard $(NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib)
SRAM_LIBS  := $(NLDM)/fakeram_256x128.lib $(NLDM)/fakeram7_64x28.lib
SRAM_LEFS  := $(LEF)/fakeram_256x128.lef $(LEF)/fakeram7_64x28.lef
CELL_LEFS  := $(LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(LEF)/asap7sc7p5t_28_R_1x_220121a.lef

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
