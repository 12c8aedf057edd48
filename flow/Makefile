# ----------------------------------------------------------------------------
# Makefile  Layout flow of both levels, run from the repository root
# ----------------------------------------------------------------------------
# make -f flow/Makefile slice-place

.DEFAULT_GOAL := slice-report

include tools/tools.mk
include flow/common.mk
include flow/slice.mk
include flow/top.mk
