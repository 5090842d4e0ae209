# cqm: RTL to GDS on ASAP7

SHELL := /bin/bash
.DEFAULT_GOAL := place

include mk/stamp.mk
include tools/flow.mk

export PLATFORM := asap7
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

RTL_FILES := $(sort $(wildcard rtl/*.sv))
MACRO_MODEL := sim/fakeregfile_128x64.sv

# slow corner libraries: LVT for logic, RVT sequential for the instantiated clock gates
SLOW_LIBS := $(foreach group,INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz) \
             $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
             $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
MACRO_SLOW_LIB := $(LIB_DIR)/fakeregfile_128x64.lib

# cells that synthesis must not pick: the platform's weak cells, flops without a scan twin
# or with asynchronous controls, latches, scan flops and gates (added later), RVT logic
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R

$(eval $(call content_stamp,synth,$(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/flow.mk Makefile))

.PHONY: synth
synth: build/cqm/synth/cqm.v

-include flow/pnr.mk
include tools/equiv.mk
include flow/sim.mk
include flow/rev2.mk
include flow/views_rev2.mk
include flow/grade.mk
include flow/spares.mk
include flow/rev3.mk
include flow/bound.mk
include flow/checks.mk
include flow/drc_search.mk

# continuous integration: function checks, the flow through placement and its checks,
# equivalence, the early sign-off run and the floorplan targets, for release 1.0, for the
# 1 GHz grade and its spare-cell base, and for releases 1.4 and 1.5. The four lines share no
# folder, so they run side by side, each in order, once the patched sources that the later
# three read are made; the spare-cell base follows the grade, whose netlist it takes.
.PHONY: ci ci-1.0 ci-later ci-rev3-line ci-bound-line ci-function ci-bench-runs ci-early ci-floorplan ci-sim ci-rev2 \
	ci-rev2-function ci-grade ci-spares ci-rev3-function ci-rev3 ci-rev3-layout ci-bound-function ci-bound ci-bound-layout
CI_STEPS_1.0 := ci-function ci-bench-runs place flow-checks flow-checks-fail equiv ci-early ci-floorplan ci-sim
CI_STEPS_LATER := ci-rev2-function ci-rev2 ci-grade ci-spares
CI_STEPS_REV3 := ci-rev3-layout ci-rev3-function ci-rev3
CI_STEPS_BOUND := ci-bound-layout ci-bound-function ci-bound
CI_SOURCES_HELD = $(SIGNOFF_SOURCES_HELD)

# Make stops at the first step that fails, so reaching the end means every step passed. The
# four lines share 15 cores, so each sign-off run takes three; the lines of releases 1.4 and
# 1.5 lay out first, so that their function checks don't start beside the other two lines'
# own.
CI_SIGNOFF_JOBS ?= 3

ci:
	$(MAKE) --no-print-directory rev2-sources grade-sources rev3-sources bound-sources
	$(MAKE) --no-print-directory -j4 --output-sync=recurse SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) ci-1.0 ci-later ci-rev3-line \
		ci-bound-line
	@echo "ci: $(words $(CI_STEPS_1.0) $(CI_STEPS_LATER) $(CI_STEPS_REV3) $(CI_STEPS_BOUND)) passed, 0 failed"

ci-1.0:
	$(MAKE) --no-print-directory -j1 $(CI_STEPS_1.0)

ci-later:
	$(MAKE) --no-print-directory -j1 $(CI_SOURCES_HELD) $(CI_STEPS_LATER)

ci-rev3-line:
	$(MAKE) --no-print-directory -j1 $(CI_SOURCES_HELD) $(CI_STEPS_REV3)

ci-bound-line:
	$(MAKE) --no-print-directory -j1 $(CI_SOURCES_HELD) $(CI_STEPS_BOUND)

SIGNOFF_JOBS ?=
SIGNOFF_CORES = $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

ci-function:
	signoff run signoff/cqm.toml --only lock,design,bench,coverage,mutants $(SIGNOFF_CORES) --out build/signoff/ci-function

# testbench runs outside the sign-off bench: other top parameters and one random seed
ci-bench-runs:
	$(MAKE) --no-print-directory -f tb/bench.mk params random-ci

# revision 2: the sign-off function checks on the patched RTL, and its bench runs, parameter
# run and the directed tests that must fail on the release 1.0 RTL
ci-rev2-function: rev2-sources
	signoff run signoff/cqm_rev2.toml --only lock,design,bench,coverage,mutants $(SIGNOFF_CORES) --out build/signoff/ci-rev2-function

ci-rev2:
	$(MAKE) --no-print-directory -f tb/rev2.mk ci-rev2

# revision 3: the sign-off function checks on its sources, its bench runs and the directed tests
# that must fail on revision 2's RTL, and its layout through placement with the checks of the
# spare-cell base and the full share of the reserved stripes
ci-rev3-function: rev3-sources
	signoff run signoff/cqm_rev3.toml --only lock,design,bench,coverage,mutants $(SIGNOFF_CORES) --out build/signoff/ci-rev3-function

ci-rev3:
	$(MAKE) --no-print-directory -f tb/rev3.mk ci-rev3

# release 1.5: the same, with the directed tests that must fail on release 1.4's RTL; its layout
# runs release 1.4's goals through the names of flow/bound.mk
ci-bound-function: bound-sources
	signoff run signoff/cqm_bound.toml --only lock,design,bench,coverage,mutants $(SIGNOFF_CORES) --out build/signoff/ci-bound-function

ci-bound:
	$(MAKE) --no-print-directory -f tb/bound.mk ci-bound

ci-bound-layout:
	$(MAKE) --no-print-directory $(BOUND_VARS) ci-rev3-layout

ci-rev3-layout:
	$(MAKE) --no-print-directory rev3-place
	$(MAKE) --no-print-directory rev3-flow-checks rev3-floorplan-checks rev3-port-cells
	$(MAKE) --no-print-directory spare-check SPARE_CHECK_LAYOUT=$(REV3) SPARE_CHECK_DEF=$(REV3_RESULTS)/3_place.def \
		SPARE_CHECK_OUT=$(REV3)/reports/spare_check_placed.rst
	$(MAKE) --no-print-directory rev3-equiv
	$(MAKE) --no-print-directory rev3-early

ci-early: $(LAYOUT_RESULTS)/3_place.odb
	signoff run signoff/cqm.toml --early $(LAYOUT_RESULTS)/3_place.def $(SIGNOFF_CORES)

ci-floorplan: $(LAYOUT_RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py $(RESERVED_SHARE_ARGS)
	python3 -m pytest -q tests

ci-sim: $(LAYOUT_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory scan-sim scan-sim-fail reset-sim reset-sim-fail

# the 1 GHz grade through placement: its flow checks, floorplan and port checks, equivalence of
# the placed netlist and the early sign-off run on the placed DEF
ci-grade:
	$(MAKE) --no-print-directory grade-place
	$(MAKE) --no-print-directory grade-flow-checks grade-floorplan-checks grade-port-cells
	$(MAKE) --no-print-directory grade-equiv
	$(MAKE) --no-print-directory grade-early

# the spare-cell base through placement: the same checks, the utilization after the spares, and
# the spare check on the placed DEF, which must also fail on a layout without spares
ci-spares:
	$(MAKE) --no-print-directory spares-place
	$(MAKE) --no-print-directory spares-flow-checks spares-floorplan-checks spares-port-cells
	$(MAKE) --no-print-directory spare-check spare-check-fail SPARE_CHECK_DEF=$(SPARES_RESULTS)/3_place.def \
		SPARE_CHECK_OUT=$(SPARES)/reports/spare_check_placed.rst
	$(MAKE) --no-print-directory spares-equiv
	$(MAKE) --no-print-directory spares-early

# Sign-off of every level. Release 1.0 runs its layout to GDS, its ECO and views, the sign-off
# command on it and the project's own scripts for what the command does not measure, then
# revision 2 on its database. The 1 GHz grade runs from its own synthesis to its views, then
# its spare-cell base from the grade's netlist and DEF. The grade's sign-off run holds its pins
# to release 1.1's DEF, so it follows revision 2. Release 1.4 runs from its own synthesis to
# its views, and its sign-off run holds its pins to release 1.3's DEF, so it follows the
# spare-cell base. Release 1.5 does the same, and its sign-off run holds its pins to release
# 1.4's DEF and its share check reads release 1.3's, so it follows release 1.4's run. The
# jobs share no folder, so two run at a time once the patched sources that all read are made,
# and each takes those as they stand. Each job's make calls run one recipe at a time (-j1):
# the flow's own goals must not run in parallel.
.PHONY: signoff signoff-jobs signoff-1.0-line signoff-grade-build signoff-spares-line signoff-grade-run \
	signoff-rev3-build signoff-rev3-run signoff-bound-build signoff-bound-run
SIGNOFF_SOURCES_HELD = -o $(STAMP_DIR)/rev2-sources.sha -o $(REV2_SRC)/applied.txt \
	-o $(STAMP_DIR)/grade-sources.sha -o $(GRADE_SRC)/applied.txt \
	-o $(STAMP_DIR)/rev3-sources.sha -o $(REV3_SRC)/applied.txt \
	-o $(STAMP_DIR)/bound-sources.sha -o $(BOUND_SRC)/applied.txt
SIGNOFF_MAKE = $(MAKE) --no-print-directory -j1 $(SIGNOFF_SOURCES_HELD)

signoff:
	$(MAKE) --no-print-directory rev2-sources grade-sources rev3-sources bound-sources
	$(MAKE) --no-print-directory -j2 --output-sync=recurse signoff-jobs

signoff-jobs: signoff-1.0-line signoff-spares-line signoff-rev3-run signoff-grade-run signoff-bound-run
signoff-spares-line: signoff-grade-build
signoff-rev3-run: signoff-rev3-build signoff-spares-line
signoff-grade-run: signoff-grade-build signoff-1.0-line
signoff-bound-run: signoff-bound-build signoff-rev3-run

signoff-1.0-line:
	$(SIGNOFF_MAKE) final
	$(SIGNOFF_MAKE) eco
	$(SIGNOFF_MAKE) views
	signoff run signoff/cqm.toml $(SIGNOFF_CORES)
	$(SIGNOFF_MAKE) acceptance vt-share utilization
	$(SIGNOFF_MAKE) skew CHECK_DEF=build/cqm/final/cqm.def \
		CHECK_SPEF=build/cqm/views/cqm_slow.spef CHECK_FAST_SPEF=build/cqm/views/cqm_fast.spef
	$(SIGNOFF_MAKE) scan-sim reset-sim SIM_STAGE=6_final
	$(SIGNOFF_MAKE) rev2-signoff

signoff-grade-build:
	$(SIGNOFF_MAKE) grade-final
	$(SIGNOFF_MAKE) grade-eco
	$(SIGNOFF_MAKE) grade-views

signoff-spares-line:
	$(SIGNOFF_MAKE) spares-signoff

signoff-grade-run:
	$(SIGNOFF_MAKE) grade-signoff-run

signoff-rev3-build:
	$(SIGNOFF_MAKE) rev3-final
	$(SIGNOFF_MAKE) rev3-eco
	$(SIGNOFF_MAKE) rev3-views

signoff-rev3-run:
	$(SIGNOFF_MAKE) rev3-signoff-run

signoff-bound-build:
	$(SIGNOFF_MAKE) bound-final
	$(SIGNOFF_MAKE) bound-eco
	$(SIGNOFF_MAKE) bound-views

signoff-bound-run:
	$(SIGNOFF_MAKE) bound-signoff-run

# further draws of the DRC deck's windows, each run in a folder of its own, and the windows
# that all draws reached; the deck cuts the die into 198 windows, 18 by 11
DRC_SEEDS ?= $(shell seq 4 21)
DRC_RUNS ?= $(wildcard build/signoff/*/drc)
.PHONY: drc-seeds drc-windows

drc-seeds:
	for seed in $(DRC_SEEDS); do \
		signoff run signoff/cqm.toml --only drc --seed $$seed $(SIGNOFF_CORES) --out build/signoff/drc-seed-$$seed || exit 1; \
	done

drc-windows:
	@mkdir -p build/cqm/reports
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_RUNS) --die 170.208 106.380 --grid 18 11 \
		--out build/cqm/reports/drc_windows.txt
