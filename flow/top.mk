# ----------------------------------------------------------------------------
# top.mk  Stages of the top, from synthesis to global route
# ----------------------------------------------------------------------------
# The slices stand as their placed abstract and SS view until the routed
# slice replaces them.

TOP_BUILD    := build/ballast_kvp
TOP_DESIGN   := designs/ballast_kvp.json
TOP_SDC      := constraints/ballast_kvp.sdc
TOP_FILES    ?= $(filter-out rtl/slice/% rtl/common/kvp_sram_%,$(call design_files,$(TOP_DESIGN))) \
                rtl/slice/kvp_slice.sv

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------
TOP_COLUMNS  := 4
TOP_ROWS     := 2
TOP_CHANNEL  := 12
TOP_LAYERS   := M1-M7
TOP_REGIONS  ?= flow/scripts/top_regions.tcl

SLICE_LEF    := $(SLICE_VIEWS)/kvp_slice.lef
SLICE_LIB    := $(SLICE_VIEWS)/kvp_slice_SS.lib
$(SLICE_LIB): $(SLICE_LEF)

top_env = FLOW_TOP=ballast_kvp FLOW_BUILD=$(TOP_BUILD) FLOW_SDC=$(TOP_SDC) \
          FLOW_LIBS="$(SS_LIBS) $(SRAM_LIBS) $(SLICE_LIB)" FLOW_MACRO_LEFS="$(SRAM_LEFS) $(SLICE_LEF)" \
          FLOW_MACRO_SCRIPT=flow/scripts/top_macros.tcl FLOW_REGION_SCRIPT=$(TOP_REGIONS) \
          FLOW_CHANNEL=$(TOP_CHANNEL) FLOW_LAYERS=$(TOP_LAYERS)

.PHONY: top-synth top-floorplan top-place top-route

$(TOP_BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# 1 Synthesis
# ----------------------------------------------------------------------------
# The slice is a black box of its own ports here, because the top sets its
# parameter, which a Liberty cell cannot take; layout links it to the view.
$(TOP_BUILD)/1_synth.v: $(TOP_FILES) $(TOP_SDC) tools/synth.tcl | $(TOP_BUILD)
	SYNTH_TOP=ballast_kvp SYNTH_OUT=$(TOP_BUILD)/1_synth SYNTH_SDC=$(TOP_SDC) \
	SYNTH_FILES="$(TOP_FILES)" SYNTH_BLACKBOXES="kvp_slice" SYNTH_LIBS="$(SRAM_LIBS)" \
	  $(RUN_SYNTHESIS) > $(TOP_BUILD)/1_synth.log 2>&1 || (tail -30 $(TOP_BUILD)/1_synth.log; false)
	sed -E 's/kvp_slice #\(\.PENDING_ENTRIES\([^)]*\)\)/kvp_slice/' $(TOP_BUILD)/1_synth/synth.v > $@
	grep -E "^(cells|registers|area|worst slack) " $(TOP_BUILD)/1_synth.log
top-synth: $(TOP_BUILD)/1_synth.v

# ----------------------------------------------------------------------------
# 2 Floorplan
# ----------------------------------------------------------------------------
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(SLICE_LEF) flow/scripts/top_outline.py flow/scripts/top_pins.py \
                              flow/scripts/floorplan.tcl flow/scripts/top_macros.tcl flow/scripts/top_regions.tcl
	python3 flow/scripts/top_outline.py --slice-lef $(SLICE_LEF) --columns $(TOP_COLUMNS) --rows $(TOP_ROWS) \
	  --channel $(TOP_CHANNEL) --tcl $(TOP_BUILD)/2_outline.tcl --json $(TOP_BUILD)/2_outline.json
	python3 flow/scripts/top_pins.py --netlist $< --top ballast_kvp --outline $(TOP_BUILD)/2_outline.json \
	  --tcl $(TOP_BUILD)/2_pins.tcl --json $(TOP_BUILD)/2_pins.json
	$(top_env) $(RUN_LAYOUT) flow/scripts/floorplan.tcl > $(TOP_BUILD)/2_floorplan.log 2>&1 \
	  || (tail -30 $(TOP_BUILD)/2_floorplan.log; false)
top-floorplan: $(TOP_BUILD)/2_floorplan.odb

# ----------------------------------------------------------------------------
# 3 Power grid, 4 scan swap, 5 global placement, 6 global route
# ----------------------------------------------------------------------------
define top_layout
	$(top_env) FLOW_IN=$(word 1,$^) FLOW_STAGE=$(basename $(notdir $@)) $(RUN_LAYOUT) $(word 2,$^) \
	  > $(@:.odb=.log) 2>&1 || (tail -30 $(@:.odb=.log); false)
endef

$(TOP_BUILD)/3_grid.odb: $(TOP_BUILD)/2_floorplan.odb flow/scripts/top_grid.tcl
	$(top_layout)
$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/3_grid.odb flow/scripts/scan_swap.tcl
	$(top_layout)
$(TOP_BUILD)/5_global.odb: $(TOP_BUILD)/4_scan.odb flow/scripts/global_place.tcl
	$(top_layout)
$(TOP_BUILD)/6_route.odb: $(TOP_BUILD)/5_global.odb flow/scripts/global_route.tcl
	$(top_layout)
top-place: $(TOP_BUILD)/5_global.odb

$(TOP_BUILD)/6_route.channels.rpt: $(TOP_BUILD)/6_route.odb flow/scripts/channel_tracks.py
	python3 flow/scripts/channel_tracks.py --guides $(TOP_BUILD)/6_route.guide --outline $(TOP_BUILD)/2_outline.json \
	  --report $@
top-route: $(TOP_BUILD)/6_route.channels.rpt
