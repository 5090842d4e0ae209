# Release 1.5: release 1.4 with the bound on queue returns (a return is performed only while a
# double error awaits it). Its RTL is revision 3's copy with the patches in eco/bound/ applied
# after those of eco/rev3/. It runs the goals of flow/rev3.mk in build/cqm_bound, with the names
# below given on the command line, so that the two releases share one description of the flow.

BOUND := build/cqm_bound
BOUND_SRC := $(BOUND)/src
BOUND_PATCHES := $(sort $(wildcard eco/rev3/*.patch)) $(sort $(wildcard eco/bound/*.patch))
BOUND_VARS = REV3=$(BOUND) REV3_ID=bound REV3_RELEASE=1.5 REV3_TOML=signoff/cqm_bound.toml \
	REV3_PATCHES="$(BOUND_PATCHES)" REV3_DRC_SEEDS="$(BOUND_DRC_SEEDS)" \
	REV3_DRC_NEVER_DRAWN="$(BOUND_DRC_NEVER_DRAWN)" ECO_PORT_AIM=$(BOUND_PORT_AIM)

# The swaps make another path of the south inputs worst, which the repair session reads about
# 0.5 ps kinder than final timing, so the port repair aims 1 ps further.
BOUND_PORT_AIM ?= 1

# Release 1.4's 28 seeds, then the five that make bound-drc-tally chose for the windows that
# they left on release 1.5's layout, and the windows that no probe of seeds up to 111 draws
BOUND_DRC_SEEDS ?= 1 47 59 6 98 107 3 49 96 19 32 65 44 30 4 9 11 24 33 35 38 40 43 52 62 67 71 97 \
	18 31 37 46 94
BOUND_DRC_NEVER_DRAWN ?= 0,0 0,1 0,2 17,2 17,3

BOUND_GOALS := sources synth floorplan place cts route final eco flow-checks equiv early floorplan-checks \
	port-cells utilization views views-update views-check views-timing checks sim share-fail final-timing \
	final-timing-compare final-timing-compare-fail signoff signoff-run picture drc-seeds drc-windows \
	drc-search drc-tally drc-holds

.PHONY: $(addprefix bound-,$(BOUND_GOALS))
$(addprefix bound-,$(BOUND_GOALS)): bound-%:
	+$(MAKE) --no-print-directory $(BOUND_VARS) rev3-$*
