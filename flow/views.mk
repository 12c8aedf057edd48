# ----------------------------------------------------------------------------
# views.mk  Slice timing views at every corner and the top's early run
# ----------------------------------------------------------------------------

TOP_EARLY := $(TOP_BUILD)/early

# ----------------------------------------------------------------------------
# Libraries at TT and FF
# ----------------------------------------------------------------------------
# The same flavours as SS_LIBS. The SRAMs have one view, which serves at
# every corner.
corner_libs = $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
                $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))) \
              $(wildcard $(NLDM)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_*.lib)
TT_LIBS   := $(strip $(call corner_libs,TT))
FF_LIBS   := $(strip $(call corner_libs,FF))

.PHONY: slice-corner-views top-early

# ----------------------------------------------------------------------------
# Slice views at TT and FF
# ----------------------------------------------------------------------------
# SS and the abstract come from slice-views. Each corner has a session of its
# own, and the sessions run one after another.
define corner_view
	$(slice_env) FLOW_LIBS="$(2) $(SRAM_LIBS)" FLOW_CORNER=$(1) FLOW_IN=$< FLOW_SPEF=$(SLICE_BUILD)/final_$(1).spef \
	  FLOW_VIEWS=$(SLICE_VIEWS) \
	  $(RUN_LAYOUT) flow/scripts/abstract.tcl > $(SLICE_BUILD)/views_$(1).log 2>&1 \
	  || (tail -30 $(SLICE_BUILD)/views_$(1).log; false)
endef

$(SLICE_VIEWS)/kvp_slice_TT.lib: $(SLICE_BUILD)/final.odb flow/scripts/abstract.tcl | $(SLICE_VIEWS)/kvp_slice.lef
	$(call corner_view,TT,$(TT_LIBS))
$(SLICE_VIEWS)/kvp_slice_FF.lib: $(SLICE_BUILD)/final.odb flow/scripts/abstract.tcl | $(SLICE_VIEWS)/kvp_slice_TT.lib
	$(call corner_view,FF,$(FF_LIBS))

slice-corner-views: $(SLICE_VIEWS)/kvp_slice.lef $(SLICE_VIEWS)/kvp_slice_TT.lib $(SLICE_VIEWS)/kvp_slice_FF.lib

# ----------------------------------------------------------------------------
# Early sign-off of the top
# ----------------------------------------------------------------------------
# The synthesized netlist stands in for a placement, so no taps are judged
# and the run stays short.
top-early: $(TOP_BUILD)/1_synth.v slice-corner-views
	signoff run signoff/ballast_kvp.toml --early $(TOP_BUILD)/1_synth.v --out $(TOP_EARLY) -j $(FLOW_THREADS)
