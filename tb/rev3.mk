SHELL := /bin/bash
.DEFAULT_GOAL := bench

include tools/flow.mk

# revision 3 against revision 2's RTL
REV2_SRC := build/rev2/src
REV3_SRC := build/cqm_rev3/src
BENCH_MAKEFILE := tb/rev3.mk
BENCH_SRC := $(REV3_SRC)
BENCH_DIR := build/tb-rev3
CASES := tests/cases/rev3
PERIOD_NS := 1.0
REVISION := 3
PRIOR_NAME := rev2
PRIOR_RTL := $(patsubst rtl/%,$(REV2_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))
PRIOR_DEPS := $(REV2_SRC)/applied.txt $(REV3_SRC)/applied.txt
FAILS_GOAL := rev3-fails-on-rev2
CI_GOAL := ci-rev3
CI_PARAM_RUNS := queues96 reserve3

# the top make file renews the patched copies whenever rtl/, tb/ or the patches change, and
# revision 2's copy is made on the way to revision 3's
$(REV3_SRC)/applied.txt: FORCE
	@$(MAKE) --no-print-directory rev3-sources

$(REV2_SRC)/applied.txt: $(REV3_SRC)/applied.txt

include tb/revision.mk
