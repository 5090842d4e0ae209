# The 1 GHz grade (level cqm_1ghz): the function of revision 2, laid out anew from synthesis at
# core_clk 1.0 ns in the outline and pins of release 1.1. Its RTL is the revision 2 copy with
# the grade's own patches in eco/1ghz/ applied after revision 2's, in name order.

GRADE := build/cqm_1ghz
GRADE_SRC := $(GRADE)/src
GRADE_PATCHES := $(sort $(wildcard eco/1ghz/*.patch))
GRADE_RTL_FILES = $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL_FILES))
GRADE_SDC := constraints/cqm_1ghz/func.sdc
GRADE_SHIFT_SDC := constraints/cqm_1ghz/shift.sdc

# synthesis may take SLVT logic beside LVT; flops stay LVT, and the instantiated clock gates RVT
GRADE_SLVT_LIBS := $(foreach group,INVBUF_SLVT_SS_nldm_220122 SIMPLE_SLVT_SS_nldm_211120 AO_SLVT_SS_nldm_211120 OA_SLVT_SS_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz)
GRADE_SYNTH_LIBS := $(SLOW_LIBS) $(GRADE_SLVT_LIBS) $(MACRO_SLOW_LIB)

$(eval $(call content_stamp,grade-sources,$(REV2_RTL_FILES) $(GRADE_PATCHES)))
$(STAMP_DIR)/grade-sources.sha: $(REV2_SRC)/applied.txt

.PHONY: grade-sources grade-synth
grade-sources: $(GRADE_SRC)/applied.txt

$(GRADE_SRC)/applied.txt: $(STAMP_DIR)/grade-sources.sha
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(REV2_SRC)/rtl $(GRADE_SRC)/
	cp $(REV2_SRC)/applied.txt $@.new
	for patch in $(GRADE_PATCHES); do \
		patch --quiet --batch --no-backup-if-mismatch -p1 -d $(GRADE_SRC) < $$patch || exit 1; \
		echo $$patch >> $@.new; \
	done
	mv $@.new $@

GRADE_SYNTH := $(GRADE)/synth/cqm.v

$(eval $(call content_stamp,grade-synth,$(GRADE_RTL_FILES) $(GRADE_SDC) tools/synth.tcl tools/flow.mk flow/grade.mk))
$(STAMP_DIR)/grade-synth.sha: $(GRADE_SRC)/applied.txt

grade-synth: $(GRADE_SYNTH)

$(GRADE_SYNTH): $(STAMP_DIR)/grade-synth.sha
	$(call SYNTH_RUN,$(GRADE)/synth,$(GRADE_RTL_FILES),$(GRADE_SYNTH_LIBS),$(GRADE_SDC))
	@grep -E "^ +[0-9]+ +[0-9.]+ cells" $(GRADE)/synth/counts.txt || true

# The layout: the stages of release 1.0 in build/cqm_1ghz, with the grade's netlist, constraints,
# configuration and content stamps. The outline and pins are release 1.0's, which release 1.1 kept.
GRADE_LAYOUT = $(MAKE) --no-print-directory LAYOUT_WORK=$(GRADE) LAYOUT_NETLIST=$(GRADE_SYNTH) \
	LAYOUT_SDC=$(GRADE_SDC) LAYOUT_SHIFT_SDC=$(GRADE_SHIFT_SDC) LAYOUT_CONFIG=flow/grade_config.mk \
	LAYOUT_STAMP=$(notdir $(GRADE))-layout LAYOUT_PLACE_INPUTS="$(GRADE_PLACE_INPUTS)" -o $(STAMP_DIR)/synth.sha -o build/cqm/synth/cqm.v
GRADE_RESULTS := $(GRADE)/results/asap7/cqm/base
GRADE_PLACE_INPUTS := flow/grade_resize_hook.tcl flow/port_buffers.tcl flow/port_lock.tcl

.PHONY: grade-floorplan grade-place grade-cts grade-route grade-final
grade-floorplan grade-place grade-cts grade-route grade-final: grade-%: $(GRADE_SYNTH)
	$(GRADE_LAYOUT) $*

# the post-route ECO stage of release 1.0 on the grade's routed database
.PHONY: grade-eco
grade-eco:
	+$(GRADE_LAYOUT) eco

# Hand-off views of release 1.2, built by the targets of release 1.0 and committed under
# views/1.2. The timing views come from the writer of release 1.1, which times the inputs of a
# gate one by one as sign-off does.
GRADE_VIEWS_MAKE = $(GRADE_LAYOUT) VIEW_CONSTRAINTS=constraints/cqm_1ghz \
	MODEL_SCRIPT=flow/write_model_rev2.tcl PNR_MODEL_TCL=$(PNR_MODEL_TCL)
GRADE_COMMITTED := views/1.2
GRADE_SIGNOFF ?= build/signoff/cqm_1ghz
GRADE_TIMING = $(GRADE)/views_timing

# every arc of the grade's Liberty views within 1 ps of sign-off
GRADE_MARGINS = *:*=1.0

.PHONY: grade-views grade-views-update grade-views-check grade-views-timing

grade-views:
	+$(GRADE_VIEWS_MAKE) views

grade-views-update: grade-views
	mkdir -p $(GRADE_COMMITTED)
	cp $(addprefix $(GRADE)/views/,$(COMMITTED_VIEWS)) $(GRADE_COMMITTED)/

grade-views-check:
	+$(GRADE_VIEWS_MAKE) views-check views-check-fail

grade-views-timing:
	+$(GRADE_VIEWS_MAKE) views-timing VIEWS_SIGNOFF=$(GRADE_SIGNOFF) PORTS_CRPR=0
	$(PYTHON) flow/views_arcs.py $(GRADE_TIMING) $(foreach margin,$(GRADE_MARGINS),--margin '$(margin)') --two-sided \
		--listing $(GRADE_TIMING)/arcs.tsv --rst $(GRADE_TIMING)/arcs.rst --generator "make grade-views-timing" \
		--title "layout $(GRADE), sign-off run $(GRADE_SIGNOFF)"

# The comparison must fail on views written the old way: release 1.0's writer, which times the
# inputs of a gate that carry one signal as switching together.
GRADE_OLD_VIEWS = $(GRADE)/views_old
GRADE_OLD_TIMING = $(GRADE)/views_timing_old

.PHONY: grade-views-timing-fail
grade-views-timing-fail:
	+$(GRADE_VIEWS_MAKE) views-timing VIEWS=$(GRADE_OLD_VIEWS) MODEL_SCRIPT=flow/write_model.tcl \
		MODEL_SDC=$(GRADE)/objects/model_old.sdc VIEWS_TIMING=$(GRADE_OLD_TIMING) VIEWS_SIGNOFF=$(GRADE_SIGNOFF) PORTS_CRPR=0
	@if $(PYTHON) flow/views_arcs.py $(GRADE_OLD_TIMING) $(foreach margin,$(GRADE_MARGINS),--margin '$(margin)') --two-sided \
		--listing $(GRADE_OLD_TIMING)/arcs.tsv > $(GRADE_OLD_TIMING)/arcs.txt; then \
		echo "the view timing check passed views written the old way"; exit 1; fi
	@head -4 $(GRADE_OLD_TIMING)/arcs.txt

# checks of the placed grade, as release 1.0's in continuous integration
.PHONY: grade-flow-checks grade-equiv grade-early grade-floorplan-checks grade-port-cells

grade-flow-checks: $(GRADE_SYNTH)
	+$(GRADE_LAYOUT) flow-checks

grade-equiv: $(GRADE_SYNTH)
	+$(GRADE_LAYOUT) equiv EQUIV_WORK=$(GRADE) EQUIV_RTL="$(GRADE_RTL_FILES)" EQUIV_SYNTH=$(GRADE)/synth \
		EQUIV_SYNTH_STAMP=$(STAMP_DIR)/grade-synth.sha

grade-early: grade-place
	signoff run signoff/cqm_1ghz.toml --early $(GRADE_RESULTS)/3_place.def $(SIGNOFF_CORES) --out build/signoff/cqm_1ghz-early

grade-floorplan-checks: grade-place
	$(PYTHON) scripts/check_floorplan.py --def $(GRADE_RESULTS)/3_place.def --floorplan-def $(GRADE_RESULTS)/2_floorplan.def \
		--reports $(GRADE)/reports
	+$(GRADE_LAYOUT) utilization

grade-port-cells:
	+$(GRADE_LAYOUT) port-cells


# the project's own checks on the grade's routed layout: skew with the parasitics of its views
GRADE_FINAL_DEF := $(GRADE)/final/cqm.def
GRADE_FINAL = $(firstword $(shell ls -t $(GRADE)/results/asap7/cqm/eco/6_final.odb $(GRADE_RESULTS)/6_final.odb 2>/dev/null))
GRADE_NETLIST = $(GRADE_FINAL:.odb=.v)

.PHONY: grade-checks grade-sim grade-signoff
grade-checks:
	+$(GRADE_LAYOUT) acceptance skew vt-share port-cells ACCEPTANCE_DEF=$(GRADE_FINAL_DEF) CHECK_DEF=$(GRADE_FINAL_DEF) \
		CHECK_SPEF=$(GRADE)/views/cqm_slow.spef CHECK_FAST_SPEF=$(GRADE)/views/cqm_fast.spef \
		CHECK_REPORTS=$(GRADE)/reports CHECK_WORK=$(GRADE)/checks
	+$(GRADE_LAYOUT) utilization CHECK_DEF=$(GRADE_FINAL_DEF) CHECK_REPORTS=$(GRADE)/reports

# scan shift through every chain and the four-state reset run, on the routed netlist
grade-sim:
	@test -f "$(GRADE_NETLIST)" || { echo "grade-sim: no netlist of the grade's layout"; exit 1; }
	@$(call scan_shift,$(GRADE_NETLIST),$(GRADE)/reports/scan_chains.txt,$(GRADE)/sim/scan)
	@status=0; \
	$(call reset_check,$(GRADE_SYNTH),$(GRADE)/sim/reset_synth,) || status=1; \
	$(call reset_check,$(GRADE_NETLIST),$(GRADE)/sim/reset_final,) || status=1; \
	exit $$status

# The flow's final timing, each mode and corner in a session of its own on the final database,
# against sign-off's figures: at most 1 ps apart.
GRADE_TIMING_ODB = $(or $(GRADE_FINAL),$(GRADE_RESULTS)/6_final.odb)

.PHONY: grade-final-timing grade-final-timing-compare grade-final-timing-compare-fail
grade-final-timing grade-final-timing-compare grade-final-timing-compare-fail: grade-%:
	+$(GRADE_LAYOUT) -j4 $* FINAL_TIMING_ODB=$(GRADE_TIMING_ODB) FINAL_TIMING_SIGNOFF=$(GRADE_SIGNOFF)/report.json

# the grade from synthesis to its sign-off and own checks
grade-signoff: grade-final
	$(MAKE) --no-print-directory grade-eco
	$(MAKE) --no-print-directory grade-views
	signoff run signoff/cqm_1ghz.toml $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory grade-final-timing-compare grade-final-timing-compare-fail
	$(MAKE) --no-print-directory grade-checks grade-sim
