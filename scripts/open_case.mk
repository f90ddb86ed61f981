# ----------------------------------------------------------------------------
# open_case.mk  Directed cases outside the sign-off bench
# ----------------------------------------------------------------------------

OPEN_CASE_SIM   ?= verilator
OPEN_CASE_TESTS ?= wake_place_deadlock

export OPEN_CASE_SIM

.PHONY: open-cases

open-cases:
	scripts/open_case.sh $(OPEN_CASE_TESTS)
