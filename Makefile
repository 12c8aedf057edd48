# ----------------------------------------------------------------------------
# Makefile  Build, test and sign-off entry points of Ballast-KVP
# ----------------------------------------------------------------------------
# make ci        what continuous integration runs
# make signoff   every level from a clean checkout through the sign-off command

.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/common.mk
include flow/slice.mk
include flow/top.mk
include flow/views.mk
include flow/scan.mk
include flow/checks.mk
include flow/handoff.mk

JOBS ?= 4

# Stages follow their inputs' content, not their dates
CONTENT_DATES := $(shell python3 scripts/content_dates.py build/.content-dates.json)

.PHONY: ci model model-faults model-test unit four-state bench-slice bench-top bench slice top early signoff clean

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
model:
	$(MAKE) -C model/murphi model

model-faults:
	$(MAKE) -C model/murphi faults

model-test:
	python3 -m pytest -q tests/model

# ----------------------------------------------------------------------------
# Unit benches
# ----------------------------------------------------------------------------
unit:
	$(MAKE) -C tests/unit/parser
	$(MAKE) -C tests/unit/reply
	bash tests/unit/lanes/run.sh
	$(MAKE) -C tests/unit/top

# The whole engine from power-up in four states, under two minutes
four-state:
	bash scripts/four_state.sh

# Assertions on nets inside the slices, and their failing cases
.PHONY: rtl-targets rtl-target-cases

rtl-targets:
	bash scripts/rtl_targets.sh

rtl-target-cases:
	bash scripts/rtl_targets.sh --cases

# Coverage of the top bench's runs, judged by the sign-off command, and the
# project's own report per module over the bench and the unit benches
.PHONY: coverage coverage-report

coverage:
	signoff run signoff/ballast_kvp.toml --only lock,design,coverage --out build/signoff/ballast_kvp.coverage -j $(JOBS)

coverage-report:
	COVERAGE_BUILD="$(COVERAGE_BUILD)" COVERAGE_FILE="$(COVERAGE_FILE)" bash scripts/coverage_report.sh

# The sign-off command's mutant draws of each level
.PHONY: mutants-slice mutants-top

mutants-slice:
	signoff run signoff/kvp_slice.toml --only lock,design,mutants --out build/signoff/kvp_slice.mutants -j $(JOBS)

mutants-top:
	signoff run signoff/ballast_kvp.toml --only lock,design,mutants --out build/signoff/ballast_kvp.mutants -j $(JOBS)

# Hand-written mutants of every unit, outside CI
.PHONY: unit-mutants

unit-mutants:
	bash scripts/unit_mutants.sh

# ----------------------------------------------------------------------------
# Bench at both levels through the sign-off command
# ----------------------------------------------------------------------------
bench-top:
	signoff run signoff/ballast_kvp.toml --only lock,design,bench --out build/signoff/ballast_kvp.bench -j $(JOBS)

bench-slice:
	signoff run signoff/kvp_slice.toml --only lock,design,bench --out build/signoff/kvp_slice.bench -j $(JOBS)

bench: bench-top bench-slice

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
slice: slice-report slice-check slice-check-cases slice-scan-shift

top: top-route

early: slice-early top-early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	bash scripts/ci_steps.sh

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------
# Both levels to GDS, both sign-off runs, then the project's own scan shift,
# layout checks and the hand-off views. Each runs whatever the others gave,
# and the target fails at the end if any of them failed.
signoff: slice-final slice-corner-views top-final
	status=0; \
	signoff run signoff/kvp_slice.toml --out build/signoff/kvp_slice -j $(JOBS) --record || status=1; \
	signoff run signoff/ballast_kvp.toml --out build/signoff/ballast_kvp -j $(JOBS) --record || status=1; \
	$(MAKE) -k slice-scan-shift top-scan-shift checks checks-cases handoff || status=1; \
	exit $$status

clean:
	rm -rf build/*
