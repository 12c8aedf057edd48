# ----------------------------------------------------------------------------
# checks.mk  Layout targets that the sign-off command does not measure
# ----------------------------------------------------------------------------
# Included after slice.mk and top.mk, whose build folders and views it reads.
# Every input is a variable, so that a run can name other databases.

CHECK_BUILD  := build/checks
CHECK_CASES  := tests/cases/checks

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------
# The slice's utilization is SLICE_UTILIZATION of slice.mk, held within the
# floorplan check's tolerance
CHECK_UTILIZATION_TOLERANCE := 0.02
CHECK_CHANNEL_WIDTH         := 12
CHECK_SLICE_COUNT           := 8
CHECK_SLICE_ROWS            := 2
CHECK_SLVT_SHARE            := 0.28
CHECK_INSERTION_PS          := 595
CHECK_SKEW_PS               := 100
# 3% per rail at 1.25 times the virus power, shared between the levels
CHECK_IR_PCT                := 2.4
CHECK_IR_TOP_PCT            := 1.6
CHECK_IR_SLICE_PCT          := 0.8

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
CHECK_TOP_SIGNOFF   ?= build/signoff/ballast_kvp
CHECK_SLICE_SIGNOFF ?= build/signoff/kvp_slice
CHECK_SLICE_DEF     ?= $(SLICE_BUILD)/final.def
CHECK_SLICE_LEF     ?= $(SLICE_LEF)
CHECK_TOP_DEF       ?= $(TOP_BUILD)/final.def

# Flat timing reads the netlists and parasitics of the sign-off runs, with the
# flow's extraction of the top's wide clock nets in place of sign-off's
CHECK_SLICE_NETLIST ?= $(CHECK_SLICE_SIGNOFF)/layout/final.v
CHECK_SLICE_SPEF_SS ?= $(CHECK_SLICE_SIGNOFF)/parasitics/SS.spef
CHECK_SLICE_SPEF_FF ?= $(CHECK_SLICE_SIGNOFF)/parasitics/FF.spef
CHECK_TOP_NETLIST   ?= $(CHECK_TOP_SIGNOFF)/layout/final.v
CHECK_TOP_SPEF_SS   ?= $(CHECK_TOP_SIGNOFF)/parasitics/SS.spef
CHECK_TOP_SPEF_FF   ?= $(CHECK_TOP_SIGNOFF)/parasitics/FF.spef
CHECK_TOP_SPEF_NETS ?= $(CHECK_BUILD)/top_wide_clock_nets.spef

# extracted, estimated or none; only extracted parasitics give sign-off figures
CHECK_PARASITICS    ?= extracted

# Every flavour at each corner, since repair may use any of them
check_libs = $(foreach vt,LVT SLVT RVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
               $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))) $(SRAM_LIBS)
CHECK_LIBS_SS := $(call check_libs,SS)
CHECK_LIBS_FF := $(call check_libs,FF)

.PHONY: check-ir-in-place check-ir-cases
.PHONY: checks checks-cases check-slice-utilization check-top-channels check-slice-slvt check-top-slvt check-flat \
        check-utilization-cases check-slvt-cases check-flat-cases

$(CHECK_BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# 1 Utilization and channels
# ----------------------------------------------------------------------------
check-slice-utilization: | $(CHECK_BUILD)
	python3 scripts/check_utilization.py slice --def $(CHECK_SLICE_DEF) --lef $(CELL_LEFS) $(SRAM_LEFS) \
	  --target $(SLICE_UTILIZATION) --tolerance $(CHECK_UTILIZATION_TOLERANCE) \
	  > $(CHECK_BUILD)/slice_utilization.rpt || (cat $(CHECK_BUILD)/slice_utilization.rpt; false)
	cat $(CHECK_BUILD)/slice_utilization.rpt

check-top-channels: | $(CHECK_BUILD)
	python3 scripts/check_utilization.py top --def $(CHECK_TOP_DEF) --lef $(CHECK_SLICE_LEF) --block kvp_slice \
	  --count $(CHECK_SLICE_COUNT) --rows $(CHECK_SLICE_ROWS) --channel $(CHECK_CHANNEL_WIDTH) \
	  > $(CHECK_BUILD)/top_channels.rpt || (cat $(CHECK_BUILD)/top_channels.rpt; false)
	cat $(CHECK_BUILD)/top_channels.rpt

# ----------------------------------------------------------------------------
# 2 SLVT share
# ----------------------------------------------------------------------------
check-slice-slvt: | $(CHECK_BUILD)
	python3 scripts/check_flavours.py --def $(CHECK_SLICE_DEF) --blocks fakeram_256x128 fakeram7_64x28 \
	  --limit $(CHECK_SLVT_SHARE) \
	  > $(CHECK_BUILD)/slice_slvt.rpt || (cat $(CHECK_BUILD)/slice_slvt.rpt; false)
	cat $(CHECK_BUILD)/slice_slvt.rpt

check-top-slvt: | $(CHECK_BUILD)
	python3 scripts/check_flavours.py --def $(CHECK_TOP_DEF) --blocks kvp_slice --limit $(CHECK_SLVT_SHARE) \
	  > $(CHECK_BUILD)/top_slvt.rpt || (cat $(CHECK_BUILD)/top_slvt.rpt; false)
	cat $(CHECK_BUILD)/top_slvt.rpt

# ----------------------------------------------------------------------------
# 3 and 4 Clock insertion, skew and flat timing
# ----------------------------------------------------------------------------
# One session for each corner and mode, named CORNER.MODE
FLAT_RUNS := ss.func ss.shift ff.func ff.shift

flat_env = CHECK_CORNER=$(1) CHECK_MODE=$(2) CHECK_LIBS="$(CHECK_LIBS_$(call upper,$(1)))" \
           CHECK_PARASITICS=$(CHECK_PARASITICS) CHECK_TOP=ballast_kvp CHECK_SLICE=kvp_slice CHECK_SDC=$(TOP_SDC) \
           CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
           CHECK_TOP_SPEF=$(CHECK_TOP_SPEF_$(call upper,$(1))) CHECK_SLICE_SPEF=$(CHECK_SLICE_SPEF_$(call upper,$(1))) \
           CHECK_TOP_SPEF_NETS=$(CHECK_TOP_SPEF_NETS) CHECK_INSERTION=$(CHECK_INSERTION_PS) CHECK_SKEW=$(CHECK_SKEW_PS)
upper = $(subst s,S,$(subst f,F,$(1)))

$(CHECK_BUILD)/top_wide_clock_nets.spef: $(TOP_BUILD)/final.spef $(TOP_BUILD)/final.def flow/scripts/spef_nets.py | $(CHECK_BUILD)
	python3 flow/scripts/spef_nets.py --spef $(TOP_BUILD)/final.spef --def $(TOP_BUILD)/final.def --out $@

check-flat-%: $(CHECK_TOP_SPEF_NETS) | $(CHECK_BUILD)
	$(call flat_env,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*))) CHECK_REPORT=$(CHECK_BUILD)/flat.$*.rpt \
	  $(RUN_TIMING) flow/scripts/flat_timing.tcl > $(CHECK_BUILD)/flat.$*.log 2>&1 \
	  || (tail -40 $(CHECK_BUILD)/flat.$*.log; false)
	sed -n '/^1 Clock/,/^2 Setup/p' $(CHECK_BUILD)/flat.$*.rpt
	tail -1 $(CHECK_BUILD)/flat.$*.rpt

check-flat: $(addprefix check-flat-,$(FLAT_RUNS))

checks: check-slice-utilization check-top-channels check-slice-slvt check-top-slvt check-flat check-ir-in-place

# ----------------------------------------------------------------------------
# 5 Static drop of each slice instance
# ----------------------------------------------------------------------------
# Reads the voltage tables of both levels' sign-off runs, so it runs after
# them. Each share, their sum and the top's own cells are held to a limit.
check_ir = python3 scripts/ir_in_place.py --limit-pct $(CHECK_IR_PCT) --top-pct $(CHECK_IR_TOP_PCT) \
             --slice-pct $(CHECK_IR_SLICE_PCT)

check-ir-in-place: | $(CHECK_BUILD)
	$(check_ir) --top $(CHECK_TOP_SIGNOFF) --slice $(CHECK_SLICE_SIGNOFF) --table $(CHECK_BUILD)/ir_in_place.rst \
	  > $(CHECK_BUILD)/ir_in_place.rpt || (cat $(CHECK_BUILD)/ir_in_place.rpt; false)
	cat $(CHECK_BUILD)/ir_in_place.rpt

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------
# Each check must stop with its own message on a bad input: a slice packed to
# 76%, a channel of 14 um, a netlist with 40% SLVT cells, a slice whose first
# clock buffer takes 400 ps, a slice instance without parasitics, SRAMs
# without a timing view, a slice instance whose pins sit 12 mV low, and a
# top cell of the top's own that drops 12 mV.
check-utilization-cases: | $(CHECK_BUILD)
	! python3 scripts/check_utilization.py slice --def $(CHECK_CASES)/dense_slice.def --lef $(CELL_LEFS) \
	  --target $(SLICE_UTILIZATION) --tolerance $(CHECK_UTILIZATION_TOLERANCE) > $(CHECK_BUILD)/case_dense_slice.log
	grep -q "MISS slice utilization 76.25%" $(CHECK_BUILD)/case_dense_slice.log
	! python3 scripts/check_utilization.py top --def $(CHECK_CASES)/wide_channel.def --lef $(CHECK_CASES)/slice_block.lef \
	  --block kvp_slice --count $(CHECK_SLICE_COUNT) --rows $(CHECK_SLICE_ROWS) --channel $(CHECK_CHANNEL_WIDTH) \
	  > $(CHECK_BUILD)/case_wide_channel.log
	grep -q "MISS channel west of u_slice_7 is 13.988 um" $(CHECK_BUILD)/case_wide_channel.log

check-slvt-cases: | $(CHECK_BUILD)
	! python3 scripts/check_flavours.py --netlist $(CHECK_CASES)/slvt_heavy.v --module slvt_heavy \
	  --limit $(CHECK_SLVT_SHARE) > $(CHECK_BUILD)/case_slvt_heavy.log
	grep -q "MISS SLVT share 40.00%" $(CHECK_BUILD)/case_slvt_heavy.log

check-flat-cases: | $(CHECK_BUILD)
	! $(call flat_env,ss,func) CHECK_REPORT=$(CHECK_BUILD)/case_late_slice_clock.rpt \
	  CHECK_EDIT=$(CHECK_CASES)/late_slice_clock.tcl $(RUN_TIMING) flow/scripts/flat_timing.tcl \
	  > $(CHECK_BUILD)/case_late_slice_clock.log 2>&1
	grep -q "^MISS clock insertion delay .* at u_slice_5/" $(CHECK_BUILD)/case_late_slice_clock.log
	! $(call flat_env,ss,func) CHECK_SLICE_SPEF=$(CHECK_BUILD)/missing.spef CHECK_REPORT=$(CHECK_BUILD)/case_no_spef.rpt \
	  $(RUN_TIMING) flow/scripts/flat_timing.tcl > $(CHECK_BUILD)/case_no_spef.log 2>&1
	grep -q "CHECK_SLICE_SPEF names no readable file" $(CHECK_BUILD)/case_no_spef.log
	! $(call flat_env,ss,func) CHECK_LIBS="$(filter-out $(SRAM_LIBS),$(CHECK_LIBS_SS))" \
	  CHECK_REPORT=$(CHECK_BUILD)/case_no_sram_view.rpt $(RUN_TIMING) flow/scripts/flat_timing.tcl \
	  > $(CHECK_BUILD)/case_no_sram_view.log 2>&1
	grep -qE "instances of fakeram7?_[0-9x]+ have no timing view" $(CHECK_BUILD)/case_no_sram_view.log

# A top whose slice 6 sits 12 mV low, under a slice that drops 5.5 mV, and
# the same top with its own buffer 12 mV low in place of slice 6
check-ir-cases: | $(CHECK_BUILD)
	! $(check_ir) --top $(CHECK_CASES)/ir_top --slice $(CHECK_CASES)/ir_slice > $(CHECK_BUILD)/case_ir_low_slice.log
	grep -q "^u_slice_6 *VDD .* MISS top, sum$$" $(CHECK_BUILD)/case_ir_low_slice.log
	! $(check_ir) --top $(CHECK_CASES)/ir_top_own --slice $(CHECK_CASES)/ir_slice > $(CHECK_BUILD)/case_ir_top_own.log
	grep -q "^top's own *VDD .* MISS top  BUFx4_0 at (1.00, 1.00)$$" $(CHECK_BUILD)/case_ir_top_own.log
	! grep -q "^u_slice.* MISS" $(CHECK_BUILD)/case_ir_top_own.log

checks-cases: check-utilization-cases check-slvt-cases check-flat-cases check-ir-cases
