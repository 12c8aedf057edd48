# ----------------------------------------------------------------------------
# top.mk  Stages of the top, from synthesis to global route
# ----------------------------------------------------------------------------

TOP_BUILD  := build/ballast_kvp
TOP_DESIGN := designs/ballast_kvp.json
TOP_SDC    := constraints/ballast_kvp.sdc

# The slice enters as a hardened block, by the views of its placed database.
# Its Liberty cell takes the place of its RTL, so synthesis reads only the
# slice's own module, for its parameter.
SLICE_LEF  ?= build/kvp_slice/views/kvp_slice.lef
SLICE_LIB  ?= build/kvp_slice/views/kvp_slice_SS.lib
TOP_FILES  ?= $(foreach file,$(call design_files,$(TOP_DESIGN)),$(if $(filter rtl/slice/%,$(file)),$(filter rtl/slice/kvp_slice.sv,$(file)),$(file)))

# Settings for every layout stage of the top
top_env = FLOW_TOP=ballast_kvp FLOW_BUILD=$(TOP_BUILD) FLOW_SDC=$(TOP_SDC) \
          FLOW_LIBS="$(SS_LIBS) $(SRAM_LIBS) $(SLICE_LIB)" FLOW_MACRO_LEFS="$(SLICE_LEF)" \
          FLOW_TOP_CHAINS="clk 64 8 16 pclk 72 1 1" FLOW_CHAIN_LENGTH=1200

# The slice's abstract and timing view are written together
$(SLICE_LIB): $(SLICE_LEF)

.PHONY: top-synth top-floorplan top-place top-route top-picture top-report top-timing

$(TOP_BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# 1 Synthesis
# ----------------------------------------------------------------------------
$(TOP_BUILD)/1_synth.v: $(TOP_FILES) $(TOP_SDC) $(SLICE_LIB) tools/synth.tcl | $(TOP_BUILD)
	SYNTH_TOP=ballast_kvp SYNTH_OUT=$(TOP_BUILD)/1_synth SYNTH_SDC=$(TOP_SDC) \
	SYNTH_FILES="$(TOP_FILES)" SYNTH_BLACKBOXES="kvp_slice" SYNTH_LIBS="$(SLICE_LIB)" \
	  $(RUN_SYNTHESIS) > $(TOP_BUILD)/1_synth.log 2>&1 || (tail -30 $(TOP_BUILD)/1_synth.log; false)
	cp $(TOP_BUILD)/1_synth/synth.v $@
	grep -E "^(cells|registers|area|worst slack) " $(TOP_BUILD)/1_synth.log
top-synth: $(TOP_BUILD)/1_synth.v

# ----------------------------------------------------------------------------
# 2 Floorplan
# ----------------------------------------------------------------------------
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(SLICE_LEF) flow/scripts/top_floorplan.tcl \
                              flow/scripts/top_pins.py
	python3 flow/scripts/top_pins.py --netlist $< --top ballast_kvp --slice-lef $(SLICE_LEF) \
	  --tcl $(TOP_BUILD)/2_pins.tcl --json $(TOP_BUILD)/2_pins.json
	$(top_env) FLOW_STAGE=2_floorplan $(RUN_LAYOUT) flow/scripts/top_floorplan.tcl \
	  > $(TOP_BUILD)/2_floorplan.log 2>&1 || (tail -30 $(TOP_BUILD)/2_floorplan.log; false)
top-floorplan: $(TOP_BUILD)/2_floorplan.odb

# ----------------------------------------------------------------------------
# 3 Power grid, 4 scan swap, 5 global placement, 6 scan stitch, 7 detailed placement
# ----------------------------------------------------------------------------
define top_layout
	$(top_env) FLOW_IN=$(word 1,$^) FLOW_STAGE=$(basename $(notdir $@)) $(RUN_LAYOUT) $(word 2,$^) \
	  > $(@:.odb=.log) 2>&1 || (tail -30 $(@:.odb=.log); false)
endef

$(TOP_BUILD)/3_grid.odb: $(TOP_BUILD)/2_floorplan.odb flow/scripts/top_grid.tcl
	$(top_layout)
$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/3_grid.odb flow/scripts/scan_swap.tcl
	$(top_layout)
$(TOP_BUILD)/5_global.odb: $(TOP_BUILD)/4_scan.odb flow/scripts/top_global_place.tcl flow/scripts/top_regions.tcl \
                           flow/scripts/top_region_join.tcl
	$(top_layout)
$(TOP_BUILD)/6_stitch.odb: $(TOP_BUILD)/5_global.odb flow/scripts/top_scan_stitch.tcl
	$(top_layout)
$(TOP_BUILD)/7_place.odb: $(TOP_BUILD)/6_stitch.odb flow/scripts/top_detail_place.tcl flow/scripts/top_region_join.tcl
	$(top_layout)
top-place: $(TOP_BUILD)/7_place.odb

# ----------------------------------------------------------------------------
# 8 Global route and channel use
# ----------------------------------------------------------------------------
$(TOP_BUILD)/8_route.odb: $(TOP_BUILD)/7_place.odb flow/scripts/top_global_route.tcl
	$(top_layout)
$(TOP_BUILD)/8_channels.rpt: $(TOP_BUILD)/8_route.odb flow/scripts/top_channels.py
	python3 flow/scripts/top_channels.py --guides $(TOP_BUILD)/8_route.guide --outline $(TOP_BUILD)/2_pins.json \
	  --def $(TOP_BUILD)/8_route.def --log $(TOP_BUILD)/8_route.log > $@.new || (cat $@.new; false)
	mv $@.new $@
	cat $@
top-route: $(TOP_BUILD)/8_channels.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
$(TOP_BUILD)/7_place.timing.rpt: $(TOP_BUILD)/7_place.odb flow/scripts/report.tcl
	$(top_env) FLOW_IN=$< FLOW_REPORT=$@ $(RUN_LAYOUT) flow/scripts/report.tcl > $(TOP_BUILD)/7_report.log 2>&1 \
	  || (tail -30 $(TOP_BUILD)/7_report.log; false)
# The placed top in each sign-off mode, from the constraints as sign-off reads them
$(TOP_BUILD)/7_place.%.rpt: $(TOP_BUILD)/7_place.odb flow/scripts/top_report.tcl $(TOP_SDC)
	$(top_env) FLOW_IN=$< FLOW_MODE=$* FLOW_REPORT=$@ $(RUN_LAYOUT) flow/scripts/top_report.tcl \
	  > $(TOP_BUILD)/7_report.$*.log 2>&1 || (tail -30 $(TOP_BUILD)/7_report.$*.log; false)
top-timing: $(TOP_BUILD)/7_place.func.rpt $(TOP_BUILD)/7_place.shift.rpt

$(TOP_BUILD)/8_route.png: $(TOP_BUILD)/8_route.odb flow/scripts/top_picture.tcl
	FLOW_DEF=$(TOP_BUILD)/8_route.def FLOW_IMAGE=$@ \
	FLOW_LEFS="$(LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SLICE_LEF)" \
	  $(RUN_PICTURE) -gui flow/scripts/top_picture.tcl > $(TOP_BUILD)/8_picture.log 2>&1 \
	  || (tail -30 $(TOP_BUILD)/8_picture.log; false)
top-picture: $(TOP_BUILD)/8_route.png
top-report: $(TOP_BUILD)/7_place.timing.rpt top-timing $(TOP_BUILD)/8_channels.rpt $(TOP_BUILD)/8_route.png
