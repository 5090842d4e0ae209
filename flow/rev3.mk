# Revision 3 (release 1.4): the 1 GHz grade with the queue return, laid out with the spare
# groups of release 1.3 and the reserved stripes at their full share. Its RTL and testbench are
# the grade's copy with the patches in eco/rev3/ applied after those of revision 2 and the grade.
# Release 1.5 runs the same goals with the names that flow/bound.mk gives on the command line.

REV3 := build/cqm_rev3
REV3_ID := rev3
REV3_RELEASE := 1.4
REV3_TOML := signoff/cqm_rev3.toml
REV3_SRC := $(REV3)/src
REV3_PATCHES := $(sort $(wildcard eco/rev3/*.patch))
REV3_RTL_FILES = $(patsubst rtl/%,$(REV3_SRC)/rtl/%,$(RTL_FILES))

$(eval $(call content_stamp,$(REV3_ID)-sources,$(GRADE_RTL_FILES) $(REV2_SRC)/tb/cqm_tb.sv $(REV3_PATCHES)))
$(STAMP_DIR)/$(REV3_ID)-sources.sha: $(GRADE_SRC)/applied.txt

.PHONY: rev3-sources
rev3-sources: $(REV3_SRC)/applied.txt

$(REV3_SRC)/applied.txt: $(STAMP_DIR)/$(REV3_ID)-sources.sha
	rm -rf $(REV3_SRC)
	mkdir -p $(REV3_SRC)
	cp -r $(GRADE_SRC)/rtl $(REV2_SRC)/tb $(REV3_SRC)/
	cp $(GRADE_SRC)/applied.txt $@.new
	for patch in $(REV3_PATCHES); do \
		patch --quiet --batch --no-backup-if-mismatch -p1 -d $(REV3_SRC) < $$patch || exit 1; \
		echo $$patch >> $@.new; \
	done
	mv $@.new $@

# synthesis with the grade's libraries and constraints
REV3_SYNTH := $(REV3)/synth/cqm.v

$(eval $(call content_stamp,$(REV3_ID)-synth,$(REV3_RTL_FILES) $(GRADE_SDC) tools/synth.tcl tools/flow.mk flow/grade.mk))
$(STAMP_DIR)/$(REV3_ID)-synth.sha: $(REV3_SRC)/applied.txt

.PHONY: rev3-synth
rev3-synth: $(REV3_SYNTH)

$(REV3_SYNTH): $(STAMP_DIR)/$(REV3_ID)-synth.sha
	$(call SYNTH_RUN,$(REV3)/synth,$(REV3_RTL_FILES),$(GRADE_SYNTH_LIBS),$(GRADE_SDC))
	@grep -E "^ +[0-9]+ +[0-9.]+ cells" $(REV3)/synth/counts.txt || true

# The layout: the stages of release 1.3 in build/cqm_rev3, with revision 3's netlist and the
# stripes of flow/rev3_config.mk. The pins are release 1.3's: the pin plan keeps its pins clear
# of the bands of releases 1.0 to 1.3.
REV3_RESULTS := $(REV3)/results/asap7/cqm/base
REV3_STAMP := $(notdir $(REV3))-layout

REV3_LAYOUT = $(MAKE) --no-print-directory LAYOUT_WORK=$(REV3) LAYOUT_NETLIST=$(REV3_SYNTH) \
	LAYOUT_SDC=$(GRADE_SDC) LAYOUT_SHIFT_SDC=$(GRADE_SHIFT_SDC) LAYOUT_CONFIG=flow/rev3_config.mk \
	LAYOUT_STAMP=$(REV3_STAMP) LAYOUT_PLACE_INPUTS="$(SPARES_PLACE_INPUTS)" \
	-o $(STAMP_DIR)/synth.sha -o build/cqm/synth/cqm.v

ifeq ($(LAYOUT_STAMP),$(REV3_STAMP))
$(eval $(call content_stamp,$(REV3_STAMP)-config-extra,flow/grade_config.mk flow/spares_config.mk))
$(LAYOUT_RESULTS)/2_floorplan.odb: $(STAMP_DIR)/$(REV3_STAMP)-config-extra.sha
$(eval $(call content_stamp,$(REV3_STAMP)-cts-extra,$(SPARES_CTS_INPUTS)))
$(eval $(call content_stamp,$(REV3_STAMP)-route-extra,$(SPARES_ROUTE_INPUTS)))
$(LAYOUT_RESULTS)/4_cts.odb: $(STAMP_DIR)/$(REV3_STAMP)-cts-extra.sha
$(LAYOUT_RESULTS)/5_route.odb: $(STAMP_DIR)/$(REV3_STAMP)-route-extra.sha
endif

.PHONY: rev3-floorplan rev3-place rev3-cts rev3-route rev3-final rev3-eco
rev3-floorplan rev3-place rev3-cts rev3-route rev3-final: rev3-%: $(REV3_SYNTH)
	$(REV3_LAYOUT) $*

rev3-eco:
	+$(REV3_LAYOUT) eco-timed

# checks of the placed layout, as release 1.3's in continuous integration
.PHONY: rev3-flow-checks rev3-equiv rev3-early rev3-floorplan-checks rev3-port-cells rev3-utilization

rev3-flow-checks: $(REV3_SYNTH)
	+$(REV3_LAYOUT) flow-checks

rev3-equiv: $(REV3_SYNTH)
	+$(REV3_LAYOUT) equiv EQUIV_WORK=$(REV3) EQUIV_RTL="$(REV3_RTL_FILES)" EQUIV_SYNTH=$(REV3)/synth \
		EQUIV_SYNTH_STAMP=$(STAMP_DIR)/$(REV3_ID)-synth.sha

rev3-early: rev3-place
	signoff run $(REV3_TOML) --early $(REV3_RESULTS)/3_place.def $(SIGNOFF_CORES) \
		--out build/signoff/$(notdir $(REV3_TOML:.toml=))-early

# The placed utilization with the spares lies 0.45 points above the band of 52 +/- 2, because
# revision 3 adds its logic to release 1.3's outline and spares; the miss is listed, not judged.
REV3_UTILIZATION_MISS = revision 3 on the outline and spares of release 1.3, listed in the plan, Revision 3

rev3-floorplan-checks: rev3-place
	$(PYTHON) scripts/check_floorplan.py --def $(REV3_RESULTS)/3_place.def --floorplan-def $(REV3_RESULTS)/3_place.def \
		--reports $(REV3)/reports --known-utilization-miss "$(REV3_UTILIZATION_MISS)"
	$(MAKE) --no-print-directory rev3-utilization

REV3_START_DEF := $(REV3_RESULTS)/3_3_place_gp.def

$(REV3_START_DEF): $(REV3_RESULTS)/3_place.odb
	$(REV3_LAYOUT) run-write-def DEF_STAGE=3_3_place_gp

rev3-utilization: $(REV3_START_DEF)
	@mkdir -p $(REV3)/reports
	$(PYTHON) scripts/utilization.py --def $(REV3_RESULTS)/3_place.def --lef $(CHECK_LEFS) \
		--known-miss "$(REV3_UTILIZATION_MISS)" --out $(REV3)/reports/utilization.rst
	$(PYTHON) scripts/utilization.py --inform --def $(REV3_START_DEF) --lef $(CHECK_LEFS) \
		--out $(REV3)/reports/utilization_start.rst

rev3-port-cells:
	+$(REV3_LAYOUT) port-cells

# Hand-off views of the release, written as release 1.3's and committed under views/ with its number.
REV3_VIEWS_MAKE = $(REV3_LAYOUT) VIEW_CONSTRAINTS=constraints/cqm_1ghz \
	MODEL_SCRIPT=flow/write_model_rev2.tcl PNR_MODEL_TCL=$(PNR_MODEL_TCL)
REV3_COMMITTED := views/$(REV3_RELEASE)
REV3_SIGNOFF ?= build/signoff/$(notdir $(REV3_TOML:.toml=))
REV3_SIGNOFF_NAME ?= $(REV3_SIGNOFF)
REV3_TIMING = $(REV3)/views_timing

.PHONY: rev3-views rev3-views-update rev3-views-check rev3-views-timing

rev3-views:
	+$(REV3_VIEWS_MAKE) views

rev3-views-update: rev3-views
	mkdir -p $(REV3_COMMITTED)
	cp $(addprefix $(REV3)/views/,$(COMMITTED_VIEWS)) $(REV3_COMMITTED)/

rev3-views-check:
	+$(REV3_VIEWS_MAKE) views-check views-check-fail

# every arc of the Liberty views within 1 ps of sign-off
rev3-views-timing:
	+$(REV3_VIEWS_MAKE) views-timing VIEWS_SIGNOFF=$(REV3_SIGNOFF) PORTS_CRPR=0
	$(PYTHON) flow/views_arcs.py $(REV3_TIMING) $(foreach margin,$(GRADE_MARGINS),--margin '$(margin)') --two-sided \
		--listing $(REV3_TIMING)/arcs.tsv --rst $(REV3_TIMING)/arcs.rst --generator "make $(REV3_ID)-views-timing" \
		--title "layout $(REV3), sign-off run $(REV3_SIGNOFF_NAME)"
	{ echo ".. generated by make $(REV3_ID)-views-timing on the layout $(REV3), beside the sign-off run $(REV3_SIGNOFF_NAME); do not edit"; \
	  echo; cat $(REV3_TIMING)/timing.rst; echo; sed 1,2d $(REV3_TIMING)/arcs.rst; } > $(REV3_TIMING)/views_timing_$(subst .,_,$(REV3_RELEASE)).rst
	@echo "views timing: $(REV3_TIMING)/views_timing_$(subst .,_,$(REV3_RELEASE)).rst"

# The project's own checks on the routed layout. The stripes are held to the full share, with
# the M6 bands of 42 tracks.
REV3_FINAL_DEF := $(REV3)/final/cqm.def
REV3_FINAL = $(firstword $(shell ls -t $(REV3)/results/asap7/cqm/eco/6_final.odb $(REV3_RESULTS)/6_final.odb 2>/dev/null))
REV3_NETLIST = $(REV3_FINAL:.odb=.v)
REV3_SHARE_ARGS = --layer-tracks M6=42

.PHONY: rev3-checks rev3-sim
rev3-checks:
	+$(REV3_LAYOUT) acceptance skew vt-share port-cells ACCEPTANCE_DEF=$(REV3_FINAL_DEF) CHECK_DEF=$(REV3_FINAL_DEF) \
		ACCEPTANCE_ARGS='$(SPARES_ACCEPTANCE_ARGS)' RESERVED_SHARE_ARGS='$(REV3_SHARE_ARGS)' \
		CHECK_SPEF=$(REV3)/views/cqm_slow.spef CHECK_FAST_SPEF=$(REV3)/views/cqm_fast.spef \
		CHECK_REPORTS=$(REV3)/reports CHECK_WORK=$(REV3)/checks
	+$(MAKE) --no-print-directory spare-check SPARE_CHECK_LAYOUT=$(REV3) SPARE_CHECK_DEF=$(REV3_FINAL_DEF) \
		SPARE_CHECK_OUT=$(REV3)/reports/spares_final.rst
	+$(MAKE) --no-print-directory rev3-utilization
	$(PYTHON) scripts/utilization.py --inform --def $(REV3_FINAL_DEF) --lef $(CHECK_LEFS) \
		--out $(REV3)/reports/utilization_final.rst

# The share check must fail on the layout of release 1.3, whose stripes it was written for.
REV3_SHARE_FAIL_DEF ?= $(SPARES_FINAL_DEF)

.PHONY: rev3-share-fail
rev3-share-fail:
	@test -f $(REV3_SHARE_FAIL_DEF) || { echo "rev3-share-fail: $(REV3_SHARE_FAIL_DEF) not found"; exit 1; }
	@mkdir -p $(REV3)/checks
	@if $(PYTHON) scripts/acceptance_report.py --def $(REV3_SHARE_FAIL_DEF) --lef $(CHECK_LEFS) \
		$(SPARES_ACCEPTANCE_ARGS) > $(REV3)/checks/share_fail.txt; then \
		echo "the acceptance report passed release 1.3's stripes"; exit 1; fi
	@grep "below 25%" $(REV3)/checks/share_fail.txt || { echo "the acceptance report failed release 1.3 without a share line"; exit 1; }

# scan shift through every chain and the four-state reset run, on the routed netlist
rev3-sim:
	@test -f "$(REV3_NETLIST)" || { echo "$(REV3_ID)-sim: no netlist of the layout of release $(REV3_RELEASE)"; exit 1; }
	@$(call scan_shift,$(REV3_NETLIST),$(REV3)/reports/scan_chains.txt,$(REV3)/sim/scan)
	@status=0; \
	$(call reset_check,$(REV3_NETLIST),$(REV3)/sim/reset_final,) || status=1; \
	exit $$status

# the flow's final timing, each mode and corner in a session of its own, against sign-off's
REV3_TIMING_ODB = $(or $(REV3_FINAL),$(REV3_RESULTS)/6_final.odb)

.PHONY: rev3-final-timing rev3-final-timing-compare rev3-final-timing-compare-fail
rev3-final-timing rev3-final-timing-compare rev3-final-timing-compare-fail: rev3-%:
	+$(REV3_LAYOUT) -j4 $* FINAL_TIMING_ODB=$(REV3_TIMING_ODB) FINAL_TIMING_SIGNOFF=$(REV3_SIGNOFF)/report.json

# the release from its synthesis to its sign-off and own checks; the frozen table of release 1.4
# reads release 1.3's DEF, and that of release 1.5 release 1.4's
.PHONY: rev3-signoff rev3-signoff-run
rev3-signoff: rev3-final
	$(MAKE) --no-print-directory rev3-eco
	$(MAKE) --no-print-directory rev3-views
	$(MAKE) --no-print-directory rev3-signoff-run

rev3-signoff-run:
	signoff run $(REV3_TOML) $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory rev3-final-timing-compare rev3-final-timing-compare-fail
	$(MAKE) --no-print-directory rev3-checks rev3-sim rev3-share-fail

# the routed layout with the spare groups highlighted
.PHONY: rev3-picture
rev3-picture:
	+$(REV3_LAYOUT) spares-picture-run

# Draws of the DRC deck on the layout of release 1.4, each run in full in a folder of its own:
# twelve of the seeds chosen for release 1.3, then those that make rev3-drc-tally chose for the
# windows that the first twelve and the sign-off run's own draw left; the windows that no probe
# draws are listed with what they hold.
REV3_DRC_SEEDS ?= 1 47 59 6 98 107 3 49 96 19 32 65 44 30 4 9 11 24 33 35 38 40 43 52 62 67 71 97
REV3_DRC_RUNS = $(wildcard $(REV3_SIGNOFF)/drc build/signoff/$(REV3_ID)-drc-seed-*/drc)

REV3_DRC_NEVER_DRAWN ?= 0,0 0,1 0,2 17,2 17,3
REV3_DRC_WORK ?= build/drc-search-$(REV3_ID)
REV3_DRC_SEARCH_SEEDS ?= default 1-111
REV3_DRC_PARALLEL ?= 2

.PHONY: rev3-drc-seeds rev3-drc-windows rev3-drc-search rev3-drc-tally rev3-drc-holds
rev3-drc-seeds:
	status=0; \
	for seed in $(REV3_DRC_SEEDS); do \
		signoff run $(REV3_TOML) --only drc --seed $$seed -j 4 --out build/signoff/$(REV3_ID)-drc-seed-$$seed || status=1; \
	done; \
	exit $$status

rev3-drc-windows:
	@mkdir -p $(REV3)/reports
	$(PYTHON_EXE) scripts/drc_windows.py $(REV3_DRC_RUNS) $(GRADE_DRC_GRID) --out $(REV3)/reports/drc_windows.txt

# The search: each seed's run on a copy of the layout is stopped once its windows are cut, and
# the tally holds the full runs to their probes, as for release 1.3.
rev3-drc-search:
	mkdir -p $(REV3_DRC_WORK)/layout
	cp $(REV3)/final/cqm.def $(REV3)/final/cqm.gds $(REV3_DRC_WORK)/layout/
	$(PYTHON) scripts/drc_seed_search.py search $(GRADE_DRC_GRID) --config $(REV3_TOML) \
		--layout $(abspath $(REV3_DRC_WORK))/layout --seeds $(REV3_DRC_SEARCH_SEEDS) \
		--work $(REV3_DRC_WORK)/probes --listing $(REV3_DRC_WORK)/draws.txt --parallel $(REV3_DRC_PARALLEL) --threads 2

rev3-drc-holds:
	$(PYTHON) scripts/drc_seed_search.py holds $(GRADE_DRC_GRID) --def $(REV3_DRC_WORK)/layout/cqm.def \
		--lef $(DRC_LEFS) --cells $(REV3_DRC_NEVER_DRAWN) --out $(REV3_DRC_WORK)/holds.txt

rev3-drc-tally:
	$(PYTHON) scripts/drc_seed_search.py judged $(GRADE_DRC_GRID) --listing $(REV3_DRC_WORK)/draws.txt \
		--targets $(GRADE_DRC_ALL) --out $(REV3_DRC_WORK)/judged.txt $(wildcard build/signoff/$(REV3_ID)-drc-seed-*/drc) \
		$(if $(wildcard $(REV3_SIGNOFF)/drc/window*.gds),default=$(REV3_SIGNOFF)/drc)
	$(PYTHON) scripts/drc_seed_search.py choose --listing $(REV3_DRC_WORK)/draws.txt --targets $(GRADE_DRC_ALL) \
		--grid 18 11 --out $(REV3_DRC_WORK)/choice.txt
