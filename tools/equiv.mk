# equivalence of the placed netlist and the RTL
# The checker refuses paths through links, so it runs in the real folder with its inputs one
# folder below. Scan is compared in functional mode: scan_en held low, scan_out taken off both sides.
# The synthesis stages are the checker's hints. Without them it found no relation between the
# registers of the placed netlist of 52ae419 in 1,200 s (INCONCLUSIVE, exit 2); with them it
# proves the same netlist in about a minute.

# another layout (the 1 GHz grade) sets its folder, RTL, synthesis folder and that folder's stamp
EQUIV_WORK ?= build/cqm
EQUIV_RTL ?= $(RTL_FILES)
EQUIV_SYNTH ?= build/cqm/synth
EQUIV_SYNTH_STAMP ?= $(STAMP_DIR)/synth.sha
EQUIV_DIR := $(EQUIV_WORK)/equiv
EQUIV_STAGE ?= 3_place
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz) $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(MACRO_SLOW_LIB)

.PHONY: equiv
equiv: $(EQUIV_DIR)/result.txt

$(EQUIV_DIR)/ref/cqm.v: $(EQUIV_SYNTH_STAMP)
	@mkdir -p $(@D)
	$(SYNTH) ref --top cqm $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(@D)/findings.txt -o $@ $(EQUIV_RTL) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

$(EQUIV_DIR)/net/cqm.v: $(LAYOUT_RESULTS)/$(EQUIV_STAGE).odb
	@mkdir -p $(@D)
	$(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/write_netlist.tcl) RUN_LOG_NAME_STEM=$(EQUIV_STAGE)_netlist \
		ODB_FILE=$(abspath $<) VERILOG_FILE=$(abspath $(@D))/full.v
	$(PYTHON) scripts/drop_ports.py $(@D)/full.v $@ --port scan_out

$(EQUIV_DIR)/stages/hints.lec: $(EQUIV_SYNTH)/cqm.v
	rm -rf $(EQUIV_DIR)/stages
	@mkdir -p $(EQUIV_DIR)
	cp -r $(EQUIV_SYNTH)/stages $(EQUIV_DIR)/stages

$(EQUIV_DIR)/job.yaml: tools/equiv.mk
	@mkdir -p $(@D)
	@{ echo "input_paths:"; \
	   echo "  - ['ref/cqm.v', 'ref/cqm.v.boxes']"; \
	   echo "  - ['net/cqm.v', 'ref/cqm.v.boxes']"; \
	   echo "verilog_design1_top: 'cqm'"; \
	   echo "verilog_design2_top: 'cqm'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['core_clk']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'equiv.log'"; \
	   echo "threads: 8"; \
	   echo "budget_wall_s: 1200"; \
	   echo "hints: ['stages']"; } > $@

comma := ,
empty :=
space := $(empty) $(empty)

$(EQUIV_DIR)/result.txt: $(EQUIV_DIR)/ref/cqm.v $(EQUIV_DIR)/net/cqm.v $(EQUIV_DIR)/stages/hints.lec \
		$(EQUIV_DIR)/job.yaml
	cd $(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > run.txt 2>&1; \
	  status=$$?; tail -5 run.txt; echo "exit $$status" > result.txt; test $$status -eq 0
