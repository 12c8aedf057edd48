# ----------------------------------------------------------------------------
# tools.mk  Tool commands that the flow's make files call
# ----------------------------------------------------------------------------

FLOW_THREADS  := 4
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
export FLOW_THREADS PLATFORM_DIR

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Settings come in the environment (SYNTH_TOP, SYNTH_FILES, SYNTH_SDC,
# SYNTH_OUT, SYNTH_BLACKBOXES, SYNTH_LIBS), and the log goes to SYNTH_OUT.
RUN_SYNTHESIS = gatesyn --run-record $$SYNTH_OUT/synth.record.json tools/synth.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# One stage script per call. The hook pins the threads and sets the layout
# tool's own options before the stage runs.
LAYOUT_HOOK   := $(CURDIR)/tools/hooks/layout_setup.tcl
ROUTE_HOOK    := $(CURDIR)/tools/hooks/route_finish.tcl
EXTRACT_HOOK  := $(CURDIR)/tools/hooks/extract_faults.tcl
export LAYOUT_HOOK ROUTE_HOOK EXTRACT_HOOK
RUN_LAYOUT    = laypnr -threads $(FLOW_THREADS) -no_splash -exit

# Flat timing of both levels
RUN_TIMING    = laypnr -threads 2 -no_splash -exit

# Pictures come from OpenROAD itself, which reads the stage's DEF
RUN_PICTURE   = QT_QPA_PLATFORM=offscreen openroad -threads $(FLOW_THREADS) -no_splash -exit

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The reference and the job come from tools/equivalence.sh, which runs in the
# real build folder because the checker refuses paths through links.
RUN_EQUIVALENCE = bash tools/equivalence.sh

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
RUN_SIMULATION = poppy sim

# RTL from power-up in four states, the caller naming the top module first
RUN_FOUR_STATE = poppy sim --threads 2 --build-threads 2 --timescale 1ps/1ps --top
export RUN_FOUR_STATE

# A placed netlist with the kit's cell models, the top module named last
RUN_GATE_SIMULATION = poppy sim --threads $(FLOW_THREADS) --top

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
# The simulator builds no coverage counts (README.rst, section 4), so the
# per-module report builds with Verilator, whose line coverage also counts
# each arm of every if, case and conditional expression. Each run writes its
# counts to the file named after COVERAGE_FILE.
COVERAGE_BUILD = --coverage-line
COVERAGE_FILE  = +verilator+coverage+file+
