ifndef content_stamp
include mk/stamp.mk
endif

PNR ?= $(error PNR, the router's command, is defined in tools/flow.mk)
OPENROAD ?= openroad
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

LAYOUT_NETLIST ?= build/cqm/synth/cqm.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_SHIFT_SDC ?= constraints/shift.sdc
OUTLINE_MK ?= flow/outline.mk
LAYOUT_WORK ?= build/cqm
# the flow's configuration, and the prefix of the layout's content stamps: a second layout
# (the 1 GHz grade) runs the same stages with its own configuration and stamps
LAYOUT_CONFIG ?= flow/config.mk
LAYOUT_STAMP ?= layout
# hooks of that configuration beyond release 1.0's, by stage
LAYOUT_PLACE_INPUTS ?=
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/cqm/base
LAYOUT_REPORTS = $(LAYOUT_WORK)/reports
PIN_TCL = $(LAYOUT_WORK)/pins.tcl

# The flow's repairs keep to the cells that synthesis may use. The platform overwrites
# DONT_USE_CELLS, so the flow takes the list on its command line. DFFHQx4 has no scan twin.
LAYOUT_DONT_USE = $(or $(DONT_USE_CELLS),*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*)

# reserved chip tracks on M6 and M7, counted in tracks of the layer
RESERVED_PERIOD_TRACKS = 160
RESERVED_TRACKS = 40

# The flow would synthesize again on every call unless make takes its netlist and SDC as old.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) \
	WORK_HOME=$(abspath $(LAYOUT_WORK)) \
	NUM_CORES=4 \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	LAYOUT_NETLIST=$(abspath $(LAYOUT_NETLIST)) \
	LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) \
	LAYOUT_SHIFT_SDC=$(abspath $(LAYOUT_SHIFT_SDC)) \
	OUTLINE_MK=$(abspath $(OUTLINE_MK)) \
	PIN_TCL=$(abspath $(PIN_TCL)) \
	LAYOUT_REPORTS=$(abspath $(LAYOUT_REPORTS)) \
	RESERVED_PERIOD_TRACKS=$(RESERVED_PERIOD_TRACKS) \
	RESERVED_TRACKS=$(RESERVED_TRACKS) \
	-o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.v \
	-o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.sdc
PNR_FLOW = $(FLOW) OPENROAD_EXE=$(PNR) PNR_CTS_TCL=$(PNR_CTS_TCL) PNR_ROUTE_TCL=$(PNR_ROUTE_TCL)

# stage inputs
FLOORPLAN_INPUTS = $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(OUTLINE_MK) $(sort flow/config.mk $(LAYOUT_CONFIG)) flow/pnr.mk \
	flow/dont_use.tcl flow/pins.py flow/floorplan_hook.tcl flow/stripes.tcl flow/macros.tcl \
	flow/tapcell.tcl flow/pdn.tcl flow/route_layers.tcl $(wildcard flow/scan_swap.tcl)
PLACE_INPUTS = flow/padding.tcl flow/elig_flops.tcl flow/release_flops.tcl flow/global_place_hook.tcl \
	flow/place_report.tcl flow/picture.tcl $(wildcard flow/scan_stitch.tcl) $(LAYOUT_PLACE_INPUTS)
CTS_INPUTS = $(LAYOUT_SHIFT_SDC) flow/padding.tcl flow/cts_hook.tcl flow/post_cts_hook.tcl flow/modes.tcl $(PNR_CTS_TCL)
ROUTE_INPUTS = flow/padding.tcl flow/route_hook.tcl flow/route_layers.tcl flow/macro_pin_columns.tcl flow/clock_trunks.tcl flow/modes.tcl \
	flow/detail_route_hook.tcl flow/post_detail_route_hook.tcl $(PNR_ROUTE_TCL)
FINAL_INPUTS = flow/final_hook.tcl flow/picture.tcl

$(eval $(call content_stamp,$(LAYOUT_STAMP)-floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call content_stamp,$(LAYOUT_STAMP)-place,$(PLACE_INPUTS)))
$(eval $(call content_stamp,$(LAYOUT_STAMP)-cts,$(CTS_INPUTS)))
$(eval $(call content_stamp,$(LAYOUT_STAMP)-route,$(ROUTE_INPUTS)))
$(eval $(call content_stamp,$(LAYOUT_STAMP)-final,$(FINAL_INPUTS)))

.PHONY: outline floorplan place cts route final

# The outline is frozen with the netlist, so it is written only on request.
outline: $(LAYOUT_NETLIST)
	$(PYTHON) flow/outline.py --netlist $(LAYOUT_NETLIST) --command 'make outline' -o $(OUTLINE_MK) \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb
place: $(LAYOUT_RESULTS)/3_place.odb
cts: $(LAYOUT_RESULTS)/4_cts.odb
route: $(LAYOUT_RESULTS)/5_route.odb
final: $(LAYOUT_RESULTS)/6_final.odb

# the netlist is made before its content is stamped; its date alone reruns nothing
$(STAMP_DIR)/$(LAYOUT_STAMP)-floorplan.sha: | $(LAYOUT_NETLIST)

$(LAYOUT_RESULTS)/2_floorplan.odb: $(STAMP_DIR)/$(LAYOUT_STAMP)-floorplan.sha
	@test -f $(OUTLINE_MK) || { echo "$(OUTLINE_MK) is missing: run make outline"; exit 1; }
	mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_REPORTS)
	$(PYTHON) flow/pins.py --netlist $(LAYOUT_NETLIST) --outline $(OUTLINE_MK) \
		--tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		--macro-lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
		--period-tracks $(RESERVED_PERIOD_TRACKS) --reserved-tracks $(RESERVED_TRACKS) -o $(PIN_TCL)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(PNR_FLOW) do-1_synth do-floorplan
	$(PNR_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=2_def \
		ODB_FILE=$(abspath $@) DEF_FILE=$(abspath $(@:.odb=.def))

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/2_floorplan.odb $(STAMP_DIR)/$(LAYOUT_STAMP)-place.sha
	$(PNR_FLOW) do-place
	$(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/place_report.tcl) RUN_LOG_NAME_STEM=3_report
	$(FLOW) OPENROAD_EXE=$(shell command -v $(OPENROAD)) run RUN_SCRIPT=$(abspath flow/picture.tcl) \
		RUN_LOG_NAME_STEM=3_picture PICTURE_DEF=$(abspath $(@:.odb=.def)) \
		PICTURE_PNG=$(abspath $(LAYOUT_REPORTS))/3_place.png

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb $(STAMP_DIR)/$(LAYOUT_STAMP)-cts.sha
	$(PNR_FLOW) do-cts
	$(PNR_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=4_def \
		ODB_FILE=$(abspath $@) DEF_FILE=$(abspath $(@:.odb=.def))

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/4_cts.odb $(STAMP_DIR)/$(LAYOUT_STAMP)-route.sha
	$(PNR_FLOW) do-route
	$(PNR_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=5_def \
		ODB_FILE=$(abspath $@) DEF_FILE=$(abspath $(@:.odb=.def))

# The flow's own final DEF has lost the routing blockages of the reserved stripes, so the DEF
# for sign-off is written again from the database.
$(LAYOUT_RESULTS)/6_final.odb: $(LAYOUT_RESULTS)/5_route.odb $(STAMP_DIR)/$(LAYOUT_STAMP)-final.sha
	$(PNR_FLOW) do-finish
	$(PNR_FLOW) do-gds
	mkdir -p $(LAYOUT_WORK)/final
	cp $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_WORK)/final/cqm.gds
	$(PNR_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=6_def \
		ODB_FILE=$(abspath $@) DEF_FILE=$(abspath $(LAYOUT_WORK))/final/cqm.def
	$(FLOW) OPENROAD_EXE=$(shell command -v $(OPENROAD)) run RUN_SCRIPT=$(abspath flow/picture.tcl) \
		RUN_LOG_NAME_STEM=6_picture PICTURE_DEF=$(abspath $(LAYOUT_WORK))/final/cqm.def \
		PICTURE_PNG=$(abspath $(LAYOUT_REPORTS))/6_final.png

# floorplan picture with the placed cells of each unit in a colour of their own
.PHONY: unit-picture
unit-picture: $(LAYOUT_RESULTS)/3_place.odb
	$(FLOW) OPENROAD_EXE=$(shell command -v $(OPENROAD)) run RUN_SCRIPT=$(abspath flow/unit_picture.tcl) \
		RUN_LOG_NAME_STEM=3_unit_picture PICTURE_DEF=$(abspath $(LAYOUT_RESULTS))/3_place.def \
		PICTURE_PNG=$(abspath $(LAYOUT_REPORTS))/3_units.png

include flow/views.mk

# checks that stop the flow after placement
.PHONY: flow-checks
flow-checks: $(LAYOUT_RESULTS)/3_place.odb
	@mkdir -p $(LAYOUT_REPORTS)
	$(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/flow_checks.tcl) RUN_LOG_NAME_STEM=3_flow_checks \
		ODB_FILE=$(abspath $<) FLOW_CHECK_SDC=$(abspath $(or $(FLOW_CHECK_SDC),$(LAYOUT_SDC))) \
		FLOW_CHECK_REPORT=$(abspath $(LAYOUT_REPORTS))/3_flow_checks.txt
	@cat $(LAYOUT_REPORTS)/3_flow_checks.txt

# the checks must fail on constraints that name a missing port and leave endpoints free
.PHONY: flow-checks-fail
flow-checks-fail: $(LAYOUT_RESULTS)/3_place.odb
	@if $(MAKE) --no-print-directory flow-checks LAYOUT_REPORTS=$(LAYOUT_WORK)/reports/bad \
		FLOW_CHECK_SDC=tests/cases/flow_checks/unmatched.sdc > $(LAYOUT_WORK)/flow_checks_fail.log 2>&1; then \
		echo "flow checks passed a bad input"; exit 1; \
	else \
		grep -E "^(PASS|FAIL)" $(LAYOUT_WORK)/reports/bad/3_flow_checks.txt; \
		grep -q "^FAIL constraints" $(LAYOUT_WORK)/reports/bad/3_flow_checks.txt; \
		grep -q "^FAIL endpoints" $(LAYOUT_WORK)/reports/bad/3_flow_checks.txt; \
	fi

include flow/eco.mk
include flow/final_timing.mk
