# post-route ECO of release 1.3, judged by final timing

# The ECO stage of releases 1.0 to 1.2 read hold at FF up to 1.7 ps kinder than sign-off. Here
# the decision and the figures before and after come from final timing's sessions, one mode at
# one corner each, and the repair session reads their parasitics.
ECO_TIMING_WORK = $(LAYOUT_WORK)/eco_timing
ECO_SCENES := func_slow func_fast shift_slow shift_fast
# The port paths keep the margin that the repair after the tree gave them (PORT_SETUP_MARGIN in
# flow/spares_config.mk), where threshold-voltage swaps in place give it on the routed layout.
ECO_PORT_MARGIN ?= 40
# The swaps change which path is worst in a group, and the repair session can read the new one
# kinder than final timing does, so release 1.5 aims that much further (ps).
ECO_PORT_AIM ?= 0
ECO_STEP_ARGS = ECO_TIMING_WORK=$(abspath $(ECO_TIMING_WORK)) ECO_REPORT=$(abspath $(ECO_REPORT)) \
	ECO_SDC='$(abspath $(ECO_SDC))' ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_PORT_MARGIN=$(ECO_PORT_MARGIN) ECO_PORT_AIM=$(ECO_PORT_AIM)
ECO_TIMING_FLOW = $(FLOW) FLOW_VARIANT=eco OPENROAD_EXE=$(shell command -v $(OPENROAD)) $(ECO_STEP_ARGS)

# $(call eco_timing,STAGE,DATABASE): final timing of DATABASE in ECO_TIMING_WORK/STAGE
eco_timing = rm -rf $(ECO_TIMING_WORK)/$(1) && mkdir -p $(ECO_TIMING_WORK)/$(1) && \
	$(ECO_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=7_eco_$(1)_def \
		ODB_FILE=$(abspath $(2)) DEF_FILE=$(abspath $(ECO_TIMING_WORK))/$(1)/final.def && \
	$(ECO_TIMING_FLOW) run RUN_SCRIPT=$(abspath flow/final_timing.tcl) RUN_LOG_NAME_STEM=7_eco_$(1)_extract \
		FINAL_TIMING_WORK=$(abspath $(ECO_TIMING_WORK))/$(1) FINAL_TIMING_DEF=$(abspath $(ECO_TIMING_WORK))/$(1)/final.def && \
	test -s $(ECO_TIMING_WORK)/$(1)/final.spef && \
	$(MAKE) --no-print-directory -j4 $(ECO_SCENES:%=$(ECO_TIMING_WORK)/$(1)/%.txt)

$(ECO_TIMING_WORK)/%.txt:
	$(ECO_TIMING_FLOW) NUM_CORES=1 run RUN_SCRIPT=$(abspath flow/eco_scene.tcl) RUN_LOG_NAME_STEM=7_eco_$(subst /,_,$*) \
		FINAL_TIMING_WORK=$(abspath $(@D)) FINAL_TIMING_MODE=$(word 1,$(subst _, ,$(notdir $*))) \
		FINAL_TIMING_CORNER=$(word 2,$(subst _, ,$(notdir $*))) FINAL_TIMING_LINE=$(abspath $(@:.txt=.line)) \
		ECO_SCENE_FILE=$(abspath $@) > /dev/null \
		|| { tail -20 $(LAYOUT_WORK)/logs/asap7/cqm/eco/7_eco_$(subst /,_,$*).log; exit 1; }
	test -s $@
	@cat $(@:.txt=.line)

# The repaired database is written as 7_eco.odb and becomes 6_final.odb only once final
# timing finds nothing failing on it. Sign-off's DEF is the one that final timing read, with
# the routing obstructions of the reserved stripes, and the GDS is merged from the repair's
# own DEF without them, as the flow does.
.PHONY: spares-eco eco-timed
spares-eco:
	+$(SPARES_LAYOUT) eco-timed

eco-timed:
	@test -n "$(ECO_INPUT)" || { echo "eco: no routed database in $(LAYOUT_RESULTS), run make final"; exit 1; }
	@mkdir -p $(LAYOUT_REPORTS)
	rm -f $(ECO_REPORT) $(ECO_RESULTS)/7_eco.odb $(ECO_RESULTS)/7_eco.v $(ECO_RESULTS)/7_eco.def
	+$(call eco_timing,before,$(ECO_INPUT))
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/eco_signoff.tcl) RUN_LOG_NAME_STEM=7_eco ECO_STEP=repair \
		ECO_INPUT=$(abspath $(ECO_INPUT)) $(ECO_STEP_ARGS) PNR_ECO_TCL='$(PNR_ECO_TCL)'
	+@if grep -qx "eco: unchanged" $(ECO_REPORT); then exit 0; fi; \
	test -s $(ECO_RESULTS)/7_eco.odb || { echo "eco: no repaired database in $(ECO_RESULTS)"; exit 1; }; \
	$(call eco_timing,after,$(ECO_RESULTS)/7_eco.odb) && \
	$(ECO_TIMING_FLOW) run RUN_SCRIPT=$(abspath flow/eco_signoff.tcl) RUN_LOG_NAME_STEM=7_eco_verdict \
		ECO_STEP=verdict && \
	grep -qx "eco: changed" $(ECO_REPORT) && \
	$(ECO_FLOW) do-gds && \
	cp $(ECO_TIMING_WORK)/after/final.def $(ECO_RESULTS)/cqm.def && \
	mkdir -p $(LAYOUT_WORK)/final && \
	cp $(ECO_RESULTS)/cqm.def $(LAYOUT_WORK)/final/cqm.def && \
	cp $(ECO_RESULTS)/6_final.gds $(LAYOUT_WORK)/final/cqm.gds
	@tail -1 $(ECO_REPORT)

# The verdict must fail on figures after the repair with a failing hold end, with a scene
# missing, with a line it can't read and with a port group's figure missing. It runs in a flow variant of its own, so that no
# database is renamed.
ECO_BAD = $(ECO_TIMING_WORK)/bad

.PHONY: spares-eco-fail eco-timed-fail
spares-eco-fail:
	+$(SPARES_LAYOUT) eco-timed-fail

eco-timed-fail:
	@test -f $(ECO_TIMING_WORK)/after/func_fast.txt || { echo "eco: no figures after a repair in $(ECO_TIMING_WORK)"; exit 1; }
	rm -rf $(ECO_BAD)
	for case in failing short unparsed noport; do \
		mkdir -p $(ECO_BAD)/$$case && cp -r $(ECO_TIMING_WORK)/before $(ECO_TIMING_WORK)/after $(ECO_BAD)/$$case/ || exit 1; \
	done
	sed -i 's/^hold .*/hold -0.500 -0.500 1/; $$a end hold -0.500 bad/from bad/to' $(ECO_BAD)/failing/after/func_fast.txt
	rm $(ECO_BAD)/short/after/shift_fast.txt
	echo "hold of the scene" >> $(ECO_BAD)/unparsed/after/func_slow.txt
	sed -i '/^port south_in /d' $(ECO_BAD)/noport/after/func_slow.txt
	@status=0; \
	for case in "failing:eco: failed, 1 checks fail" "short:eco: no figures of shift_fast" "unparsed:eco: unparsed line" \
		"noport:eco: no figure of port group south_in"; do \
		name=$${case%%:*}; expected=$${case#*:}; \
		if $(ECO_TIMING_FLOW) FLOW_VARIANT=eco_fail run RUN_SCRIPT=$(abspath flow/eco_signoff.tcl) \
			RUN_LOG_NAME_STEM=7_eco_verdict_$$name ECO_STEP=verdict \
			ECO_TIMING_WORK=$(abspath $(ECO_BAD))/$$name ECO_REPORT=$(abspath $(ECO_BAD))/$$name/eco.txt \
			> $(ECO_BAD)/$$name/verdict.log 2>&1; then \
			echo "the verdict passed a bad input: $$name"; status=1; \
		elif ! grep -q "$$expected" $(ECO_BAD)/$$name/verdict.log; then \
			echo "the verdict failed on $$name without saying: $$expected"; status=1; \
		else \
			echo "the verdict failed on $$name: $$expected"; \
		fi; \
	done; \
	exit $$status
