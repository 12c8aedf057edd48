# ----------------------------------------------------------------------------
# Makefile  Lint and unit tests of the top level units
# ----------------------------------------------------------------------------
ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/unit-top
VERILATOR ?= verilator
THREADS   ?= 2

SYNC      := $(ROOT)/rtl/common/kvp_sync.sv $(ROOT)/rtl/common/kvp_reset_sync.sv
PKG       := $(ROOT)/rtl/common/kvp_pkg.sv
TOP_SRC   := $(wildcard $(ROOT)/rtl/top/*.sv)
WAIVERS   := $(ROOT)/rtl/top/ballast_kvp.vlt $(wildcard $(ROOT)/rtl/slice/*.vlt)

# the slice's parser and reply path come from the lanes' stand-ins until
# they are on this branch
LINT_SRC  := $(wildcard $(ROOT)/rtl/common/*.sv) $(wildcard $(ROOT)/rtl/models/*.sv) $(wildcard $(ROOT)/rtl/slice/*.sv)
ifeq ($(wildcard $(ROOT)/rtl/slice/kvp_parser.sv),)
LINT_SRC  += $(ROOT)/tests/unit/lanes/stubs/kvp_parser.sv
endif
ifeq ($(wildcard $(ROOT)/rtl/slice/kvp_reply_path.sv),)
LINT_SRC  += $(ROOT)/tests/unit/lanes/stubs/kvp_reply_path.sv
endif

SIM_FLAGS := --binary --timing -j $(THREADS) --timescale 1ps/1ps -Wno-fatal --assert $(COVERAGE_BUILD)

TESTS     := tb_fence_clear tb_ports tb_wiring tb_smoke

EXTRA_tb_wiring := $(ROOT)/tests/unit/top/wiring/kvp_slice.sv
EXTRA_tb_smoke  := $(filter-out $(PKG) $(SYNC),$(wildcard $(ROOT)/rtl/common/*.sv)) \
                   $(wildcard $(ROOT)/rtl/models/*.sv) $(wildcard $(ROOT)/rtl/slice/*.sv)

.PHONY: all lint test mutants $(TESTS)

all: lint test

lint:
	$(VERILATOR) --lint-only -Wall $(WAIVERS) $(LINT_SRC) $(TOP_SRC) --top-module ballast_kvp

test: $(TESTS)

$(TESTS):
	mkdir -p $(BUILD)
	$(VERILATOR) $(SIM_FLAGS) $(PKG) $(SYNC) $(EXTRA_$@) $(TOP_SRC) $@.sv --top-module $@ \
	  --Mdir $(BUILD)/$@ -o $@ > $(BUILD)/$@.build.log 2>&1 || (cat $(BUILD)/$@.build.log; exit 1)
	$(BUILD)/$@/$@ $(if $(COVERAGE_DIR),$(COVERAGE_FILE)$(COVERAGE_DIR)/top-$@.dat) | tee $(BUILD)/$@.log
	grep -q "$@: PASS" $(BUILD)/$@.log

mutants:
	./mutate.sh
