# ----------------------------------------------------------------------------
# Makefile  Unit tests of the slice reply path
# ----------------------------------------------------------------------------
ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/unit-reply
THREADS ?= 2

RTL := $(ROOT)/rtl/slice/kvp_lookup_port.sv \
       $(ROOT)/rtl/slice/kvp_value_gather.sv \
       $(ROOT)/rtl/slice/kvp_get_fanout.sv \
       $(ROOT)/rtl/slice/kvp_response_assembler.sv \
       $(ROOT)/rtl/slice/kvp_reply_path.sv

# common wrappers with the macro and cell models
SRAM := $(ROOT)/rtl/common/kvp_sram_256x128.sv $(ROOT)/rtl/common/kvp_clock_gate.sv \
        $(ROOT)/rtl/models/fakeram_256x128.sv $(ROOT)/rtl/models/ICGx1_ASAP7_75t_R.sv

VERILATOR_FLAGS := --binary --timing --assert --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style $(COVERAGE_BUILD)

.PHONY: all lint test mutants clean

all: lint test

lint:
	verilator --lint-only -Wall $(SRAM) $(RTL) --top-module kvp_reply_path

$(BUILD)/reply/Vtb_reply_path: tb_reply_path.sv $(RTL) $(SRAM)
	mkdir -p $(BUILD)/reply
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/reply --top-module tb_reply_path $(SRAM) $(RTL) tb_reply_path.sv

# random traffic on several seeds, the workload rate and the idle latency
test: $(BUILD)/reply/Vtb_reply_path
	./run_tests.sh $(BUILD)/reply/Vtb_reply_path
	./run_key_store.sh $(BUILD)/reply/Vtb_reply_path

# seeded faults that the testbench must catch
mutants:
	./run_mutants.sh

clean:
	rm -rf $(BUILD)
