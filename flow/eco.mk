# post-route ECO on the routed database

ECO_RESULTS = $(LAYOUT_WORK)/results/asap7/cqm/eco
ECO_REPORT = $(LAYOUT_REPORTS)/eco.txt
ECO_SDC ?=

# An ECO mends what fails with few cells, so it aims at 2 ps of slack where the flow aims
# hold at 10. At the flow's margin, 137 ends that failed hold by up to 3 ps took 4,939
# buffers, one for nearly every end under 10 ps.
ECO_SETUP_MARGIN ?= 2
ECO_HOLD_MARGIN ?= 2
PNR_ECO_TCL ?= $(wildcard $(abspath tools/eco_route.tcl))

# The routed database is read as it stands and is no target of make, since a changed hook
# would have make route the block again from the start. An earlier ECO's database is
# taken where it is newer than the flow's own.
ECO_INPUT ?= $(firstword $(shell ls -t $(ECO_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.odb 2>/dev/null))

ECO_FLOW = $(PNR_FLOW) FLOW_VARIANT=eco

# Sign-off's DEF and GDS are replaced only when the ECO changed the layout and left no
# failing check and no routing violation. The DEF keeps the routing obstructions of the
# reserved stripes, as the final stage writes it.
.PHONY: eco
eco:
	@test -n "$(ECO_INPUT)" || { echo "eco: no routed database in $(LAYOUT_RESULTS), run make final"; exit 1; }
	@mkdir -p $(LAYOUT_REPORTS)
	rm -f $(ECO_REPORT)
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=7_eco \
		ECO_INPUT=$(abspath $(ECO_INPUT)) ECO_SDC='$(abspath $(ECO_SDC))' \
		ECO_REPORT=$(abspath $(ECO_REPORT)) \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		PNR_ECO_TCL='$(PNR_ECO_TCL)'
	@grep -qx "eco: unchanged\|eco: changed" $(ECO_REPORT) || { echo "eco: no result in $(ECO_REPORT)"; exit 1; }
	@if grep -qx "eco: changed" $(ECO_REPORT); then \
		$(ECO_FLOW) do-gds && \
		$(ECO_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=7_def \
			ODB_FILE=$(abspath $(ECO_RESULTS))/6_final.odb DEF_FILE=$(abspath $(ECO_RESULTS))/cqm.def && \
		mkdir -p $(LAYOUT_WORK)/final && \
		cp $(ECO_RESULTS)/cqm.def $(LAYOUT_WORK)/final/cqm.def && \
		cp $(ECO_RESULTS)/6_final.gds $(LAYOUT_WORK)/final/cqm.gds; \
	fi
	@tail -1 $(ECO_REPORT)
