# Revision 2: the configuration lock, made as a functional ECO on the routed database of
# release 1.0. The RTL and testbench changes are the patches in eco/, applied to a copy.

REV2 := build/rev2
REV2_SRC := $(REV2)/src
REV2_PATCHES := $(sort $(wildcard eco/*.patch))
REV2_RTL_FILES = $(patsubst rtl/%,$(REV2_SRC)/rtl/%,$(RTL_FILES))

$(eval $(call content_stamp,rev2-sources,$(RTL_FILES) $(wildcard tb/*.sv) $(REV2_PATCHES)))

.PHONY: rev2-sources
rev2-sources: $(REV2_SRC)/applied.txt

# a fresh copy of rtl/ and tb/ with every patch of eco/ applied, in name order
$(REV2_SRC)/applied.txt: $(STAMP_DIR)/rev2-sources.sha
	rm -rf $(REV2_SRC)
	mkdir -p $(REV2_SRC)
	cp -r rtl tb $(REV2_SRC)/
	for patch in $(REV2_PATCHES); do \
		patch --quiet --batch --no-backup-if-mismatch -p1 -d $(REV2_SRC) < $$patch || exit 1; \
		echo $$patch >> $@.new; \
	done
	mv $@.new $@

# reference netlist, synthesized from the patched copy with the settings of release 1.0
REV2_SYNTH := $(REV2)/synth/cqm.v

$(eval $(call content_stamp,rev2-synth,$(REV2_RTL_FILES) constraints/func.sdc tools/synth.tcl tools/flow.mk))
$(STAMP_DIR)/rev2-synth.sha: $(REV2_SRC)/applied.txt

.PHONY: rev2-synth
rev2-synth: $(REV2_SYNTH)

$(REV2_SYNTH): $(STAMP_DIR)/rev2-synth.sha
	$(call SYNTH_RUN,$(REV2)/synth,$(REV2_RTL_FILES))
	@grep -E "^ +[0-9]+ +[0-9.]+ cells" $(REV2)/synth/counts.txt || true

# The netlist change: the routed netlist of release 1.0 against the reference, registers
# matched by name and nets by simulation. Address registers are drawn from the mapped ranges
# half of the time, so that each register's decode is exercised.
REV2_START_ODB = $(firstword $(shell ls -t $(LAYOUT_WORK)/results/asap7/cqm/eco/6_final.odb \
	$(LAYOUT_RESULTS)/6_final.odb 2>/dev/null) $(LAYOUT_RESULTS)/6_final.odb)
REV2_PATCH := $(REV2)/patch
REV2_LOCAL := 0x0-0x3c
REV2_ADDRESSES := $(subst $(space),$(comma),$(strip $(foreach copy,1 2 3 4 5 6 7 8,$(REV2_LOCAL)) \
	0x100-0x11c 0x140-0x15c 0x400-0x7fc 0x800-0x9fc 0xa00 0xffc))

$(REV2_PATCH)/start.v: $(REV2_START_ODB) flow/write_eco_netlist.tcl
	@mkdir -p $(@D)
	ODB_FILE=$(abspath $<) VERILOG_FILE=$(abspath $@) $(PNR) -no_init -exit flow/write_eco_netlist.tcl \
		> $(@D)/start.log 2>&1 || { tail -5 $(@D)/start.log; exit 1; }

$(REV2_PATCH)/patch.json: $(REV2_PATCH)/start.v $(REV2_SYNTH) scripts/eco_patch.py
	$(PYTHON) scripts/eco_patch.py $(foreach lib,$(EQUIV_LIBS),--liberty $(lib)) \
		--old $(REV2_PATCH)/start.v --new $(REV2_SYNTH) --ignore-port 'scan_out*' \
		--bias u_axi_slave.wr_addr=$(REV2_ADDRESSES) --bias u_axi_slave.rd_addr=$(REV2_ADDRESSES) \
		--bias u_axi_slave.state=1,3,4 --bias u_csr.phase_q=1 \
		--work $(REV2_PATCH)/proofs --report $@ --listing $(REV2_PATCH)/patch.list | tee $(REV2_PATCH)/patch.txt

.PHONY: rev2-patch
rev2-patch: $(REV2_PATCH)/patch.json

# The ECO on the routed database of release 1.0: new cells beside their loads, the new flop
# stitched and clocked, only the changed nets routed, then fill. Its database takes the place
# of a flow result under build/rev2, so that the post-route ECO stage and the views run there
# with LAYOUT_WORK=build/rev2.
REV2_RESULTS := $(REV2)/results/asap7/cqm/base
REV2_DONE := $(REV2)/rev2_eco.done

$(eval $(call content_stamp,rev2-eco,flow/rev2_eco.tcl flow/eco_report.tcl flow/padding.tcl flow/route_layers.tcl \
	flow/macro_pin_columns.tcl flow/detail_route_hook.tcl $(PNR_ECO_TCL)))

.PHONY: rev2-layout
rev2-layout: $(REV2_DONE)

$(REV2_DONE): $(REV2_PATCH)/patch.json $(STAMP_DIR)/rev2-eco.sha
	@mkdir -p $(REV2_RESULTS) $(REV2)/reports $(REV2)/final
	rm -f $@ $(REV2)/results/asap7/cqm/eco/6_final.odb
	$(PNR_FLOW) WORK_HOME=$(abspath $(REV2)) LAYOUT_REPORTS=$(abspath $(REV2))/reports run \
		RUN_SCRIPT=$(abspath flow/rev2_eco.tcl) RUN_LOG_NAME_STEM=8_rev2_eco \
		ECO_START=$(abspath $(REV2_START_ODB)) ECO_PATCH=$(abspath $(REV2_PATCH))/patch.list \
		ECO_SCAN_DIR=$(abspath $(LAYOUT_REPORTS)) ECO_REPORT=$(abspath $(REV2))/reports/rev2_eco.txt \
		PNR_ECO_TCL='$(PNR_ECO_TCL)'
	$(PNR_FLOW) WORK_HOME=$(abspath $(REV2)) do-gds
	cp $(REV2_RESULTS)/6_final.gds $(REV2)/final/cqm.gds
	$(PNR_FLOW) WORK_HOME=$(abspath $(REV2)) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=8_def \
		ODB_FILE=$(abspath $(REV2_RESULTS))/6_final.odb DEF_FILE=$(abspath $(REV2))/final/cqm.def
	touch $@

# After the ECO stage the post-route ECO repairs timing in both modes at both corners, in
# build/rev2 as in build/cqm. Its database, where it wrote one, is the final one.
REV2_FLOW = $(MAKE) --no-print-directory LAYOUT_WORK=$(REV2) -o $(REV2_RESULTS)/6_final.odb
REV2_FINAL = $(firstword $(shell ls -t $(REV2)/results/asap7/cqm/eco/6_final.odb $(REV2_RESULTS)/6_final.odb 2>/dev/null))
REV2_NETLIST = $(REV2_FINAL:.odb=.v)

.PHONY: rev2 rev2-checks rev2-sim
rev2: rev2-layout
	$(REV2_FLOW) eco

# the project's own checks on the revision 2 layout, beside those of release 1.0, with skew
# measured on the parasitics of its views
rev2-checks:
	@mkdir -p $(REV2)/reports
	$(MAKE) --no-print-directory acceptance ACCEPTANCE_DEF=$(REV2)/final/cqm.def CHECK_REPORTS=$(REV2)/reports
	$(MAKE) --no-print-directory skew vt-share CHECK_DEF=$(REV2)/final/cqm.def \
		CHECK_SPEF=$(REV2)/views/cqm_slow.spef CHECK_FAST_SPEF=$(REV2)/views/cqm_fast.spef \
		CHECK_REPORTS=$(REV2)/reports CHECK_WORK=$(REV2)/checks
	$(PYTHON) scripts/utilization.py --inform --def $(REV2)/final/cqm.def --lef $(CHECK_LEFS) \
		--out $(REV2)/reports/utilization_latest.rst

# scan shift through every chain, the lengthened one included, and the four-state reset run
rev2-sim:
	@test -f "$(REV2_NETLIST)" || { echo "rev2-sim: no netlist of the revision 2 layout"; exit 1; }
	@$(call scan_shift,$(REV2_NETLIST),$(REV2)/reports/scan_chains.txt,$(REV2)/sim/scan)
	@status=0; \
	$(call reset_check,$(REV2_SYNTH),$(REV2)/sim/reset_synth,) || status=1; \
	$(call reset_check,$(REV2_NETLIST),$(REV2)/sim/reset_final,) || status=1; \
	exit $$status

# pictures of the added cells and rerouted nets, on the whole die and on their box
.PHONY: rev2-picture
rev2-picture: $(REV2_DONE)
	$(FLOW) WORK_HOME=$(abspath $(REV2)) OPENROAD_EXE=$(shell command -v $(OPENROAD)) run \
		RUN_SCRIPT=$(abspath flow/rev2_picture.tcl) RUN_LOG_NAME_STEM=8_picture \
		PICTURE_DEF=$(abspath $(REV2))/final/cqm.def CHANGES_FILE=$(abspath $(REV2))/reports/rev2_changes.txt \
		PICTURE_PNG=$(abspath $(REV2))/reports/rev2

# revision 2 from the release 1.0 database to its sign-off and own checks
.PHONY: rev2-signoff
rev2-signoff: rev2
	$(MAKE) --no-print-directory views-rev2
	signoff run signoff/cqm_rev2.toml $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory rev2-checks rev2-sim

# Draws of the DRC deck on the revision 2 layout, until every window that holds an added cell
# or a rerouted wire has been judged; rev2-drc-windows lists those windows with their draws.
# With the whole run's own draw, these six seeds reach every such window of the release 1.1
# layout; which windows a seed draws is known only once its run has cut them.
REV2_DRC_SEEDS ?= 9 10 11 12 15 16
REV2_DRC_RUNS ?= $(wildcard build/signoff/cqm_rev2/drc build/signoff/rev2-drc-seed-*/drc)
.PHONY: rev2-drc-seeds rev2-drc-windows

rev2-drc-seeds:
	for seed in $(REV2_DRC_SEEDS); do \
		signoff run signoff/cqm_rev2.toml --only drc --seed $$seed $(SIGNOFF_CORES) --out build/signoff/rev2-drc-seed-$$seed || exit 1; \
	done

rev2-drc-windows:
	@mkdir -p $(REV2)/reports
	$(PYTHON_EXE) scripts/drc_windows.py $(REV2_DRC_RUNS) --die 170.208 106.380 --grid 18 11 \
		--changes $(REV2)/reports/rev2_changes.txt --out $(REV2)/reports/drc_windows.txt
