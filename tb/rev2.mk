SHELL := /bin/bash
.DEFAULT_GOAL := bench

include tools/flow.mk

# revision 2 against release 1.0's RTL
REV2_SRC := build/rev2/src
BENCH_MAKEFILE := tb/rev2.mk
BENCH_SRC := $(REV2_SRC)
BENCH_DIR := build/tb-rev2
CASES := tests/cases/rev2
PERIOD_NS := 1.25
REVISION := 2
PRIOR_NAME := release1
PRIOR_RTL := $(sort $(wildcard rtl/*.sv))
PRIOR_DEPS := $(REV2_SRC)/applied.txt $(PRIOR_RTL)
FAILS_GOAL := rev2-fails-on-1.0
CI_GOAL := ci-rev2
CI_PARAM_RUNS := queues96

# the top make file renews the patched copy whenever rtl/, tb/ or eco/ change
$(REV2_SRC)/applied.txt: FORCE
	@$(MAKE) --no-print-directory rev2-sources

include tb/revision.mk
