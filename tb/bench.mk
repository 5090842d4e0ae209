.DEFAULT_GOAL := bench

include tools/flow.mk

BENCH_DIR := build/tb
BENCH_THREADS ?= 4
RUNS := $(basename $(notdir $(wildcard tests/cases/*.hex)))
PERIOD_NS := 1.25

BENCH_SOURCES := $(sort $(wildcard rtl/*.sv)) sim/fakeregfile_128x64.sv \
                 $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                 tb/cqm_tb.sv
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module cqm_tb -j $(BENCH_THREADS)

.PHONY: bench fourstate coverage

# two-state runs
$(BENCH_DIR)/obj/Vcqm_tb: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/obj $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

$(BENCH_DIR)/%.log: $(BENCH_DIR)/obj/Vcqm_tb tests/cases/%.hex
	$(BENCH_DIR)/obj/Vcqm_tb +test=$* +period_ns=$(PERIOD_NS) > $@ 2>&1 || true

bench: $(foreach run,$(RUNS),$(BENCH_DIR)/$(run).log)
	@for run in $(RUNS); do printf '%-14s %s\n' $$run "$$(grep -E '^BENCH' $(BENCH_DIR)/$$run.log || echo 'no result')"; done
	@grep -h '^FIGURE' $(BENCH_DIR)/workload.log
	@! grep -L '^BENCH PASS' $^ | grep .

# four-state runs in the simulator
$(BENCH_DIR)/fourstate/%.log: $(BENCH_SOURCES) tests/cases/%.hex
	@mkdir -p $(BENCH_DIR)/fourstate
	$(SIM) sim $(BENCH_SOURCES) --top cqm_tb --timescale 1ns/1ps $(call SIM_THREAD_OPTIONS,1) \
	  +test=$* +period_ns=$(PERIOD_NS) > $@ 2>&1 || true

fourstate: $(foreach run,$(RUNS),$(BENCH_DIR)/fourstate/$(run).log)
	@for run in $(RUNS); do printf '%-14s %s\n' $$run "$$(grep -E '^BENCH' $(BENCH_DIR)/fourstate/$$run.log || echo 'no result')"; done
	@! grep -L '^BENCH PASS' $^ | grep .

# line and branch coverage over every run, merged and annotated per source
$(BENCH_DIR)/coverage/obj/Vcqm_tb: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)/coverage
	verilator $(VERILATOR_FLAGS) --coverage --Mdir $(BENCH_DIR)/coverage/obj $(BENCH_SOURCES) \
	  > $(BENCH_DIR)/coverage/build.log 2>&1 || { tail -20 $(BENCH_DIR)/coverage/build.log; exit 1; }

$(BENCH_DIR)/coverage/%.dat: $(BENCH_DIR)/coverage/obj/Vcqm_tb tests/cases/%.hex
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

.PHONY: params random random-ci

PARAM_LOGS := $(foreach run,$(PARAM_RUNS),$(BENCH_DIR)/params/$(run).log)

$(foreach run,$(PARAM_RUNS),$(BENCH_DIR)/params/$(run)/Vcqm_tb): $(BENCH_DIR)/params/%/Vcqm_tb: $(BENCH_SOURCES)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) $($*_PARAMETERS) --Mdir $(@D) $(BENCH_SOURCES) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

$(PARAM_LOGS): $(BENCH_DIR)/params/%.log: $(BENCH_DIR)/params/%/Vcqm_tb tests/cases/params/%.hex
	$< +cases=tests/cases/params +test=$* $($*_PLUSARGS) +period_ns=$(PERIOD_NS) > $@ 2>&1 || true

params: $(PARAM_LOGS)
	@for run in $(PARAM_RUNS); do printf '%-14s %s\n' $$run "$$(grep -E '^BENCH' $(BENCH_DIR)/params/$$run.log || echo 'no result')"; done
	@! grep -L '^BENCH PASS' $^ | grep .

# random runs, written by the generator from each seed and replayed on the default build
SEEDS ?= 1 2 3 4 5
RANDOM_CYCLES ?= 40000
RANDOM_CI_SEED := 20
RANDOM_CI_CYCLES := 12000
RANDOM_DIR = $(BENCH_DIR)/random/$(RANDOM_CYCLES)

RANDOM_LOGS := $(foreach seed,$(SEEDS),$(BENCH_DIR)/random/random_$(seed).log)

$(RANDOM_LOGS): $(BENCH_DIR)/random/%.log: $(BENCH_DIR)/obj/Vcqm_tb model/gen_cases.py model/cqm_model.py FORCE
	@mkdir -p $(RANDOM_DIR)
	python3 model/gen_cases.py --random $(patsubst random_%,%,$*) --cycles $(RANDOM_CYCLES) --out $(RANDOM_DIR) > $@ 2>&1 \
	  && $< +cases=$(RANDOM_DIR) +test=$* +period_ns=$(PERIOD_NS) >> $@ 2>&1 || true

random: $(RANDOM_LOGS)
	@for seed in $(SEEDS); do printf 'seed %-9s %s\n' $$seed "$$(grep -E '^BENCH' $(BENCH_DIR)/random/random_$$seed.log || echo 'no result')"; done
	@! grep -L '^BENCH PASS' $^ | grep .

# the fixed seed of CI, whose trace must come out the same from a second generator run
random-ci: $(BENCH_DIR)/obj/Vcqm_tb
	@mkdir -p $(BENCH_DIR)/random-ci/again
	python3 model/gen_cases.py --random $(RANDOM_CI_SEED) --cycles $(RANDOM_CI_CYCLES) --out $(BENCH_DIR)/random-ci
	python3 model/gen_cases.py --random $(RANDOM_CI_SEED) --cycles $(RANDOM_CI_CYCLES) --out $(BENCH_DIR)/random-ci/again \
	  > /dev/null
	cmp $(BENCH_DIR)/random-ci/random_$(RANDOM_CI_SEED).hex $(BENCH_DIR)/random-ci/again/random_$(RANDOM_CI_SEED).hex
	$< +cases=$(BENCH_DIR)/random-ci +test=random_$(RANDOM_CI_SEED) +period_ns=$(PERIOD_NS) \
	  > $(BENCH_DIR)/random-ci/random_$(RANDOM_CI_SEED).log 2>&1 || true
	@grep -E '^(random_|injected|BENCH)' $(BENCH_DIR)/random-ci/random_$(RANDOM_CI_SEED).log
	@grep -q '^BENCH PASS' $(BENCH_DIR)/random-ci/random_$(RANDOM_CI_SEED).log

FORCE:
