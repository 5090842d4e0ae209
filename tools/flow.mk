# tool commands and the synthesis step
# Every other make file reaches the tools through these variables.

SYNTH := gatesyn
PNR := /usr/local/bin/laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_THREADS ?= 8

# $(call SIM_THREAD_OPTIONS,N): the simulator's thread options
SIM_THREAD_OPTIONS = --threads $(1) --build-threads $(1)

# options of the router alone, sourced by the layout's hooks
PNR_CTS_TCL := $(abspath tools/clock_tree.tcl)
PNR_ROUTE_TCL := $(abspath tools/route.tcl)
PNR_ECO_TCL := $(abspath tools/eco_route.tcl)
PNR_MODEL_TCL := $(abspath tools/timing_model.tcl)

# $(call SYNTH_RUN,OUTPUT_FOLDER,RTL_FILES[,LIBRARIES[,SDC]]): the synthesis step, writing
# OUTPUT_FOLDER/cqm.v; the libraries and constraints default to those of release 1.0
SYNTH_RUN = mkdir -p $(1) && \
	TMPDIR=/tmp \
	SYNTH_TOP=cqm \
	SYNTH_RTL="$(2)" \
	SYNTH_LIBS="$(or $(3),$(SLOW_LIBS) $(MACRO_SLOW_LIB))" \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	SYNTH_SDC=$(or $(4),constraints/func.sdc) \
	SYNTH_OUT=$(1) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH) --run-record $(1)/record.txt tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }

build/cqm/synth/cqm.v: $(STAMP_DIR)/synth.sha
	$(call SYNTH_RUN,build/cqm/synth,$(RTL_FILES))
	@grep -E "^(cells|area)" build/cqm/synth/counts.txt || true
