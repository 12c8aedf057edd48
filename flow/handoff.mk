# ----------------------------------------------------------------------------
# handoff.mk  Views and sign-off outputs for chip integration
# ----------------------------------------------------------------------------
# Every input is a variable, so that the views can come from other databases
# and sign-off runs than this checkout's own build folders. No rule here
# builds a layout: a missing database or report stops the target, named.

HANDOFF             ?= build/handoff
TOP_FINAL           ?= $(TOP_BUILD)
SLICE_FINAL         ?= $(SLICE_BUILD)
TOP_SIGNOFF         ?= build/signoff/ballast_kvp
SLICE_SIGNOFF       ?= build/signoff/kvp_slice
# The slice's power and IR may come from a run of those checks alone
SLICE_POWER_SIGNOFF ?= $(SLICE_SIGNOFF)
# Run names and commits written into the list of views
HANDOFF_TOP_RUN     ?= $(TOP_FINAL) at $(shell git rev-parse --short HEAD)
HANDOFF_SLICE_RUN   ?= $(SLICE_FINAL) at $(shell git rev-parse --short HEAD)

HANDOFF_VIEWS := $(HANDOFF)/views
HANDOFF_LOGS  := $(HANDOFF)/logs
HANDOFF_STAMP := $(HANDOFF)/inputs.txt

handoff_inputs = --top-final $(TOP_FINAL) --slice-final $(SLICE_FINAL) --top-signoff $(TOP_SIGNOFF) \
                 --slice-signoff $(SLICE_SIGNOFF) --slice-power-signoff $(SLICE_POWER_SIGNOFF)

.PHONY: handoff handoff-inputs handoff-views handoff-virus handoff-ir FORCE

FORCE:

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The list holds each input's size and date, and is rewritten only when one
# of them changes, so that the views are written again only then
$(HANDOFF_STAMP): FORCE
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	python3 scripts/handoff_collect.py inputs $(handoff_inputs) --out $@

handoff-inputs: $(HANDOFF_STAMP)

# ----------------------------------------------------------------------------
# Abstract, timing views and constraints
# ----------------------------------------------------------------------------
# One session a view. The top's sessions read the sign-off extraction of
# their corner, the slice's constraints the slice's own SS extraction.
handoff_top_env = FLOW_TOP=ballast_kvp FLOW_BUILD=$(HANDOFF_LOGS) FLOW_SDC=$(TOP_SDC) \
                  FLOW_MACRO_LEFS="$(SLICE_FINAL)/views/kvp_slice.lef" FLOW_IN=$(TOP_FINAL)/final.odb \
                  FLOW_VIEWS=$(HANDOFF_VIEWS)
handoff_slice_env = FLOW_TOP=kvp_slice FLOW_BUILD=$(HANDOFF_LOGS) FLOW_SDC=$(SLICE_SDC) \
                    FLOW_MACRO_LEFS="$(SRAM_LEFS)" FLOW_IN=$(SLICE_FINAL)/final.odb FLOW_VIEWS=$(HANDOFF_VIEWS) \
                    FLOW_LIBS="$(SS_LIBS) $(SRAM_LIBS)" FLOW_SPEF=$(SLICE_FINAL)/final_SS.spef
HANDOFF_TOP_LIBS_SS = $(SS_LIBS) $(SRAM_LIBS) $(SLICE_FINAL)/views/kvp_slice_SS.lib
HANDOFF_TOP_LIBS_TT = $(TT_LIBS) $(SRAM_LIBS) $(SLICE_FINAL)/views/kvp_slice_TT.lib
HANDOFF_TOP_LIBS_FF = $(FF_LIBS) $(SRAM_LIBS) $(SLICE_FINAL)/views/kvp_slice_FF.lib

define handoff_session
	$(1) FLOW_VIEW=$(2) $(RUN_LAYOUT) flow/scripts/handoff_views.tcl > $(HANDOFF_LOGS)/$(3).log 2>&1 \
	  || (tail -30 $(HANDOFF_LOGS)/$(3).log; false)
endef

$(HANDOFF_VIEWS)/ballast_kvp_func.sdc: $(HANDOFF_STAMP) flow/scripts/handoff_views.tcl $(TOP_SDC)
	$(call handoff_session,$(handoff_top_env) FLOW_ABSTRACT=1 FLOW_LIBS="$(HANDOFF_TOP_LIBS_SS)" \
	  FLOW_SPEF=$(TOP_SIGNOFF)/parasitics/SS.spef,func,ballast_kvp_func)
$(HANDOFF_VIEWS)/ballast_kvp.lef: $(HANDOFF_VIEWS)/ballast_kvp_func.sdc
$(HANDOFF_VIEWS)/ballast_kvp_shift.sdc: $(HANDOFF_STAMP) flow/scripts/handoff_views.tcl $(TOP_SDC)
	$(call handoff_session,$(handoff_top_env) FLOW_LIBS="$(HANDOFF_TOP_LIBS_SS)" \
	  FLOW_SPEF=$(TOP_SIGNOFF)/parasitics/SS.spef,shift,ballast_kvp_shift)
$(HANDOFF_VIEWS)/ballast_kvp_%.lib: $(HANDOFF_STAMP) flow/scripts/handoff_views.tcl $(TOP_SDC)
	$(call handoff_session,$(handoff_top_env) FLOW_LIBS="$(HANDOFF_TOP_LIBS_$*)" \
	  FLOW_SPEF=$(TOP_SIGNOFF)/parasitics/$*.spef,$*,ballast_kvp_$*)
$(HANDOFF_VIEWS)/kvp_slice_%.sdc: $(HANDOFF_STAMP) flow/scripts/handoff_views.tcl $(SLICE_SDC)
	$(call handoff_session,$(handoff_slice_env),$*,kvp_slice_$*)

HANDOFF_SESSIONS := $(addprefix $(HANDOFF_VIEWS)/,ballast_kvp_func.sdc ballast_kvp_shift.sdc ballast_kvp_SS.lib \
                      ballast_kvp_TT.lib ballast_kvp_FF.lib kvp_slice_func.sdc kvp_slice_shift.sdc)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The merged GDS is the top's own, as sign-off read it. The second keeps the
# top's layout and puts each slice's abstract in place of its layout, once
# the slice inside the merged GDS is seen to be the slice's own GDS.
$(HANDOFF_VIEWS)/ballast_kvp_abstract.gds: $(HANDOFF_STAMP) flow/scripts/handoff_gds.py
	$(PYTHON_EXE) flow/scripts/handoff_gds.py --gds $(TOP_FINAL)/final.gds --block kvp_slice \
	  --abstract $(SLICE_FINAL)/views/kvp_slice.lef --block-gds $(SLICE_FINAL)/final.gds --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --tech-lef $(LEF)/asap7_tech_1x_201209.lef --out $@ > $(HANDOFF_LOGS)/ballast_kvp_abstract_gds.log 2>&1 \
	  || (tail -30 $(HANDOFF_LOGS)/ballast_kvp_abstract_gds.log; false)
	grep "^handoff_gds" $(HANDOFF_LOGS)/ballast_kvp_abstract_gds.log

handoff-views: $(HANDOFF_SESSIONS) $(HANDOFF_VIEWS)/ballast_kvp_abstract.gds

# ----------------------------------------------------------------------------
# Power virus and static drop
# ----------------------------------------------------------------------------
handoff-virus: $(HANDOFF_STAMP)
	mkdir -p $(HANDOFF)/power
	python3 scripts/virus_power.py --top $(TOP_SIGNOFF) --slice $(SLICE_POWER_SIGNOFF) \
	  --top-run "$(HANDOFF_TOP_RUN)" --slice-run "$(HANDOFF_SLICE_RUN)" --out $(HANDOFF)/power/virus.rst
	cat $(HANDOFF)/power/virus.rst

# A drop over its limit stands in the table as a miss and does not stop the
# hand-off; a report that can't be read does (status 2)
handoff-ir: $(HANDOFF_STAMP)
	mkdir -p $(HANDOFF)/ir
	$(check_ir) --top $(TOP_SIGNOFF) --slice $(SLICE_POWER_SIGNOFF) --table $(HANDOFF)/ir/drop_in_place.rst \
	  > $(HANDOFF)/ir/drop_in_place.rpt; status=$$?; cat $(HANDOFF)/ir/drop_in_place.rpt; test $$status -le 1

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------
# Copies every view and sign-off output into place, draws the IR maps and
# writes the list of views with their sources and checksums. It fails when
# any of them is missing, naming it.
handoff: handoff-views handoff-virus handoff-ir
	python3 scripts/handoff_collect.py collect $(handoff_inputs) --views $(HANDOFF_VIEWS) \
	  --top-run "$(HANDOFF_TOP_RUN)" --slice-run "$(HANDOFF_SLICE_RUN)" --top-pct $(CHECK_IR_TOP_PCT) \
	  --slice-pct $(CHECK_IR_SLICE_PCT) --out $(HANDOFF)
