# own layout checks

PYTHON ?= python3
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_RESULTS ?= build/cqm/results/asap7/cqm/base
LAYOUT_REPORTS ?= build/cqm/reports
LAYOUT_SDC ?= constraints/func.sdc
RESERVED_PERIOD_TRACKS ?= 160
RESERVED_TRACKS ?= 40

# The newest DEF of the stages is checked, so a stage that was run again is not shadowed
# by an older result of a later stage.
CHECK_STAGES = 2_floorplan 3_place 4_cts 5_route 6_final
CHECK_DEF ?= $(firstword $(shell ls -t $(CHECK_STAGES:%=$(LAYOUT_RESULTS)/%.def) 2>/dev/null))

# The flow's own final DEF has lost the routing obstructions that mark the reserved
# stripes, so the acceptance report reads the final DEF that make writes from the database.
ACCEPTANCE_DEF ?= build/cqm/final/cqm.def
CHECK_SPEF ?= $(wildcard $(CHECK_DEF:.def=.spef))
CHECK_FAST_SPEF ?=
CHECK_REPORTS ?= $(LAYOUT_REPORTS)
CHECK_WORK ?= build/checks

CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# $(call check_libs,SS or FF)
check_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: acceptance skew vt-share utilization

# empty keeps the point-by-point pin access reading of releases 1.0 to 1.2
ACCEPTANCE_ARGS ?=

# Releases 1.0 to 1.3 are rebuilt as released, and their stripes reserve 24.1% of the M6 and M7
# tracks over the die. Their checks list that shortfall with this reason and pass on; release
# 1.4 sets the variable empty and is held to the full quarter.
RESERVED_SHARE_ARGS ?= --known-share-miss "releases 1.0 to 1.3 as released, mended in release 1.4"

acceptance:
	@test -n "$(ACCEPTANCE_DEF)" || { echo "acceptance: no DEF in $(LAYOUT_RESULTS)"; exit 1; }
	@mkdir -p $(CHECK_REPORTS)
	$(PYTHON) scripts/acceptance_report.py --def $(ACCEPTANCE_DEF) --lef $(CHECK_LEFS) \
		--period-tracks $(RESERVED_PERIOD_TRACKS) --reserved-tracks $(RESERVED_TRACKS) \
		$(ACCEPTANCE_ARGS) $(RESERVED_SHARE_ARGS) --out $(CHECK_REPORTS)/acceptance.rst

# two corners side by side, one thread each
skew:
	@test -n "$(CHECK_DEF)" || { echo "skew: no DEF in $(LAYOUT_RESULTS)"; exit 1; }
	@mkdir -p $(CHECK_REPORTS) $(CHECK_WORK)/skew
	$(PYTHON) scripts/clock_skew.py --def $(CHECK_DEF) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) \
		--lef $(CHECK_LEFS) --slow-lib $(call check_libs,SS) --fast-lib $(call check_libs,FF) \
		$(if $(CHECK_FAST_SPEF),--fast-spef $(CHECK_FAST_SPEF)) \
		--sdc $(LAYOUT_SDC) --rc $(PLATFORM_DIR)/setRC.tcl --openroad $(OPENROAD) --threads 1 \
		--work $(CHECK_WORK)/skew --out $(CHECK_REPORTS)/skew.rst

vt-share:
	@test -n "$(CHECK_DEF)" || { echo "vt-share: no DEF in $(LAYOUT_RESULTS)"; exit 1; }
	@mkdir -p $(CHECK_REPORTS)
	$(PYTHON) scripts/vt_share.py --def $(CHECK_DEF) --lef $(CHECK_LEFS) --out $(CHECK_REPORTS)/vt_share.rst

# the target is the starting utilization, so it is judged on the floorplan; later stages
# are reported against the same band for information
utilization:
	@test -f $(LAYOUT_RESULTS)/2_floorplan.def || { echo "utilization: no floorplan DEF in $(LAYOUT_RESULTS)"; exit 1; }
	@mkdir -p $(CHECK_REPORTS)
	$(PYTHON) scripts/utilization.py --def $(LAYOUT_RESULTS)/2_floorplan.def --lef $(CHECK_LEFS) --out $(CHECK_REPORTS)/utilization.rst
	$(PYTHON) scripts/utilization.py --inform --def $(CHECK_DEF) --lef $(CHECK_LEFS) --out $(CHECK_REPORTS)/utilization_latest.rst

# one cell beside each pin, the target of the 1 GHz grade; release 1.0 and 1.1 fail it
PORT_CELL_LIMIT ?= 5
# a placed layout's clock port still drives every clock pin
PORT_CELL_UNTREED ?= $(if $(filter %/2_floorplan.def %/3_place.def,$(CHECK_DEF)),core_clk)
UNREAD_INPUTS := s_axi_awprot* s_axi_arprot* s_axi_awaddr[[]0] s_axi_awaddr[[]1] s_axi_araddr[[]0] s_axi_araddr[[]1]

.PHONY: port-cells
port-cells:
	@test -n "$(CHECK_DEF)" || { echo "port-cells: no DEF in $(LAYOUT_RESULTS)"; exit 1; }
	@mkdir -p $(CHECK_REPORTS)
	$(PYTHON) scripts/port_cells.py --def $(CHECK_DEF) --lef $(CHECK_LEFS) --limit $(PORT_CELL_LIMIT) \
		--unread $(foreach name,$(UNREAD_INPUTS),'$(name)') $(if $(PORT_CELL_UNTREED),--untreed $(PORT_CELL_UNTREED)) \
		--out $(CHECK_REPORTS)/port_cells.rst
