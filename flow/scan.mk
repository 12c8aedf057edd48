# ----------------------------------------------------------------------------
# scan.mk  Scan shift simulation of the whole top
# ----------------------------------------------------------------------------

# The routed top's netlist with the routed slice's netlist in each slice, flavours
# renamed to RVT as for the slice's own shift. Tap and filler cells have no
# simulation model and go.
TOP_SCAN         := $(TOP_BUILD)/scan_shift
TOP_SCAN_DB      ?= $(TOP_BUILD)/final.odb
TOP_SCAN_DOMAINS := clk 64 8 16 pclk 72 1 1
SLICE_NETLIST    ?= $(SLICE_BUILD)/final.v
top_scan_shift    = $(RUN_GATE_SIMULATION) tb_top_scan_shift tests/scan/tb_top_scan_shift.sv $(TOP_SCAN)/net.v \
                    $(TOP_SCAN)/slice.v $(CELL_MODELS) $(SRAM_MODELS) +map=$(TOP_SCAN)/scan.map
rvt_netlist       = grep -vE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^ ]* \(\);$$' $(1) \
                    | sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' > $(2)

.PHONY: top-scan-shift

$(TOP_SCAN)/net.v: $(TOP_SCAN_DB) flow/scripts/write_netlist.tcl
	mkdir -p $(dir $@)
	$(top_env) FLOW_IN=$< FLOW_NETLIST=$@.flavours FLOW_SCAN_OUT=keep $(RUN_LAYOUT) flow/scripts/write_netlist.tcl \
	  > $(TOP_SCAN)/netlist.log 2>&1 || (tail -30 $(TOP_SCAN)/netlist.log; false)
	$(call rvt_netlist,$@.flavours,$@)

$(TOP_SCAN)/slice.v: $(SLICE_NETLIST)
	mkdir -p $(dir $@)
	$(call rvt_netlist,$<,$@)

$(TOP_SCAN)/scan.map: $(TOP_SCAN_DB) $(SLICE_NETLIST) tests/scan/scan_map.py
	mkdir -p $(dir $@)
	python3 tests/scan/scan_map.py --top $(TOP_BUILD)/6_stitch.chains --domains $(TOP_SCAN_DOMAINS) \
	  --slice $(SLICE_BUILD)/6_stitch.chains --slice-chains $(SLICE_CHAINS) --out $@

# Shift random data through all 273 chains, and fail once on a wrong chain length
top-scan-shift: $(TOP_SCAN)/net.v $(TOP_SCAN)/slice.v $(TOP_SCAN)/scan.map tests/scan/tb_top_scan_shift.sv
	$(top_scan_shift) > $(TOP_SCAN)/shift.log 2>&1 || (tail -30 $(TOP_SCAN)/shift.log; false)
	grep "scan shift: [0-9]" $(TOP_SCAN)/shift.log
	! $(top_scan_shift) +skew=260 > $(TOP_SCAN)/shift_skew.log 2>&1
	grep -q "scan shift: FAIL" $(TOP_SCAN)/shift_skew.log
