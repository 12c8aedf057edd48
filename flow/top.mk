# ----------------------------------------------------------------------------
# top.mk  Stages of the top, from synthesis to GDS
# ----------------------------------------------------------------------------

TOP_BUILD  := build/ballast_kvp
TOP_DESIGN := designs/ballast_kvp.json
TOP_SDC    := constraints/ballast_kvp.sdc

# The slice enters as a hardened block, by its abstract, its timing views
# and its GDS. Its Liberty cell takes the place of its RTL, so synthesis
# reads only the slice's own module, for its parameter.
SLICE_LEF    ?= build/kvp_slice/views/kvp_slice.lef
SLICE_LIB    ?= build/kvp_slice/views/kvp_slice_SS.lib
SLICE_LIB_FF ?= build/kvp_slice/views/kvp_slice_FF.lib
SLICE_GDS    ?= build/kvp_slice/final.gds
TOP_FILES  ?= $(foreach file,$(call design_files,$(TOP_DESIGN)),$(if $(filter rtl/slice/%,$(file)),$(filter rtl/slice/kvp_slice.sv,$(file)),$(file)))

# Settings for every layout stage of the top
top_env = FLOW_TOP=ballast_kvp FLOW_BUILD=$(TOP_BUILD) FLOW_SDC=$(TOP_SDC) \
          FLOW_LIBS="$(SS_LIBS) $(SRAM_LIBS) $(SLICE_LIB)" FLOW_MACRO_LEFS="$(SLICE_LEF)" \
          FLOW_TOP_CHAINS="clk 64 8 16 pclk 72 1 1" FLOW_CHAIN_LENGTH=1200

# Hold is also repaired and reported at FF
top_corner_libs = $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
                    $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))) \
                  $(wildcard $(NLDM)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_*.lib)
TOP_SS_LIBS = $(SS_LIBS) $(SRAM_LIBS) $(SLICE_LIB)
TOP_FF_LIBS = $(call top_corner_libs,FF) $(SRAM_LIBS) $(SLICE_LIB_FF)
CELL_GDS    = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The slice's abstract and timing view are written together
$(SLICE_LIB): $(SLICE_LEF)

.PHONY: top-synth top-floorplan top-place top-clock top-route top-detail top-final top-picture top-report top-timing \
        top-clock-report top-final-report top-bumps top-signoff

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
$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/3_grid.odb flow/scripts/scan_swap.tcl | $(TOP_BUILD)/3_bumps.ok
	$(top_layout)
$(TOP_BUILD)/5_global.odb: $(TOP_BUILD)/4_scan.odb flow/scripts/top_global_place.tcl flow/scripts/top_regions.tcl \
                           flow/scripts/top_port_buffers.tcl \
                           flow/scripts/top_region_join.tcl
	$(top_layout)
$(TOP_BUILD)/6_stitch.odb: $(TOP_BUILD)/5_global.odb flow/scripts/top_scan_stitch.tcl
	$(top_layout)
$(TOP_BUILD)/7_place.odb: $(TOP_BUILD)/6_stitch.odb flow/scripts/top_detail_place.tcl flow/scripts/top_region_join.tcl
	$(top_layout)
top-place: $(TOP_BUILD)/7_place.odb

# ----------------------------------------------------------------------------
# 8 Clock trunk, H-tree and trees, with repair at SS and FF
# ----------------------------------------------------------------------------
# The value ports' registers are clocked TOP_VALUE_LEAD ps ahead of the
# slice registers (top_clock.tcl). With 20 ps the routed hold stage put
# about 2,200 more delay cells into its first round than with 55 ps, and
# had not ended after 90 minutes and 15 rounds (top-clock-9), so the lead
# stays at 55 ps.
TOP_VALUE_LEAD := 55
$(TOP_BUILD)/8_clock.odb: $(TOP_BUILD)/7_place.odb flow/scripts/top_clock.tcl flow/scripts/top_corners.tcl \
                          flow/scripts/top_slice_view.tcl flow/scripts/top_region_join.tcl $(SLICE_LIB_FF) flow/top.mk
	$(top_env) FLOW_FAST_LIBS="$(TOP_FF_LIBS)" FLOW_VALUE_LEAD=$(TOP_VALUE_LEAD) FLOW_IN=$< FLOW_STAGE=8_clock \
	  $(RUN_LAYOUT) flow/scripts/top_clock.tcl \
	  > $(TOP_BUILD)/8_clock.log 2>&1 || (tail -30 $(TOP_BUILD)/8_clock.log; false)
top-clock: $(TOP_BUILD)/8_clock.odb

# ----------------------------------------------------------------------------
# 9 Global route and channel use
# ----------------------------------------------------------------------------
$(TOP_BUILD)/9_route.odb: $(TOP_BUILD)/8_clock.odb flow/scripts/top_global_route.tcl flow/scripts/top_corners.tcl \
                          flow/scripts/top_slice_view.tcl
	$(top_env) FLOW_FAST_LIBS="$(TOP_FF_LIBS)" FLOW_IN=$< FLOW_STAGE=9_route $(RUN_LAYOUT) \
	  flow/scripts/top_global_route.tcl > $(TOP_BUILD)/9_route.log 2>&1 || (tail -30 $(TOP_BUILD)/9_route.log; false)
$(TOP_BUILD)/9_channels.rpt: $(TOP_BUILD)/9_route.odb flow/scripts/top_channels.py
	python3 flow/scripts/top_channels.py --guides $(TOP_BUILD)/9_route.guide --outline $(TOP_BUILD)/2_pins.json \
	  --def $(TOP_BUILD)/9_route.def --log $(TOP_BUILD)/9_route.log --congestion $(TOP_BUILD)/9_route.congestion.rpt > $@.new || (cat $@.new; false)
	mv $@.new $@
	cat $@
top-route: $(TOP_BUILD)/9_channels.rpt

# ----------------------------------------------------------------------------
# 10 Detailed route and hold repair on the routes
# ----------------------------------------------------------------------------
$(TOP_BUILD)/10_detail.odb: $(TOP_BUILD)/9_channels.rpt flow/scripts/top_detail_route.tcl
	$(top_env) FLOW_IN=$(TOP_BUILD)/9_route.odb FLOW_STAGE=10_detail $(RUN_LAYOUT) \
	  flow/scripts/top_detail_route.tcl > $(TOP_BUILD)/10_detail.log 2>&1 || (tail -30 $(TOP_BUILD)/10_detail.log; false)
top-detail: $(TOP_BUILD)/10_detail.odb

# The groups of top registers measured on the extracted detailed routes and
# delayed in front of their taps (top_routed_level.tcl), with the clock
# stage's lead for the value group
$(TOP_BUILD)/10_level.odb: $(TOP_BUILD)/10_detail.odb flow/scripts/top_routed_level.tcl flow/scripts/top_slice_view.tcl \
                           flow/top.mk
	$(top_env) FLOW_VALUE_LEAD=$(TOP_VALUE_LEAD) FLOW_IN=$< FLOW_STAGE=10_level $(RUN_LAYOUT) \
	  flow/scripts/top_routed_level.tcl > $(TOP_BUILD)/10_level.log 2>&1 || (tail -30 $(TOP_BUILD)/10_level.log; false)

# Hold on the extracted routes, with a margin for sign-off's extraction
# (top_routed_hold.tcl). The clock nets come from sign-off's parasitics of
# the last final where they are newer than the route; they are made after
# this stage, so they are no prerequisite of it.
TOP_ROUTED_HOLD_MARGIN  := 10
TOP_ROUTED_SETUP_MARGIN := 15
TOP_SIGNOFF_PARASITICS ?= build/signoff/par/parasitics/FF.spef
$(TOP_BUILD)/10_hold.odb: $(TOP_BUILD)/10_level.odb flow/scripts/top_routed_hold.tcl flow/scripts/top_corners.tcl \
                          flow/scripts/spef_nets.py $(SLICE_LIB_FF)
	$(top_env) FLOW_FAST_LIBS="$(TOP_FF_LIBS)" FLOW_ROUTED_HOLD_MARGIN=$(TOP_ROUTED_HOLD_MARGIN) \
	  FLOW_ROUTED_SETUP_MARGIN=$(TOP_ROUTED_SETUP_MARGIN) FLOW_IN=$< \
	  FLOW_SIGNOFF_PARASITICS=$(TOP_SIGNOFF_PARASITICS) FLOW_STAGE=10_hold $(RUN_LAYOUT) flow/scripts/top_routed_hold.tcl \
	  > $(TOP_BUILD)/10_hold.log 2>&1 || (tail -30 $(TOP_BUILD)/10_hold.log; false)

# ----------------------------------------------------------------------------
# 11 Fill, final database, netlist, parasitics and GDS
# ----------------------------------------------------------------------------
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/10_hold.odb flow/scripts/top_final.tcl
	$(top_env) FLOW_IN=$< FLOW_STAGE=final $(RUN_LAYOUT) flow/scripts/top_final.tcl \
	  > $(TOP_BUILD)/11_final.log 2>&1 || (tail -30 $(TOP_BUILD)/11_final.log; false)
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb flow/scripts/top_gds.py $(SLICE_GDS)
	$(PYTHON_EXE) flow/scripts/top_gds.py --def $(TOP_BUILD)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lefs $(LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SLICE_LEF) --cell-gds $(CELL_GDS) \
	  --slice-gds $(SLICE_GDS) --allow-empty 'fakeram*' --out $@ \
	  > $(TOP_BUILD)/11_gds.log 2>&1 || (tail -30 $(TOP_BUILD)/11_gds.log; false)
top-final: $(TOP_BUILD)/final.gds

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

# Timing, latency and skew at each corner, in a session of that corner alone
$(TOP_BUILD)/8_clock.%.rpt: $(TOP_BUILD)/8_clock.odb flow/scripts/top_corner_report.tcl $(TOP_SDC)
	$(top_env) FLOW_LIBS="$(TOP_$*_LIBS)" FLOW_IN=$< FLOW_CORNER=$* FLOW_PARASITICS=placement FLOW_REPORT=$@ \
	  $(RUN_LAYOUT) flow/scripts/top_corner_report.tcl > $(TOP_BUILD)/8_clock.$*.log 2>&1 \
	  || (tail -30 $(TOP_BUILD)/8_clock.$*.log; false)
$(TOP_BUILD)/final.%.rpt: $(TOP_BUILD)/final.odb flow/scripts/top_corner_report.tcl $(TOP_SDC)
	$(top_env) FLOW_LIBS="$(TOP_$*_LIBS)" FLOW_IN=$< FLOW_CORNER=$* FLOW_PARASITICS=$(TOP_BUILD)/final.spef \
	  FLOW_REPORT=$@ $(RUN_LAYOUT) flow/scripts/top_corner_report.tcl > $(TOP_BUILD)/final.$*.log 2>&1 \
	  || (tail -30 $(TOP_BUILD)/final.$*.log; false)
top-clock-report: $(TOP_BUILD)/8_clock.SS.rpt $(TOP_BUILD)/8_clock.FF.rpt
top-final-report: $(TOP_BUILD)/final.SS.rpt $(TOP_BUILD)/final.FF.rpt

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.odb flow/scripts/top_picture.tcl
	FLOW_DEF=$(TOP_BUILD)/final.def FLOW_IMAGE=$@ \
	FLOW_LEFS="$(LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SLICE_LEF)" \
	  $(RUN_PICTURE) -gui flow/scripts/top_picture.tcl > $(TOP_BUILD)/final_picture.log 2>&1 \
	  || (tail -30 $(TOP_BUILD)/final_picture.log; false)
top-picture: $(TOP_BUILD)/final.png
top-report: $(TOP_BUILD)/7_place.timing.rpt top-timing $(TOP_BUILD)/9_channels.rpt top-clock-report top-final-report \
            $(TOP_BUILD)/final.png

# ----------------------------------------------------------------------------
# Bumps and sign-off
# ----------------------------------------------------------------------------
# The bump sources in the sign-off configuration are written from the grid,
# and committed with it
top-bumps: $(TOP_BUILD)/3_grid.odb flow/scripts/top_bumps.py
	python3 flow/scripts/top_bumps.py --def $(TOP_BUILD)/3_grid.def --toml signoff/ballast_kvp.toml

# The layout goes on from the grid only while the committed sources are the
# grid's: a changed die or strap pattern stops it here
$(TOP_BUILD)/3_bumps.ok: $(TOP_BUILD)/3_grid.odb flow/scripts/top_bumps.py signoff/ballast_kvp.toml
	python3 flow/scripts/top_bumps.py --def $(TOP_BUILD)/3_grid.def --toml signoff/ballast_kvp.toml --check
	touch $@

top-signoff: $(TOP_BUILD)/final.gds
	signoff run signoff/ballast_kvp.toml --out build/signoff/ballast_kvp -j $(FLOW_THREADS) --record
