# The testbench runs of a revision, shared by tb/rev2.mk, tb/rev3.mk and tb/bound.mk. The including
# file sets BENCH_MAKEFILE (its own name), BENCH_SRC (the patched copy of rtl/ and tb/), BENCH_DIR,
# CASES, PERIOD_NS, REVISION, the RTL of the release before (PRIOR_RTL, PRIOR_DEPS, PRIOR_NAME), the
# goal names FAILS_GOAL and CI_GOAL, and the parameter runs that CI builds (CI_PARAM_RUNS). It may set
# GENERATOR_OPTIONS, which the random runs pass to the case generator after the revision.

BENCH_THREADS ?= 4
DIRECTED := $(CASES)/directed.txt
RUNS := $(basename $(notdir $(wildcard $(CASES)/*.hex)))

# the patched copies are listed by name, because they may not exist before their sources target has run
RELEASE1_RTL := $(sort $(wildcard rtl/*.sv))
BENCH_RTL := $(patsubst rtl/%,$(BENCH_SRC)/rtl/%,$(RELEASE1_RTL))
MODELS := sim/fakeregfile_128x64.sv $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_SOURCES := $(BENCH_RTL) $(MODELS) $(BENCH_SRC)/tb/cqm_tb.sv
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module cqm_tb -j $(BENCH_THREADS)

# CXX_OPT=-O0 halves a build and makes its runs about three times slower, which pays where each build
# serves a few runs
CXX_OPT ?=
VERILATOR_FLAGS += $(if $(CXX_OPT),-MAKEFLAGS "OPT_FAST=$(CXX_OPT) OPT_SLOW=$(CXX_OPT) OPT_GLOBAL=$(CXX_OPT)")

.PHONY: sources bench fourstate coverage params random $(FAILS_GOAL) $(CI_GOAL)

sources: $(BENCH_SRC)/applied.txt

# $(call directed,RESULT,RUNS,LOG_DIR): each directed test of these runs printed TEST N RESULT
define directed
	@status=0; \
	while read -r number run name text; do \
		case " $(2) " in *" $$run "*) ;; *) continue ;; esac; \
		result=$$(grep -m1 "^TEST $$number " $(3)/$$run.log || echo "TEST $$number no result"); \
		printf '%-22s %-12s %s\n' $$name $$run "$$result"; \
		case "$$result" in "TEST $$number $(1)"*) ;; *) status=1 ;; esac; \
	done < <(grep -v '^#' $(DIRECTED)); \
	exit $$status
endef

# two-state runs
$(BENCH_DIR)/obj/Vcqm_tb: $(BENCH_SRC)/applied.txt $(MODELS)
	@mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/obj $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

$(BENCH_DIR)/%.log: $(BENCH_DIR)/obj/Vcqm_tb $(CASES)/%.hex
	$(BENCH_DIR)/obj/Vcqm_tb +test=$* +period_ns=$(PERIOD_NS) > $@ 2>&1 || true

bench: $(foreach run,$(RUNS),$(BENCH_DIR)/$(run).log)
	@for run in $(RUNS); do printf '%-14s %s\n' $$run "$$(grep -E '^BENCH' $(BENCH_DIR)/$$run.log || echo 'no result')"; done
	@grep -h '^FIGURE' $(BENCH_DIR)/workload.log
	@! grep -L '^BENCH PASS' $^ | grep .
	$(call directed,PASS,$(RUNS),$(BENCH_DIR))

# four-state runs in the simulator
$(BENCH_DIR)/fourstate/%.log: $(BENCH_SRC)/applied.txt $(MODELS) $(CASES)/%.hex
	@mkdir -p $(BENCH_DIR)/fourstate
	$(SIM) sim $(BENCH_SOURCES) --top cqm_tb --timescale 1ns/1ps $(call SIM_THREAD_OPTIONS,1) \
	  +test=$* +period_ns=$(PERIOD_NS) > $@ 2>&1 || true

fourstate: $(foreach run,$(RUNS),$(BENCH_DIR)/fourstate/$(run).log)
	@for run in $(RUNS); do printf '%-14s %s\n' $$run "$$(grep -E '^BENCH' $(BENCH_DIR)/fourstate/$$run.log || echo 'no result')"; done
	@! grep -L '^BENCH PASS' $^ | grep .
	$(call directed,PASS,$(RUNS),$(BENCH_DIR)/fourstate)

# line and branch coverage of the patched RTL over every run
$(BENCH_DIR)/coverage/obj/Vcqm_tb: $(BENCH_SRC)/applied.txt $(MODELS)
	@mkdir -p $(BENCH_DIR)/coverage
	verilator $(VERILATOR_FLAGS) --coverage --Mdir $(BENCH_DIR)/coverage/obj $(BENCH_SOURCES) \
	  > $(BENCH_DIR)/coverage/build.log 2>&1 || { tail -20 $(BENCH_DIR)/coverage/build.log; exit 1; }

$(BENCH_DIR)/coverage/%.dat: $(BENCH_DIR)/coverage/obj/Vcqm_tb $(CASES)/%.hex
	$(BENCH_DIR)/coverage/obj/Vcqm_tb +test=$* +period_ns=$(PERIOD_NS) +verilator+coverage+file+$@ \
	  > $(BENCH_DIR)/coverage/$*.log 2>&1
	@grep -q '^BENCH PASS' $(BENCH_DIR)/coverage/$*.log

coverage: $(foreach run,$(RUNS),$(BENCH_DIR)/coverage/$(run).dat)
	verilator_coverage --write $(BENCH_DIR)/coverage/merged.dat --write-info $(BENCH_DIR)/coverage/merged.info $^
	verilator_coverage --annotate $(BENCH_DIR)/coverage/annotated --annotate-min 1 $(BENCH_DIR)/coverage/merged.dat

# runs with other top parameters, each with a build of its own
PARAM_RUNS := queues96 reserve3
queues96_PARAMETERS := -DCQM_PARAMETERS -GNUM_QUEUES=96
reserve3_PARAMETERS := -DCQM_PARAMETERS -GELIG_RESERVE=3
reserve3_PLUSARGS := +scheduler_delay=2
PARAM_LOGS := $(foreach run,$(PARAM_RUNS),$(BENCH_DIR)/params/$(run).log)

$(foreach run,$(PARAM_RUNS),$(BENCH_DIR)/params/$(run)/Vcqm_tb): $(BENCH_DIR)/params/%/Vcqm_tb: $(BENCH_SRC)/applied.txt $(MODELS)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) $($*_PARAMETERS) --Mdir $(@D) $(BENCH_SOURCES) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

$(PARAM_LOGS): $(BENCH_DIR)/params/%.log: $(BENCH_DIR)/params/%/Vcqm_tb $(CASES)/params/%.hex
	$< +cases=$(CASES)/params +test=$* $($*_PLUSARGS) +period_ns=$(PERIOD_NS) > $@ 2>&1 || true

params: $(PARAM_LOGS)
	@for run in $(PARAM_RUNS); do printf '%-14s %s\n' $$run "$$(grep -E '^BENCH' $(BENCH_DIR)/params/$$run.log || echo 'no result')"; done
	@! grep -L '^BENCH PASS' $^ | grep .
	$(call directed,PASS,$(PARAM_RUNS),$(BENCH_DIR)/params)

# random runs, written from each seed by the revision's model and replayed on the default build
SEEDS ?= 1 2 3 4 5
RANDOM_CYCLES ?= 40000
RANDOM_DIR = $(BENCH_DIR)/random/$(RANDOM_CYCLES)
RANDOM_LOGS := $(foreach seed,$(SEEDS),$(BENCH_DIR)/random/random_$(seed).log)

$(RANDOM_LOGS): $(BENCH_DIR)/random/%.log: $(BENCH_DIR)/obj/Vcqm_tb model/gen_cases.py model/cqm_model.py FORCE
	@mkdir -p $(RANDOM_DIR)
	python3 model/gen_cases.py $(strip --revision $(REVISION) $(GENERATOR_OPTIONS)) \
	  --random $(patsubst random_%,%,$*) --cycles $(RANDOM_CYCLES) --out $(RANDOM_DIR) > $@ 2>&1 \
	  && $< +cases=$(RANDOM_DIR) +test=$* +period_ns=$(PERIOD_NS) >> $@ 2>&1 || true

random: $(RANDOM_LOGS)
	@for seed in $(SEEDS); do printf 'seed %-9s %s\n' $$seed "$$(grep -E '^BENCH' $(BENCH_DIR)/random/random_$$seed.log || echo 'no result')"; done
	@! grep -L '^BENCH PASS' $^ | grep .

# The bench against the RTL of the release before, at the default parameters and in the
# parameter runs that hold directed tests. Every directed test must fail there, and the first
# line that failed in it is printed.
PRIOR_DIR := $(BENCH_DIR)/$(PRIOR_NAME)
PRIOR_SOURCES := $(PRIOR_RTL) $(MODELS) $(BENCH_SRC)/tb/cqm_tb.sv
DIRECTED_RUNS := $(sort $(shell grep -v '^\#' $(DIRECTED) | cut -d ' ' -f 2))
PRIOR_RUNS := $(filter $(RUNS),$(DIRECTED_RUNS))
PRIOR_PARAM_RUNS := $(filter $(PARAM_RUNS),$(DIRECTED_RUNS))

$(PRIOR_DIR)/obj/Vcqm_tb: $(PRIOR_DEPS) $(MODELS)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) $(PRIOR_SOURCES) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

$(foreach run,$(PRIOR_PARAM_RUNS),$(PRIOR_DIR)/$(run)/Vcqm_tb): $(PRIOR_DIR)/%/Vcqm_tb: $(PRIOR_DEPS) $(MODELS)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) $($*_PARAMETERS) --Mdir $(@D) $(PRIOR_SOURCES) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

$(foreach run,$(PRIOR_RUNS),$(PRIOR_DIR)/$(run).log): $(PRIOR_DIR)/%.log: $(PRIOR_DIR)/obj/Vcqm_tb $(CASES)/%.hex
	$< +test=$* +period_ns=$(PERIOD_NS) > $@ 2>&1 || true

$(foreach run,$(PRIOR_PARAM_RUNS),$(PRIOR_DIR)/$(run).log): $(PRIOR_DIR)/%.log: $(PRIOR_DIR)/%/Vcqm_tb $(CASES)/params/%.hex
	$< +cases=$(CASES)/params +test=$* $($*_PLUSARGS) +period_ns=$(PERIOD_NS) > $@ 2>&1 || true

$(FAILS_GOAL): $(foreach run,$(DIRECTED_RUNS),$(PRIOR_DIR)/$(run).log)
	@test -n "$(DIRECTED_RUNS)"
	$(call directed,FAIL,$(DIRECTED_RUNS),$(PRIOR_DIR))

# continuous integration: the runs at the default parameters, the parameter runs of
# CI_PARAM_RUNS and the directed tests against the release before, in a folder of their own and
# built without C++ optimization. Builds go one at a time, because each takes BENCH_THREADS.
CI_MAKE = --no-print-directory -f $(BENCH_MAKEFILE) BENCH_DIR=$(BENCH_DIR)/ci CXX_OPT=-O0

$(CI_GOAL): sources
	$(MAKE) $(CI_MAKE) $(BENCH_DIR)/ci/obj/Vcqm_tb
	$(MAKE) $(CI_MAKE) -j $(BENCH_THREADS) bench
	for run in $(CI_PARAM_RUNS); do $(MAKE) $(CI_MAKE) $(BENCH_DIR)/ci/params/$$run/Vcqm_tb || exit 1; done
	$(MAKE) $(CI_MAKE) PARAM_RUNS="$(CI_PARAM_RUNS)" params
	$(MAKE) $(CI_MAKE) $(BENCH_DIR)/ci/$(PRIOR_NAME)/obj/Vcqm_tb
	for run in $(filter $(CI_PARAM_RUNS),$(DIRECTED_RUNS)); do \
		$(MAKE) $(CI_MAKE) $(BENCH_DIR)/ci/$(PRIOR_NAME)/$$run/Vcqm_tb || exit 1; done
	$(MAKE) $(CI_MAKE) -j $(BENCH_THREADS) $(FAILS_GOAL)

FORCE:
