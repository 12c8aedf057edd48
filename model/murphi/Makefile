# ----------------------------------------------------------------------------
# Makefile  Build and run the ordering models
# ----------------------------------------------------------------------------

HERE    := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD   ?= $(abspath $(HERE)/../../build/model)
THREADS ?= 4
LIMIT   ?= 300
MODELS  := kvp_messages kvp_pipeline

RUMUR       ?= rumur
RUMUR_FLAGS := --threads $(THREADS) --pack-state off --deadlock-detection stuttering --counterexample-trace diff
CC          ?= cc
CFLAGS      := -O2 -mcx16
LDLIBS      := -lpthread

# planted faults, one per property, with the verifier message each must raise
FAULTS_kvp_messages := 2 3 4 5 6 7 8 9 10 11
FAULTS_kvp_pipeline := 1 2 3 4 5 7 8 9

.PHONY: model faults clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.pass)

faults: $(foreach m,$(MODELS),$(foreach f,$(FAULTS_$(m)),$(BUILD)/$(m)_fault$(f).fail))

# ============================================================================
# Design models
# ============================================================================

$(BUILD)/%.c: $(HERE)%.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.pass: $(BUILD)/%
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep "rules fired in" $(BUILD)/$*.log
	touch $@

# ============================================================================
# Planted faults: the verifier must report an error
# ============================================================================

$(BUILD)/%.m: | $(BUILD)
	model=$$(echo $* | sed 's/_fault[0-9]*$$//'); \
	fault=$$(echo $* | sed 's/^.*_fault//'); \
	sed "s/^  FAULT *: 0;/  FAULT        : $$fault;/" $(HERE)$$model.m > $@; \
	grep -q "FAULT        : $$fault;" $@

$(BUILD)/%_gen.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.fail: $(BUILD)/%_gen
	! timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1
	! grep -q "No error found" $(BUILD)/$*.log
	grep -A2 "error trace for" $(BUILD)/$*.log | tail -1
	touch $@

# ============================================================================
# Compile
# ============================================================================

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
