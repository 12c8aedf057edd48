# ----------------------------------------------------------------------------
# Makefile  Parser unit tests
# ----------------------------------------------------------------------------
.PHONY: all lint

all:
	./run.sh

lint:
	cd ../../.. && verilator --lint-only -Wall --top-module kvp_parser \
	  rtl/slice/kvp_scanner.sv rtl/slice/kvp_line_carry.sv rtl/slice/kvp_token_align.sv \
	  rtl/slice/kvp_decimal_length.sv rtl/slice/kvp_parse_context.sv rtl/slice/kvp_parser.sv \
	  tests/unit/parser/stubs/kvp_sram_256x128.sv tests/unit/parser/stubs/kvp_sram_64x28.sv
