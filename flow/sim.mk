ifndef LAYOUT_RESULTS
include flow/pnr.mk
endif

SIM ?= $(error SIM, the simulator's command, is defined in tools/flow.mk)
MACRO_MODEL ?= sim/fakeregfile_128x64.sv

SIM_WORK := build/sim
SIM_STAGE ?= 3_place
SIM_THREADS ?= 3
SIM_NETLIST := $(SIM_WORK)/net/$(SIM_STAGE).v
SYNTH_NETLIST := build/cqm/synth/cqm.v
SCAN_REPORT ?= $(LAYOUT_REPORTS)/scan_chains.txt
SCAN_ORDER ?= $(LAYOUT_REPORTS)/scan_chain_order.txt

# The kit's models carry RVT names only, so each netlist gets wrappers for its LVT and SLVT names.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(CELL_MODEL_DIR)/empty.v

.PHONY: scan-sim scan-sim-fail reset-sim reset-sim-fail

# netlist of the layout stage
$(SIM_NETLIST): $(LAYOUT_RESULTS)/$(SIM_STAGE).odb
	@mkdir -p $(@D)
	$(PNR_FLOW) WORK_HOME=$(abspath $(SIM_WORK)/layout) NUM_CORES=$(SIM_THREADS) run \
		RUN_SCRIPT=$(abspath flow/write_netlist.tcl) RUN_LOG_NAME_STEM=$(SIM_STAGE)_netlist \
		ODB_FILE=$(abspath $<) VERILOG_FILE=$(abspath $@) > $(@D)/$(SIM_STAGE).log 2>&1 \
		|| { tail -20 $(@D)/$(SIM_STAGE).log; exit 1; }

# $(call gate_sim,NETLIST,FOLDER,BENCH,TOP,ARGUMENTS)
gate_sim = mkdir -p $(2) && \
	$(PYTHON) scripts/sim_cells.py $(foreach model,$(CELL_MODELS),--model $(model)) -o $(2)/cells.v $(1) > $(2)/cells.log && \
	$(SIM) sim $(CELL_MODELS) $(2)/cells.v $(1) $(MACRO_MODEL) $(3) --top $(4) $(call SIM_THREAD_OPTIONS,$(SIM_THREADS)) $(5) > $(2)/sim.log 2>&1

# $(call scan_shift,NETLIST,CHAIN_REPORT,FOLDER)
scan_shift = { $(call gate_sim,$(1),$(3),tests/scan/scan_shift_tb.sv,scan_shift_tb,+chains=$(abspath $(2))); \
	status=$$?; grep -E "^chain |scan shift" $(3)/sim.log || tail -20 $(3)/sim.log; \
	test $$status -eq 0 && grep -q "^scan shift: PASS" $(3)/sim.log; }

# $(call reset_check,NETLIST,FOLDER,ARGUMENTS)
reset_check = { echo "$(1):"; $(call gate_sim,$(1),$(2),tests/scan/reset_tb.sv,reset_tb,$(3)); \
	status=$$?; grep -E "unknown|reset: " $(2)/sim.log || tail -20 $(2)/sim.log; \
	test $$status -eq 0 && grep -q "^reset: PASS" $(2)/sim.log; }

# scan shift through every chain
scan-sim: $(SIM_NETLIST) $(SCAN_REPORT)
	@$(call scan_shift,$(SIM_NETLIST),$(SCAN_REPORT),$(SIM_WORK)/scan)

# the check must fail on a chain that skips one flop and on a report with a wrong length
scan-sim-fail: $(SIM_NETLIST) $(SCAN_REPORT) $(SCAN_ORDER)
	@mkdir -p $(SIM_WORK)/scan_skip $(SIM_WORK)/scan_length
	@$(PYTHON) scripts/netlist_fault.py $(SIM_NETLIST) $(SIM_WORK)/scan_skip/cqm.v --skip-flop 3 400 --order $(SCAN_ORDER)
	@if $(call scan_shift,$(SIM_WORK)/scan_skip/cqm.v,$(SCAN_REPORT),$(SIM_WORK)/scan_skip); then \
		echo "scan shift passed a chain that skips a flop"; exit 1; fi
	@grep -q "^chain 3 .* FAIL" $(SIM_WORK)/scan_skip/sim.log
	@test $$(grep -c "^chain .* PASS$$" $(SIM_WORK)/scan_skip/sim.log) -eq 7
	@awk '$$1 == 5 { $$4 += 1 } { print }' $(SCAN_REPORT) > $(SIM_WORK)/scan_length/scan_chains.txt
	@echo "chain 5 reported one flop longer"
	@if $(call scan_shift,$(SIM_NETLIST),$(SIM_WORK)/scan_length/scan_chains.txt,$(SIM_WORK)/scan_length); then \
		echo "scan shift passed a wrong chain length"; exit 1; fi
	@grep -q "^chain 5 .* FAIL" $(SIM_WORK)/scan_length/sim.log
	@test $$(grep -c "^chain .* PASS$$" $(SIM_WORK)/scan_length/sim.log) -eq 7
	@echo "scan shift failed both bad inputs, on the expected chain only"

# known control outputs after reset, on the synthesized and the layout netlist
reset-sim: $(SYNTH_NETLIST) $(SIM_NETLIST)
	@status=0; \
	$(call reset_check,$(SYNTH_NETLIST),$(SIM_WORK)/reset_synth,) || status=1; \
	$(call reset_check,$(SIM_NETLIST),$(SIM_WORK)/reset_$(SIM_STAGE),) || status=1; \
	exit $$status

# the check must fail when the core reset synchronizer has no input
RESET_CUT := u_core_reset_sync.first_stage_n$$_DFF_P_

reset-sim-fail: $(SIM_NETLIST)
	@mkdir -p $(SIM_WORK)/reset_cut
	@$(PYTHON) scripts/netlist_fault.py $(SIM_NETLIST) $(SIM_WORK)/reset_cut/cqm.v --cut '$(RESET_CUT)' D
	@if $(call reset_check,$(SIM_WORK)/reset_cut/cqm.v,$(SIM_WORK)/reset_cut,); then \
		echo "reset check passed a netlist without core reset"; exit 1; fi
	@echo "reset check failed the netlist without core reset"
