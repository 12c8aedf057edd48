# ----------------------------------------------------------------------------
# Makefile  Lint and unit tests of the top level units
# ----------------------------------------------------------------------------
ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/unit-top
VERILATOR ?= verilator
THREADS   ?= 2

# kvp_slice and the synchronizers come from tests/unit/top/stubs until the
# real ones are on this branch
SLICE     ?= $(wildcard $(ROOT)/rtl/slice/kvp_slice.sv)
ifeq ($(SLICE),)
SLICE_SRC := $(ROOT)/tests/unit/top/stubs/kvp_slice.sv
else
SLICE_SRC := $(wildcard $(ROOT)/rtl/slice/*.sv) $(wildcard $(ROOT)/rtl/models/*.sv)
endif
COMMON    := $(ROOT)/rtl/common/kvp_pkg.sv
COMMON    += $(if $(wildcard $(ROOT)/rtl/common/kvp_sync.sv), \
               $(filter-out %/kvp_pkg.sv,$(wildcard $(ROOT)/rtl/common/*.sv)), \
               $(ROOT)/tests/unit/top/stubs/kvp_sync.sv $(ROOT)/tests/unit/top/stubs/kvp_reset_sync.sv)
TOP_SRC   := $(wildcard $(ROOT)/rtl/top/*.sv)
WAIVERS   := $(ROOT)/rtl/top/ballast_kvp.vlt

SIM_FLAGS := --binary --timing -j $(THREADS) --timescale 1ps/1ps -Wno-fatal --assert

TESTS     := tb_fence_clear tb_ports

.PHONY: all lint test mutants $(TESTS)

all: lint test

lint:
	$(VERILATOR) --lint-only -Wall $(WAIVERS) $(COMMON) $(SLICE_SRC) $(TOP_SRC) --top-module ballast_kvp

test: $(TESTS)

$(TESTS):
	$(VERILATOR) $(SIM_FLAGS) $(COMMON) $(TOP_SRC) $@.sv --top-module $@ \
	  --Mdir $(BUILD)/$@ -o $@ > $(BUILD)/$@.build.log 2>&1 || (cat $(BUILD)/$@.build.log; exit 1)
	$(BUILD)/$@/$@ | tee $(BUILD)/$@.log
	grep -q "$@: PASS" $(BUILD)/$@.log

mutants:
	./mutate.sh
