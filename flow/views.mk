# hand-off views of the routed block
STA ?= sta

# The views follow an ECO's database where it is newer than the flow's own, as sign-off's DEF
# and GDS do.
VIEWS = $(LAYOUT_WORK)/views
VIEW_SOURCE = $(firstword $(shell ls -t $(LAYOUT_WORK)/results/asap7/cqm/eco/6_final.odb \
	$(LAYOUT_RESULTS)/6_final.odb 2>/dev/null) $(LAYOUT_RESULTS)/6_final.odb)
VIEW_DEF = $(LAYOUT_WORK)/final/cqm.def
VIEW_MODES = func shift
VIEW_CORNERS = slow fast
MODEL_SDC = $(LAYOUT_WORK)/objects/model.sdc
MODEL_SCRIPT ?= flow/write_model.tcl
# the folder of the layout's constraints, one file for each mode
VIEW_CONSTRAINTS ?= constraints

# views that are committed under views/, and must rebuild the same from the same layout
COMMITTED_VIEWS = cqm.lef $(foreach corner,$(VIEW_CORNERS),cqm_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),cqm_$(mode).sdc) cqm_scan.txt

# sign-off's timing run on the same layout, for the comparison of port timing
VIEWS_SIGNOFF ?= build/signoff/cqm

.PHONY: views views-update views-check views-check-fail views-timing

views: $(addprefix $(VIEWS)/,cqm.gds cqm.v $(COMMITTED_VIEWS) \
	$(foreach corner,$(VIEW_CORNERS),cqm_$(corner).spef))

# the committed copies, refreshed only on request
views-update: views
	mkdir -p views
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/

$(VIEWS)/cqm.gds: $(VIEW_SOURCE)
	mkdir -p $(VIEWS)
	cp $(LAYOUT_WORK)/final/cqm.gds $@

$(VIEWS)/cqm.v: $(VIEW_SOURCE)
	mkdir -p $(VIEWS)
	cp $(dir $(VIEW_SOURCE))6_final.v $@

$(VIEWS)/cqm.lef: $(VIEW_SOURCE) flow/write_lef.tcl
	mkdir -p $(VIEWS)
	$(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/write_lef.tcl) RUN_LOG_NAME_STEM=7_lef \
		ODB_FILE=$(abspath $<) LEF_FILE=$(abspath $@)

# scan chains traced through the database, from each scan_out back to its scan_in
$(VIEWS)/cqm_scan.txt: $(VIEW_SOURCE) flow/write_scan.tcl
	mkdir -p $(VIEWS)
	$(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/write_scan.tcl) RUN_LOG_NAME_STEM=7_scan \
		ODB_FILE=$(abspath $<) SCAN_FILE=$(abspath $@)

# parasitics from the DEF that sign-off reads, at the RC corner that sign-off gives each
$(VIEWS)/cqm_%.spef: $(VIEW_SOURCE) flow/write_spef.tcl
	mkdir -p $(VIEWS)
	$(FLOW) OPENROAD_EXE=$(shell command -v $(OPENROAD)) run RUN_SCRIPT=$(abspath flow/write_spef.tcl) \
		RUN_LOG_NAME_STEM=7_spef_$* DEF_FILE=$(abspath $(VIEW_DEF)) SPEF_CORNER=$* SPEF_FILE=$(abspath $@)

# Each mode's constraints are read with both corners and their parasitics loaded, so that
# the register chosen as reference for the port budgets is near the mean at both, and are
# written out with every name and value resolved.
$(VIEWS)/cqm_%.sdc: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/cqm_$(corner).spef) $(VIEW_CONSTRAINTS)/%.sdc flow/write_sdc.tcl
	$(FLOW) OPENROAD_EXE=$(shell command -v $(OPENROAD)) run RUN_SCRIPT=$(abspath flow/write_sdc.tcl) \
		RUN_LOG_NAME_STEM=7_sdc_$* DEF_FILE=$(abspath $(VIEW_DEF)) MODE_SDC=$(abspath $(VIEW_CONSTRAINTS)/$*.sdc) \
		SLOW_SPEF=$(abspath $(VIEWS)/cqm_slow.spef) FAST_SPEF=$(abspath $(VIEWS)/cqm_fast.spef) \
		VIEW_SDC=$(abspath $@)

# The timing views are written one corner to a session, since with both loaded the fast view
# took the slow clock-to-output. A driving cell in the constraints would be counted into
# every arc of the view, so the view's constraints leave it out.
$(MODEL_SDC): $(VIEWS)/cqm_func.sdc
	mkdir -p $(dir $@)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(VIEWS)/cqm_%.lib: $(VIEWS)/cqm_%.spef $(MODEL_SDC) $(MODEL_SCRIPT)
	$(PNR_FLOW) run RUN_SCRIPT=$(abspath $(MODEL_SCRIPT)) RUN_LOG_NAME_STEM=7_model_$* \
		ODB_FILE=$(abspath $(VIEW_SOURCE)) SPEF_FILE=$(abspath $<) MODEL_SDC=$(abspath $(MODEL_SDC)) \
		MODEL_CORNER=$* LIB_FILE=$(abspath $@)

# A timing session with the views and the kit's Liberty alone, in each mode at each corner. It
# fails on any warning, on a constraint file that names a path or sources a file, on a view
# that names one of the tools, and on a scan listing that differs from the chains as stitched.
VIEWS_CHECK = $(LAYOUT_WORK)/views_check
VIEW_SESSIONS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))

views-check: views
	@mkdir -p $(VIEWS_CHECK)
	@if grep -l -w -E '$(notdir $(SYNTH))|$(notdir $(PNR))|$(notdir $(SIM))|$(notdir $(EQUIV))' \
		$(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)); then echo "these views name a tool of tools/"; exit 1; fi
	@$(call views_sessions,$(VIEWS),$(VIEWS_CHECK))
	$(PYTHON) flow/views_scan.py $(VIEWS)/cqm_scan.txt $(LAYOUT_REPORTS)/scan_chains.txt $(LAYOUT_REPORTS)/scan_chain_order.txt
	@echo "views-check: $(words $(VIEW_SESSIONS)) sessions read the views without a warning"

# $(call views_sessions,VIEWS_FOLDER,OUTPUT_FOLDER)
views_sessions = status=0; \
	for sdc in $(1)/cqm_*.sdc; do \
		if grep -n -E '^[[:space:]]*source|/(opt|work|var|tmp|home|usr|root)/' $$sdc; then \
			echo "$$sdc: sources a file or names a path of this machine"; status=1; fi; \
	done; \
	for session in $(VIEW_SESSIONS); do \
		mode=$${session%_*}; corner=$${session\#*_}; log=$(abspath $(2))/$$session.log; \
		$(FLOW) OPENROAD_EXE=$(shell command -v $(STA)) run RUN_SCRIPT=$(abspath flow/views_check.tcl) \
			RUN_LOG_NAME_STEM=7_views_check_$$session VIEW_CORNER=$$corner \
			VIEW_NETLIST=$(abspath $(1))/cqm.v VIEW_SDC=$(abspath $(1))/cqm_$$mode.sdc \
			VIEW_SPEF=$(abspath $(1))/cqm_$$corner.spef > $$log 2>&1 || { echo "$$session: session failed"; status=1; }; \
		if sed -n '/^views check: libraries read/,$$p' $$log | grep -E "^(Warning|Error)"; then \
			echo "$$session: see $$log"; status=1; fi; \
		grep -q "^views check: done" $$log || { echo "$$session: no report"; status=1; }; \
		grep -E "^(views check|slack)" $$log | sed "s/^/$$session: /"; \
	done; \
	exit $$status

# The check must fail on constraints with a command that the session can't run, on
# constraints that source the sign-off helper and on a scan listing with a wrong flop.
views-check-fail: views
	@mkdir -p $(VIEWS_CHECK)/bad
	sed -E 's/^(2 10 )[^ ]+/\1u_wrong_flop/' $(VIEWS)/cqm_scan.txt > $(VIEWS_CHECK)/bad/cqm_scan.txt
	@if $(PYTHON) flow/views_scan.py $(VIEWS_CHECK)/bad/cqm_scan.txt $(LAYOUT_REPORTS)/scan_chains.txt \
		$(LAYOUT_REPORTS)/scan_chain_order.txt; then echo "the scan listing passed a wrong flop"; exit 1; fi
	ln -sf $(abspath $(VIEWS))/cqm.v $(abspath $(VIEWS))/cqm_slow.spef $(abspath $(VIEWS))/cqm_fast.spef $(VIEWS_CHECK)/bad/
	sed '2i set_unknown_budget 5 [get_ports core_rst_n]' $(VIEWS)/cqm_func.sdc > $(VIEWS_CHECK)/bad/cqm_func.sdc
	sed '2i source /opt/signoff/sdc.tcl' $(VIEWS)/cqm_shift.sdc > $(VIEWS_CHECK)/bad/cqm_shift.sdc
	@if ( $(call views_sessions,$(VIEWS_CHECK)/bad,$(VIEWS_CHECK)/bad) ) > $(VIEWS_CHECK)/bad/check.log 2>&1; then \
		echo "views-check passed bad constraints"; exit 1; fi
	@grep -E "session failed|names a path" $(VIEWS_CHECK)/bad/check.log
	@grep -q "func_slow: session failed" $(VIEWS_CHECK)/bad/check.log
	@grep -q "cqm_shift.sdc: sources a file" $(VIEWS_CHECK)/bad/check.log
	@echo "views-check failed the wrong scan listing and both bad constraint files"

# Port timing of the views beside sign-off's timing of the same layout. Sign-off's report has
# no figures for each port, so they are measured again in a session that loads what it loads.
VIEWS_TIMING = $(LAYOUT_WORK)/views_timing

# $(call port_session,TOOL,SOURCE,MODE,CORNER,VARIABLES)
port_session = $(FLOW) OPENROAD_EXE=$(shell command -v $(1)) run RUN_SCRIPT=$(abspath flow/views_ports.tcl) \
	RUN_LOG_NAME_STEM=7_ports_$(2)_$(3)_$(4) PORTS_SOURCE=$(2) PORTS_MODE=$(3) PORTS_CORNER=$(4) \
	VIEWS=$(abspath $(VIEWS)) PORTS_FILE=$(abspath $(VIEWS_TIMING))/$(2)_$(3)_$(4).tsv $(5) \
	> $(VIEWS_TIMING)/$(2)_$(3)_$(4).log 2>&1 || { tail -5 $(VIEWS_TIMING)/$(2)_$(3)_$(4).log; status=1; }

views-timing: views
	@test -f $(VIEWS_SIGNOFF)/report.json || { echo "$(VIEWS_SIGNOFF)/report.json is missing: run sign-off's timing group on this layout"; exit 1; }
	@mkdir -p $(VIEWS_TIMING)
	$(PYTHON) flow/views_timing.py wrapper $(VIEWS)/cqm.v $(VIEWS_TIMING)/model_top.v
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
		for mode in $(VIEW_MODES); do \
			$(call port_session,$(STA),views,$${mode},$${corner}); \
			$(call port_session,$(OPENROAD),signoff,$${mode},$${corner},SIGNOFF_OUT=$(abspath $(VIEWS_SIGNOFF)) SIGNOFF_SDC=$(abspath $(VIEW_CONSTRAINTS))/$${mode}.sdc); \
		done; \
		$(call port_session,$(STA),model,func,$${corner},MODEL_TOP=$(abspath $(VIEWS_TIMING))/model_top.v); \
	done; \
	exit $$status
	$(PYTHON) flow/views_timing.py table $(VIEWS_TIMING) $(VIEWS_SIGNOFF)/report.json $(VIEWS) -o $(VIEWS_TIMING)/timing.rst
	@cat $(VIEWS_TIMING)/timing.rst
