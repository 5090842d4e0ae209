# Release 1.3 (level cqm_1ghz_spares): the spare-cell base of the 1 GHz grade. The grade's
# netlist, constraints, outline and pins, laid out again in build/cqm_1ghz_spares with spare
# groups made after global placement (flow/spare_cells.tcl) and the settings of
# flow/spares_config.mk.

SPARES := build/cqm_1ghz_spares
SPARES_RESULTS := $(SPARES)/results/asap7/cqm/base
SPARES_STAMP := $(notdir $(SPARES))-layout
SPARES_PLACE_INPUTS := $(GRADE_PLACE_INPUTS) flow/spare_cells.tcl flow/spares_global_place_hook.tcl
SPARES_CTS_INPUTS := flow/spares_post_cts_hook.tcl flow/trunk_padding.tcl flow/port_margin.tcl flow/port_groups.tcl
SPARES_ROUTE_INPUTS := flow/spares_route_hook.tcl flow/macro_route_capacity.tcl flow/trunk_padding.tcl \
	flow/spares_post_global_route_hook.tcl flow/spares_post_detail_route_hook.tcl

SPARES_LAYOUT = $(MAKE) --no-print-directory LAYOUT_WORK=$(SPARES) LAYOUT_NETLIST=$(GRADE_SYNTH) \
	LAYOUT_SDC=$(GRADE_SDC) LAYOUT_SHIFT_SDC=$(GRADE_SHIFT_SDC) LAYOUT_CONFIG=flow/spares_config.mk \
	LAYOUT_STAMP=$(SPARES_STAMP) LAYOUT_PLACE_INPUTS="$(SPARES_PLACE_INPUTS)" \
	-o $(STAMP_DIR)/synth.sha -o build/cqm/synth/cqm.v

# The stages after placement take their own hooks' content too; the rules of flow/pnr.mk are
# shared by every level, so the extra inputs are added here, in the layout's own make call.
ifeq ($(LAYOUT_STAMP),$(SPARES_STAMP))
$(eval $(call content_stamp,$(SPARES_STAMP)-cts-extra,$(SPARES_CTS_INPUTS)))
$(eval $(call content_stamp,$(SPARES_STAMP)-route-extra,$(SPARES_ROUTE_INPUTS)))
$(LAYOUT_RESULTS)/4_cts.odb: $(STAMP_DIR)/$(SPARES_STAMP)-cts-extra.sha
$(LAYOUT_RESULTS)/5_route.odb: $(STAMP_DIR)/$(SPARES_STAMP)-route-extra.sha
endif

.PHONY: spares-floorplan spares-place spares-cts spares-route spares-final
spares-floorplan spares-place spares-cts spares-route spares-final: spares-%: $(GRADE_SYNTH)
	$(SPARES_LAYOUT) $*

# the post-route ECO stage, timed as the final timing stage times
-include flow/eco_spares.mk

# Utilization after the spares is judged on the placed DEF, counting the spares and their
# padding, since the floorplan holds no spare. Global placement's database once the groups are
# made and the chains stitched is read for information: placement's timing-driven repair has
# already sized cells there.
SPARES_START_DEF := $(SPARES_RESULTS)/3_3_place_gp.def

$(SPARES_START_DEF): $(SPARES_RESULTS)/3_place.odb
	$(SPARES_LAYOUT) run-write-def DEF_STAGE=3_3_place_gp

.PHONY: run-write-def
run-write-def:
	$(PNR_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=$(DEF_STAGE)_def \
		ODB_FILE=$(abspath $(LAYOUT_RESULTS))/$(DEF_STAGE).odb DEF_FILE=$(abspath $(LAYOUT_RESULTS))/$(DEF_STAGE).def

# checks of the placed layout, as the grade's in continuous integration
.PHONY: spares-flow-checks spares-equiv spares-early spares-floorplan-checks spares-port-cells spares-utilization

spares-flow-checks: $(GRADE_SYNTH)
	+$(SPARES_LAYOUT) flow-checks

spares-equiv: $(GRADE_SYNTH)
	+$(SPARES_LAYOUT) equiv EQUIV_WORK=$(SPARES) EQUIV_RTL="$(GRADE_RTL_FILES)" EQUIV_SYNTH=$(GRADE)/synth \
		EQUIV_SYNTH_STAMP=$(STAMP_DIR)/grade-synth.sha

spares-early: spares-place
	signoff run signoff/cqm_1ghz_spares.toml --early $(SPARES_RESULTS)/3_place.def $(SIGNOFF_CORES) \
		--out build/signoff/cqm_1ghz_spares-early

spares-floorplan-checks: spares-place
	$(PYTHON) scripts/check_floorplan.py --def $(SPARES_RESULTS)/3_place.def --floorplan-def $(SPARES_RESULTS)/3_place.def \
		--reports $(SPARES)/reports $(RESERVED_SHARE_ARGS)
	$(MAKE) --no-print-directory spares-utilization

spares-utilization: $(SPARES_START_DEF)
	@mkdir -p $(SPARES)/reports
	$(PYTHON) scripts/utilization.py --def $(SPARES_RESULTS)/3_place.def --lef $(CHECK_LEFS) --out $(SPARES)/reports/utilization.rst
	$(PYTHON) scripts/utilization.py --inform --def $(SPARES_START_DEF) --lef $(CHECK_LEFS) \
		--out $(SPARES)/reports/utilization_start.rst

spares-port-cells:
	+$(SPARES_LAYOUT) port-cells

# Hand-off views of release 1.3, written as the grade's and committed under views/1.3.
SPARES_VIEWS_MAKE = $(SPARES_LAYOUT) VIEW_CONSTRAINTS=constraints/cqm_1ghz \
	MODEL_SCRIPT=flow/write_model_rev2.tcl PNR_MODEL_TCL=$(PNR_MODEL_TCL)
SPARES_COMMITTED := views/1.3
SPARES_SIGNOFF ?= build/signoff/cqm_1ghz_spares
SPARES_SIGNOFF_NAME ?= $(SPARES_SIGNOFF)
SPARES_TIMING = $(SPARES)/views_timing

.PHONY: spares-views spares-views-update spares-views-check spares-views-timing

spares-views:
	+$(SPARES_VIEWS_MAKE) views

spares-views-update: spares-views
	mkdir -p $(SPARES_COMMITTED)
	cp $(addprefix $(SPARES)/views/,$(COMMITTED_VIEWS)) $(SPARES_COMMITTED)/

spares-views-check:
	+$(SPARES_VIEWS_MAKE) views-check views-check-fail

# every arc of the Liberty views within 1 ps of sign-off
spares-views-timing:
	+$(SPARES_VIEWS_MAKE) views-timing VIEWS_SIGNOFF=$(SPARES_SIGNOFF) PORTS_CRPR=0
	$(PYTHON) flow/views_arcs.py $(SPARES_TIMING) $(foreach margin,$(GRADE_MARGINS),--margin '$(margin)') --two-sided \
		--listing $(SPARES_TIMING)/arcs.tsv --rst $(SPARES_TIMING)/arcs.rst --generator "make spares-views-timing" \
		--title "layout $(SPARES), sign-off run $(SPARES_SIGNOFF_NAME)"
	{ echo ".. generated by make spares-views-timing on the layout $(SPARES), beside the sign-off run $(SPARES_SIGNOFF_NAME); do not edit"; \
	  echo; cat $(SPARES_TIMING)/timing.rst; echo; sed 1,2d $(SPARES_TIMING)/arcs.rst; } > $(SPARES_TIMING)/views_timing_1_3.rst
	@echo "views timing: $(SPARES_TIMING)/views_timing_1_3.rst"

# the project's own checks on the routed layout
SPARES_FINAL_DEF := $(SPARES)/final/cqm.def
SPARES_FINAL = $(firstword $(shell ls -t $(SPARES)/results/asap7/cqm/eco/6_final.odb $(SPARES_RESULTS)/6_final.odb 2>/dev/null))
SPARES_NETLIST = $(SPARES_FINAL:.odb=.v)
SPARES_ACCEPTANCE_ARGS = --trunk-access single-pin

.PHONY: spares-checks spares-sim
spares-checks:
	+$(SPARES_LAYOUT) acceptance skew vt-share port-cells ACCEPTANCE_DEF=$(SPARES_FINAL_DEF) CHECK_DEF=$(SPARES_FINAL_DEF) \
		ACCEPTANCE_ARGS='$(SPARES_ACCEPTANCE_ARGS)' \
		CHECK_SPEF=$(SPARES)/views/cqm_slow.spef CHECK_FAST_SPEF=$(SPARES)/views/cqm_fast.spef \
		CHECK_REPORTS=$(SPARES)/reports CHECK_WORK=$(SPARES)/checks
	+$(MAKE) --no-print-directory spare-check SPARE_CHECK_DEF=$(SPARES_FINAL_DEF) SPARE_CHECK_OUT=$(SPARES)/reports/spares_final.rst
	+$(MAKE) --no-print-directory spares-utilization
	$(PYTHON) scripts/utilization.py --inform --def $(SPARES_FINAL_DEF) --lef $(CHECK_LEFS) \
		--out $(SPARES)/reports/utilization_final.rst

# scan shift through every chain and the four-state reset run, on the routed netlist
spares-sim:
	@test -f "$(SPARES_NETLIST)" || { echo "spares-sim: no netlist of the layout of release 1.3"; exit 1; }
	@$(call scan_shift,$(SPARES_NETLIST),$(SPARES)/reports/scan_chains.txt,$(SPARES)/sim/scan)
	@status=0; \
	$(call reset_check,$(SPARES_NETLIST),$(SPARES)/sim/reset_final,) || status=1; \
	exit $$status

# the flow's final timing, each mode and corner in a session of its own, against sign-off's
SPARES_TIMING_ODB = $(or $(SPARES_FINAL),$(SPARES_RESULTS)/6_final.odb)

.PHONY: spares-final-timing spares-final-timing-compare spares-final-timing-compare-fail
spares-final-timing spares-final-timing-compare spares-final-timing-compare-fail: spares-%:
	+$(SPARES_LAYOUT) -j4 $* FINAL_TIMING_ODB=$(SPARES_TIMING_ODB) FINAL_TIMING_SIGNOFF=$(SPARES_SIGNOFF)/report.json

# release 1.3 from the grade's netlist to its sign-off and own checks
.PHONY: spares-signoff
spares-signoff: spares-final
	$(MAKE) --no-print-directory spares-eco
	$(MAKE) --no-print-directory spares-views
	signoff run signoff/cqm_1ghz_spares.toml $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory spares-final-timing-compare spares-final-timing-compare-fail
	$(MAKE) --no-print-directory spares-checks spares-sim

-include flow/spare_check.mk

# Draws of the DRC deck on the layout of release 1.3, searched by seed as for the grade. The
# seeds run in full are those that make spares-drc-tally chose from the probes of seeds 1 to
# 111, less seed 30, whose two windows seed 71 and the sign-off run's own draw reach; the
# windows that no probe draws are listed with what they hold.
SPARES_DRC_SEEDS ?= 1 47 59 6 98 107 3 49 96 19 32 65 9 109 4 24 35 37 38 43 52 67 71
SPARES_DRC_NEVER_DRAWN ?= 0,0 0,1 0,2 17,2 3,3 17,3
SPARES_DRC_RUNS = $(wildcard build/signoff/spares-drc-seed-*/drc)
SPARES_DRC_WORK ?= build/drc-search-spares
SPARES_DRC_SEARCH_SEEDS ?= default 1-111

.PHONY: spares-drc-seeds spares-drc-search spares-drc-tally spares-drc-holds
spares-drc-seeds:
	status=0; \
	for seed in $(SPARES_DRC_SEEDS); do \
		signoff run signoff/cqm_1ghz_spares.toml --only drc --seed $$seed -j 4 --out build/signoff/spares-drc-seed-$$seed || status=1; \
	done; \
	exit $$status

spares-drc-search:
	mkdir -p $(SPARES_DRC_WORK)/layout
	cp $(SPARES)/final/cqm.def $(SPARES)/final/cqm.gds $(SPARES_DRC_WORK)/layout/
	$(PYTHON) scripts/drc_seed_search.py search $(GRADE_DRC_GRID) --config signoff/cqm_1ghz_spares.toml \
		--layout $(abspath $(SPARES_DRC_WORK))/layout --seeds $(SPARES_DRC_SEARCH_SEEDS) \
		--work $(SPARES_DRC_WORK)/probes --listing $(SPARES_DRC_WORK)/draws.txt --parallel 2 --threads 2

spares-drc-holds:
	$(PYTHON) scripts/drc_seed_search.py holds $(GRADE_DRC_GRID) --def $(SPARES_DRC_WORK)/layout/cqm.def \
		--lef $(DRC_LEFS) --cells $(SPARES_DRC_NEVER_DRAWN) --out $(SPARES_DRC_WORK)/holds.txt

spares-drc-tally:
	$(PYTHON) scripts/drc_seed_search.py judged $(GRADE_DRC_GRID) --listing $(SPARES_DRC_WORK)/draws.txt \
		--targets $(GRADE_DRC_ALL) --out $(SPARES_DRC_WORK)/judged.txt $(SPARES_DRC_RUNS) \
		$(if $(wildcard $(SPARES_SIGNOFF)/drc/window*.gds),default=$(SPARES_SIGNOFF)/drc)
	$(PYTHON) scripts/drc_seed_search.py choose --listing $(SPARES_DRC_WORK)/draws.txt --targets $(GRADE_DRC_ALL) \
		--grid 18 11 --out $(SPARES_DRC_WORK)/choice.txt

# the routed layout with the spare groups highlighted
.PHONY: spares-picture spares-picture-run
spares-picture:
	+$(SPARES_LAYOUT) spares-picture-run

spares-picture-run:
	$(FLOW) OPENROAD_EXE=$(shell command -v $(OPENROAD)) run RUN_SCRIPT=$(abspath flow/spare_picture.tcl) \
		RUN_LOG_NAME_STEM=6_spare_picture PICTURE_DEF=$(abspath $(LAYOUT_WORK))/final/cqm.def \
		SPARE_LISTING=$(abspath $(LAYOUT_REPORTS))/spare_groups.txt PICTURE_PNG=$(abspath $(LAYOUT_REPORTS))/6_spares.png
