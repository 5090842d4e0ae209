SHELL := /bin/bash
.DEFAULT_GOAL := bench

include tools/flow.mk

# release 1.5 against release 1.4's RTL
REV3_SRC := build/cqm_rev3/src
BOUND_SRC := build/cqm_bound/src
BENCH_MAKEFILE := tb/bound.mk
BENCH_SRC := $(BOUND_SRC)
BENCH_DIR := build/tb-bound
CASES := tests/cases/bound
PERIOD_NS := 1.0
REVISION := 3
GENERATOR_OPTIONS := --return-bound
PRIOR_NAME := rev3
PRIOR_RTL := $(patsubst rtl/%,$(REV3_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))
PRIOR_DEPS := $(REV3_SRC)/applied.txt $(BOUND_SRC)/applied.txt
FAILS_GOAL := bound-fails-on-rev3
CI_GOAL := ci-bound
CI_PARAM_RUNS := queues96 reserve3

# The top make file renews the patched copies whenever rtl/, tb/ or the patches change. Release
# 1.4's copy is made after release 1.5's, because both start from the copies of revision 2 and the
# grade, which the first call brings up to date.
$(BOUND_SRC)/applied.txt: FORCE
	@$(MAKE) --no-print-directory bound-sources

$(REV3_SRC)/applied.txt: $(BOUND_SRC)/applied.txt FORCE
	@$(MAKE) --no-print-directory rev3-sources

include tb/revision.mk
