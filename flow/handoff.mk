# ----------------------------------------------------------------------------
# handoff.mk  Views handed to chip integration
# ----------------------------------------------------------------------------
# GDS, LEF, Liberty at SS, TT and FF, netlist, parasitics and constraints of
# the top and the slice, and the sign-off outputs that go with them (virus
# activity, IR voltage tables of both rails, timing reports of both modes).

HANDOFF       := build/handoff
HANDOFF_VIEWS := $(HANDOFF)/views
TOP_SIGNOFF   ?= build/signoff/ballast_kvp

.PHONY: handoff

define top_view
	$(top_env) FLOW_LIBS="$(2)" FLOW_CORNER=$(1) FLOW_IN=$(TOP_BUILD)/final.odb FLOW_SPEF=$(TOP_BUILD)/final.spef \
	  FLOW_VIEWS=$(HANDOFF_VIEWS) $(RUN_LAYOUT) flow/scripts/handoff_views.tcl \
	  > $(HANDOFF)/views_$(1).log 2>&1 || (tail -30 $(HANDOFF)/views_$(1).log; false)
endef

$(HANDOFF):
	mkdir -p $@

$(HANDOFF_VIEWS)/ballast_kvp_SS.lib: $(TOP_BUILD)/final.gds flow/scripts/handoff_views.tcl $(TOP_SDC) | $(HANDOFF)
	$(call top_view,SS,$(SS_LIBS) $(SRAM_LIBS) $(SLICE_VIEWS)/kvp_slice_SS.lib)
$(HANDOFF_VIEWS)/ballast_kvp_TT.lib: $(TOP_BUILD)/final.gds flow/scripts/handoff_views.tcl $(TOP_SDC) \
                                     | $(HANDOFF_VIEWS)/ballast_kvp_SS.lib
	$(call top_view,TT,$(TT_LIBS) $(SRAM_LIBS) $(SLICE_VIEWS)/kvp_slice_TT.lib)
$(HANDOFF_VIEWS)/ballast_kvp_FF.lib: $(TOP_BUILD)/final.gds flow/scripts/handoff_views.tcl $(TOP_SDC) \
                                     | $(HANDOFF_VIEWS)/ballast_kvp_TT.lib
	$(call top_view,FF,$(FF_LIBS) $(SRAM_LIBS) $(SLICE_VIEWS)/kvp_slice_FF.lib)

# Sign-off outputs are copied when the runs have made them, and named as
# missing in the list otherwise
handoff: top-final slice-corner-views $(HANDOFF_VIEWS)/ballast_kvp_FF.lib
	mkdir -p $(HANDOFF)/top $(HANDOFF)/slice $(HANDOFF)/signoff
	cp $(TOP_BUILD)/final.gds $(HANDOFF)/top/ballast_kvp.gds
	cp $(TOP_BUILD)/final.v $(HANDOFF)/top/ballast_kvp.v
	cp $(TOP_BUILD)/final.spef $(HANDOFF)/top/ballast_kvp.spef
	cp $(HANDOFF_VIEWS)/ballast_kvp.lef $(HANDOFF_VIEWS)/ballast_kvp_*.lib $(HANDOFF_VIEWS)/ballast_kvp_*.sdc $(HANDOFF)/top/
	cp $(SLICE_BUILD)/final.gds $(HANDOFF)/slice/kvp_slice.gds
	cp $(SLICE_BUILD)/final.v $(HANDOFF)/slice/kvp_slice.v
	cp $(SLICE_BUILD)/final_SS.spef $(SLICE_BUILD)/final_TT.spef $(SLICE_BUILD)/final_FF.spef $(HANDOFF)/slice/
	cp $(SLICE_VIEWS)/kvp_slice.lef $(SLICE_VIEWS)/kvp_slice_*.lib $(HANDOFF)/slice/
	rm -f $(HANDOFF)/missing.txt
	for item in activity ir timing power; do \
	  if [ -d $(TOP_SIGNOFF)/$$item ]; then cp -r $(TOP_SIGNOFF)/$$item $(HANDOFF)/signoff/; \
	  else echo "$(TOP_SIGNOFF)/$$item" >> $(HANDOFF)/missing.txt; fi; \
	done
	ls -R $(HANDOFF) > $(HANDOFF)/contents.txt
	if [ -s $(HANDOFF)/missing.txt ]; then echo "missing sign-off outputs:"; cat $(HANDOFF)/missing.txt; false; fi
