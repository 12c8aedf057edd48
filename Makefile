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

JOBS ?= 4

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
	$(MAKE) -C tests/unit

# The whole engine from power-up in four states, under two minutes
four-state:
	bash scripts/four_state.sh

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
# The slice is routed to GDS; the top stops at its global route today, so its
# whole run reports the routing, GDS and IR checks as failed until those
# stages exist.
signoff: slice-final slice-corner-views top-route
	signoff run signoff/kvp_slice.toml --out build/signoff/kvp_slice -j $(JOBS)
	signoff run signoff/ballast_kvp.toml --out build/signoff/ballast_kvp -j $(JOBS)

clean:
	rm -rf build/*
