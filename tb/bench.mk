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
