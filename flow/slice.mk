# ----------------------------------------------------------------------------
# slice.mk  Stages of the slice, from synthesis to detailed placement
# ----------------------------------------------------------------------------

SLICE_BUILD  := build/kvp_slice
SLICE_DESIGN := designs/kvp_slice.json
SLICE_SDC    := constraints/kvp_slice.sdc
SLICE_FILES  ?= $(call design_files,$(SLICE_DESIGN))

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
SLICE_UTILIZATION   := 0.54
SLICE_ASPECT        := 2
# The routed slice is held to 54%. The tree, hold buffers and repairs after
# placement add 4.1 to 4.7 points, so the placed slice is held to 50%.
SLICE_PLACED_UTILIZATION := 0.50
# Frozen outline: the routed area of run slice-route-2 (cells, taps and
# macros, 24,265.5 um2) at 54% in a 1:2 core, on the site and row grid
SLICE_CORE_WIDTH    := 149.904
SLICE_CORE_HEIGHT   := 299.7
SLICE_LAYERS        := M1-M6
SLICE_SCAN_PORTS    := 8
SLICE_CHAINS        := 32
SLICE_CHAIN_LENGTH  := 1200
SLICE_CHAIN_BALANCE := 2
SLICE_SYNCHRONIZERS :=

# Settings for every layout stage of the slice
slice_env = FLOW_TOP=kvp_slice FLOW_BUILD=$(SLICE_BUILD) FLOW_SDC=$(SLICE_SDC) \
            FLOW_LIBS="$(SS_LIBS) $(SRAM_LIBS)" FLOW_MACRO_LEFS="$(SRAM_LEFS)" \
            FLOW_MACRO_SCRIPT=flow/scripts/slice_macros.tcl FLOW_CHAINS=$(SLICE_CHAINS) FLOW_SCAN_PORTS=$(SLICE_SCAN_PORTS) \
            FLOW_CHAIN_LENGTH=$(SLICE_CHAIN_LENGTH) FLOW_LAYERS=$(SLICE_LAYERS) FLOW_SYNCHRONIZERS="$(SLICE_SYNCHRONIZERS)"

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-groute slice-route slice-final slice-report slice-check slice-check-cases slice-early slice-equivalence \
        slice-views slice-layout slice-constraints slice-flow-cases slice-scan-shift

$(SLICE_BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# 1 Synthesis
# ----------------------------------------------------------------------------
$(SLICE_BUILD)/1_synth.v: $(SLICE_FILES) $(SLICE_SDC) tools/synth.tcl | $(SLICE_BUILD)
	SYNTH_TOP=kvp_slice SYNTH_OUT=$(SLICE_BUILD)/1_synth SYNTH_SDC=$(SLICE_SDC) \
	SYNTH_FILES="$(SLICE_FILES)" SYNTH_BLACKBOXES="" SYNTH_LIBS="$(SRAM_LIBS)" \
	  $(RUN_SYNTHESIS) > $(SLICE_BUILD)/1_synth.log 2>&1 || (tail -30 $(SLICE_BUILD)/1_synth.log; false)
	cp $(SLICE_BUILD)/1_synth/synth.v $@
	grep -E "^(cells|registers|area|worst slack) " $(SLICE_BUILD)/1_synth.log
slice-synth: $(SLICE_BUILD)/1_synth.v

# ----------------------------------------------------------------------------
# 2 Floorplan
# ----------------------------------------------------------------------------
$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/1_synth.v flow/scripts/outline.py flow/scripts/slice_pins.py \
                                flow/scripts/floorplan.tcl flow/scripts/slice_macros.tcl
	python3 flow/scripts/outline.py --width $(SLICE_CORE_WIDTH) --height $(SLICE_CORE_HEIGHT) \
	  --tcl $(SLICE_BUILD)/2_outline.tcl --json $(SLICE_BUILD)/2_outline.json
	python3 flow/scripts/slice_pins.py --netlist $< --top kvp_slice --outline $(SLICE_BUILD)/2_outline.json \
	  --tcl $(SLICE_BUILD)/2_pins.tcl --json $(SLICE_BUILD)/2_pins.json
	$(slice_env) $(RUN_LAYOUT) flow/scripts/floorplan.tcl > $(SLICE_BUILD)/2_floorplan.log 2>&1 \
	  || (tail -30 $(SLICE_BUILD)/2_floorplan.log; false)
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb

# ----------------------------------------------------------------------------
# 3 Power grid, 4 scan swap, 5 global placement, 6 scan stitch, 7 detailed placement
# ----------------------------------------------------------------------------
define slice_layout
	$(slice_env) FLOW_IN=$(word 1,$^) FLOW_STAGE=$(basename $(notdir $@)) $(RUN_LAYOUT) $(word 2,$^) \
	  > $(@:.odb=.log) 2>&1 || (tail -30 $(@:.odb=.log); false)
endef

$(SLICE_BUILD)/3_grid.odb: $(SLICE_BUILD)/2_floorplan.odb flow/scripts/grid.tcl
	$(slice_layout)
$(SLICE_BUILD)/4_scan.odb: $(SLICE_BUILD)/3_grid.odb flow/scripts/scan_swap.tcl
	$(slice_layout)
$(SLICE_BUILD)/5_global.odb: $(SLICE_BUILD)/4_scan.odb flow/scripts/global_place.tcl
	$(slice_layout)
$(SLICE_BUILD)/6_stitch.odb: $(SLICE_BUILD)/5_global.odb flow/scripts/scan_stitch.tcl
	$(slice_layout)
$(SLICE_BUILD)/7_place.odb: $(SLICE_BUILD)/6_stitch.odb flow/scripts/detail_place.tcl flow/scripts/port_buffers.tcl
	$(slice_layout)

slice-place: $(SLICE_BUILD)/7_place.odb

# ----------------------------------------------------------------------------
# 8 Clock tree and post-tree repair
# ----------------------------------------------------------------------------
# From the tree on, every stage times SS and FF together
SLICE_CLOCK_BUFFERS := BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
SLICE_CLOCK_SKEW    := 30
SLICE_CLOCK_SLEW    := 50
SLICE_HOLD_MARGIN   := 10

# Registers hang on the clock in clusters of at most SLICE_CLOCK_CLUSTER,
# each behind its own gate copy or leaf buffer
SLICE_CLOCK_CLUSTER := 20
SLICE_CLOCK_SPAN    := 30
SLICE_CLOCK_GATE    := ICGx8DC_ASAP7_75t_SL
SLICE_CLOCK_LEAF    := BUFx16f_ASAP7_75t_SL

slice_corner_env = $(slice_env) FLOW_FAST_LIBS="$(FF_LIBS) $(SRAM_LIBS)" FLOW_CLOCK_BUFFERS="$(SLICE_CLOCK_BUFFERS)" \
                   FLOW_CLOCK_SKEW=$(SLICE_CLOCK_SKEW) FLOW_CLOCK_SLEW=$(SLICE_CLOCK_SLEW) FLOW_HOLD_MARGIN=$(SLICE_HOLD_MARGIN) \
                   FLOW_ROUTE_ADJUSTMENT=$(SLICE_ROUTE_ADJUSTMENT) FLOW_ROUTE_HOLD_MARGIN=$(SLICE_ROUTE_HOLD_MARGIN) \
                   FLOW_ROUTED_HOLD_MARGIN=$(SLICE_ROUTED_HOLD_MARGIN) \
                   FLOW_CLOCK_CLUSTER=$(SLICE_CLOCK_CLUSTER) FLOW_CLOCK_SPAN=$(SLICE_CLOCK_SPAN) FLOW_CLOCK_GATE=$(SLICE_CLOCK_GATE) \
                   FLOW_CLOCK_LEAF=$(SLICE_CLOCK_LEAF)

define slice_corner_layout
	$(slice_corner_env) FLOW_IN=$(word 1,$^) FLOW_STAGE=$(basename $(notdir $@)) $(RUN_LAYOUT) $(word 2,$^) \
	  > $(@:.odb=.log) 2>&1 || (tail -30 $(@:.odb=.log); false)
endef

$(SLICE_BUILD)/8_cts.odb: $(SLICE_BUILD)/7_place.odb flow/scripts/clock_tree.tcl flow/scripts/port_buffers.tcl flow/scripts/clock_clusters.tcl \
                          flow/scripts/scan_order.tcl
	$(slice_corner_layout)

slice-cts: $(SLICE_BUILD)/8_cts.odb

# ----------------------------------------------------------------------------
# 9 Global route
# ----------------------------------------------------------------------------
# Signals and clocks route on M2 to M6, with a quarter of each layer held
# back for the detailed router
SLICE_ROUTE_ADJUSTMENT  := 0.15
SLICE_ROUTE_HOLD_MARGIN := 5

$(SLICE_BUILD)/9_groute.odb: $(SLICE_BUILD)/8_cts.odb flow/scripts/global_route.tcl flow/scripts/port_buffers.tcl
	$(slice_corner_layout)

slice-groute: $(SLICE_BUILD)/9_groute.odb

# ----------------------------------------------------------------------------
# 10 Detailed route
# ----------------------------------------------------------------------------
SLICE_ROUTED_HOLD_MARGIN := 5

$(SLICE_BUILD)/10_route.odb: $(SLICE_BUILD)/9_groute.odb flow/scripts/detail_route.tcl flow/scripts/port_buffers.tcl
	$(slice_corner_layout)

slice-route: $(SLICE_BUILD)/10_route.odb

# ----------------------------------------------------------------------------
# 11 Fillers, final views, parasitics, GDS and picture
# ----------------------------------------------------------------------------
PYTHON_EXE ?= python3
SLICE_GDS_LEFS := $(LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS)

$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/10_route.odb flow/scripts/final.tcl
	$(slice_corner_env) FLOW_IN=$< FLOW_STAGE=11_final $(RUN_LAYOUT) flow/scripts/final.tcl \
	  > $(SLICE_BUILD)/11_final.log 2>&1 || (tail -30 $(SLICE_BUILD)/11_final.log; false)

# The kit draws no SRAM layout, so those stay as their abstracts
$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.odb flow/scripts/merge_gds.py
	$(PYTHON_EXE) flow/scripts/merge_gds.py --def $(SLICE_BUILD)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(SLICE_GDS_LEFS) --gds $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) \
	  --allow-empty fakeram --out $@ > $(SLICE_BUILD)/11_gds.log 2>&1 || (tail -30 $(SLICE_BUILD)/11_gds.log; false)

$(SLICE_BUILD)/final.png: $(SLICE_BUILD)/final.odb flow/scripts/picture.tcl
	FLOW_DEF=$(SLICE_BUILD)/final.def FLOW_IMAGE=$@ FLOW_LEFS="$(SLICE_GDS_LEFS)" \
	  $(RUN_PICTURE) flow/scripts/picture.tcl > $(SLICE_BUILD)/11_picture.log 2>&1 \
	  || (tail -30 $(SLICE_BUILD)/11_picture.log; false)

slice-final: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/final.png

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
$(SLICE_BUILD)/7_place.timing.rpt: $(SLICE_BUILD)/7_place.odb flow/scripts/report.tcl
	$(slice_env) FLOW_IN=$< FLOW_REPORT=$@ $(RUN_LAYOUT) flow/scripts/report.tcl > $(SLICE_BUILD)/7_report.log 2>&1 \
	  || (tail -30 $(SLICE_BUILD)/7_report.log; false)
$(SLICE_BUILD)/7_place.png: $(SLICE_BUILD)/7_place.odb flow/scripts/picture.tcl
	FLOW_DEF=$(SLICE_BUILD)/7_place.def FLOW_IMAGE=$@ FLOW_LEFS="$(LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS)" \
	  $(RUN_PICTURE) flow/scripts/picture.tcl > $(SLICE_BUILD)/7_picture.log 2>&1 \
	  || (tail -30 $(SLICE_BUILD)/7_picture.log; false)
slice-report: $(SLICE_BUILD)/7_place.timing.rpt $(SLICE_BUILD)/7_place.png

slice-check: $(SLICE_BUILD)/7_place.odb
	python3 scripts/check_targets.py --def $(SLICE_BUILD)/7_place.def --settings flow/slice.mk \
	  --lef $(CELL_LEFS) $(SRAM_LEFS)

# The check must fail on settings that route above M6, on chains stitched
# without compression, and on chains that end on a synchronizer
SLICE_CASES := tests/cases/check_targets
case_setting = $(shell sed -n 's/^$(2) *:= *//p' $(SLICE_CASES)/$(1))

$(SLICE_BUILD)/cases/6_stitch.odb: $(SLICE_BUILD)/5_global.odb flow/scripts/scan_stitch.tcl $(SLICE_CASES)/uncompressed.mk
	mkdir -p $(dir $@)
	$(slice_env) FLOW_BUILD=$(dir $@) FLOW_IN=$< FLOW_STAGE=6_stitch \
	  FLOW_CHAINS=$(call case_setting,uncompressed.mk,SLICE_CHAINS) FLOW_SCAN_PORTS=$(call case_setting,uncompressed.mk,SLICE_SCAN_PORTS) \
	  $(RUN_LAYOUT) flow/scripts/scan_stitch.tcl > $(@:.odb=.log) 2>&1 || (tail -30 $(@:.odb=.log); false)

slice-check-cases: $(SLICE_BUILD)/7_place.odb $(SLICE_BUILD)/cases/6_stitch.odb
	! python3 scripts/check_targets.py --def $(SLICE_BUILD)/7_place.def --settings $(SLICE_CASES)/layers_m7.mk \
	  --lef $(CELL_LEFS) $(SRAM_LEFS) > $(SLICE_BUILD)/check_cases.log
	grep -q "MISS routing layers M1-M7" $(SLICE_BUILD)/check_cases.log
	! python3 scripts/check_targets.py --def $(SLICE_BUILD)/cases/6_stitch.def --settings $(SLICE_CASES)/uncompressed.mk \
	  --lef $(CELL_LEFS) $(SRAM_LEFS) > $(SLICE_BUILD)/check_cases_uncompressed.log
	grep -qE "MISS chain [0-9]+ from scan_in\[[0-9]\]: [0-9]+ flops, limit 1200" $(SLICE_BUILD)/check_cases_uncompressed.log
	! python3 scripts/check_targets.py --def $(SLICE_BUILD)/7_place.def --settings $(SLICE_CASES)/synchronizer_ends.mk \
	  --lef $(CELL_LEFS) $(SRAM_LEFS) > $(SLICE_BUILD)/check_cases_synchronizer.log
	grep -q "ends on synchronizer" $(SLICE_BUILD)/check_cases_synchronizer.log
	! python3 scripts/check_targets.py --def $(SLICE_BUILD)/7_place.def --settings $(SLICE_CASES)/wrong_outline.mk \
	  --lef $(CELL_LEFS) $(SRAM_LEFS) > $(SLICE_BUILD)/check_cases_outline.log
	grep -q "MISS core 149.904 x 299.700 um, frozen outline 151.200 x 299.700 um" $(SLICE_BUILD)/check_cases_outline.log

slice-early: $(SLICE_BUILD)/7_place.odb
	signoff run signoff/kvp_slice.toml --early $(SLICE_BUILD)/7_place.def --out $(SLICE_BUILD)/early -j $(FLOW_THREADS)

slice-equivalence: $(SLICE_BUILD)/7_place.odb
	$(slice_env) $(RUN_EQUIVALENCE) kvp_slice $(SLICE_BUILD) "$(SLICE_FILES)" "$(SS_LIBS) $(SRAM_LIBS)"

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------
# The routed slice gives the abstract and each corner's timing view, from its
# extracted parasitics and with the clock tree propagated
SLICE_VIEWS := $(SLICE_BUILD)/views

$(SLICE_VIEWS)/kvp_slice.lef: $(SLICE_BUILD)/final.odb flow/scripts/abstract.tcl
	$(slice_env) FLOW_IN=$< FLOW_SPEF=$(SLICE_BUILD)/final_SS.spef FLOW_VIEWS=$(SLICE_VIEWS) $(RUN_LAYOUT) \
	  flow/scripts/abstract.tcl > $(SLICE_BUILD)/views.log 2>&1 || (tail -30 $(SLICE_BUILD)/views.log; false)
slice-views: $(SLICE_VIEWS)/kvp_slice.lef

# ----------------------------------------------------------------------------
# Flow checks and their failing cases
# ----------------------------------------------------------------------------
slice-layout: $(SLICE_BUILD)/7_place.odb flow/scripts/check_layout.tcl
	$(slice_env) FLOW_IN=$< $(RUN_LAYOUT) flow/scripts/check_layout.tcl > $(SLICE_BUILD)/layout.log 2>&1 \
	  || (tail -30 $(SLICE_BUILD)/layout.log; false)

slice-constraints: $(SLICE_BUILD)/7_place.odb flow/scripts/check_constraints.tcl
	$(slice_env) FLOW_IN=$< $(RUN_LAYOUT) flow/scripts/check_constraints.tcl > $(SLICE_BUILD)/constraints.log 2>&1 \
	  || (tail -30 $(SLICE_BUILD)/constraints.log; false)

# Each case must stop the check with its own message
slice-flow-cases: $(SLICE_BUILD)/7_place.odb flow/scripts/check_constraints.tcl flow/scripts/check_layout.tcl
	! $(slice_env) FLOW_SDC=tests/cases/flow/unmatched_port.sdc FLOW_IN=$< \
	  $(RUN_LAYOUT) flow/scripts/check_constraints.tcl > $(SLICE_BUILD)/case_unmatched_port.log 2>&1
	grep -q "constraint matches nothing: get_ports ing_w_payload" $(SLICE_BUILD)/case_unmatched_port.log
	! $(slice_env) FLOW_SDC=tests/cases/flow/unconstrained_output.sdc FLOW_IN=$< \
	  $(RUN_LAYOUT) flow/scripts/check_constraints.tcl > $(SLICE_BUILD)/case_unconstrained_output.log 2>&1
	grep -q "unconstrained endpoints" $(SLICE_BUILD)/case_unconstrained_output.log
	! $(slice_env) FLOW_EDIT=tests/cases/flow/macro_overlap.tcl FLOW_IN=$< \
	  $(RUN_LAYOUT) flow/scripts/check_layout.tcl > $(SLICE_BUILD)/case_macro_overlap.log 2>&1
	grep -q "overlap" $(SLICE_BUILD)/case_macro_overlap.log
	! $(slice_env) FLOW_EDIT=tests/cases/flow/supply_open.tcl FLOW_IN=$< \
	  $(RUN_LAYOUT) flow/scripts/check_layout.tcl > $(SLICE_BUILD)/case_supply_open.log 2>&1
	grep -q "supply pins are not connected" $(SLICE_BUILD)/case_supply_open.log

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
# The kit models only its RVT cells, whose function the LVT and SLVT cells
# share, so the netlist is simulated with the flavours renamed to RVT.
SLICE_SCAN    := $(SLICE_BUILD)/scan_shift
CELL_MODELS   := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
SRAM_MODELS   := rtl/models/fakeram_256x128.sv rtl/models/fakeram7_64x28.sv
scan_shift     = $(RUN_GATE_SIMULATION) tb_scan_shift tests/scan/tb_scan_shift.sv $(SLICE_SCAN)/net.v \
                 $(CELL_MODELS) $(SRAM_MODELS) +report=$(SLICE_BUILD)/6_stitch.chains +chains=$(SLICE_CHAINS)

$(SLICE_SCAN)/net.v: $(SLICE_BUILD)/7_place.odb flow/scripts/write_netlist.tcl
	mkdir -p $(dir $@)
	$(slice_env) FLOW_IN=$< FLOW_NETLIST=$@.flavours FLOW_SCAN_OUT=keep $(RUN_LAYOUT) flow/scripts/write_netlist.tcl \
	  > $(SLICE_SCAN)/netlist.log 2>&1 || (tail -30 $(SLICE_SCAN)/netlist.log; false)
	sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' $@.flavours > $@

# Shift random data through every chain, and fail once on a wrong chain length
slice-scan-shift: $(SLICE_SCAN)/net.v tests/scan/tb_scan_shift.sv
	$(scan_shift) > $(SLICE_SCAN)/shift.log 2>&1 || (tail -30 $(SLICE_SCAN)/shift.log; false)
	grep "scan shift: [0-9]" $(SLICE_SCAN)/shift.log
	! $(scan_shift) +skew=5 > $(SLICE_SCAN)/shift_skew.log 2>&1
	grep -q "scan shift: FAIL" $(SLICE_SCAN)/shift_skew.log
