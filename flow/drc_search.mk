# DRC windows of release 1.0 that no draw has judged, searched by seed

PYTHON ?= python3
DRC_SEARCH_WORK ?= build/drc-search
DRC_LAYOUT ?= $(DRC_SEARCH_WORK)/layout-1.0
DRC_LISTING ?= $(DRC_SEARCH_WORK)/draws.txt
DRC_CHOICE ?= $(DRC_SEARCH_WORK)/choice.txt
DRC_GRID = --die 170.208 106.380 --grid 18 11

# The draws judged in full before are probed again, and the windows that none of them drew are
# the targets. The list below is the one recorded for them, placed by layer 1 alone, and is
# compared with the new one.
DRC_JUDGED_SEEDS ?= default 4-21
DRC_RECORDED_UNCHECKED = 0,0 1,0 3,0 4,0 8,0 9,0 11,0 12,0 14,0 17,0 \
	0,1 1,1 2,1 3,1 13,1 14,1 16,1 17,1 \
	0,2 1,2 2,2 3,2 5,2 11,2 12,2 14,2 15,2 16,2 17,2 \
	0,3 1,3 2,3 3,3 5,3 17,3 \
	0,4 17,6 17,8 10,10

.PHONY: drc-layout drc-search drc-choose drc-full drc-tally drc-holds

# The runs read a copy, because the layout build can be rewritten while they go on.
drc-layout:
	mkdir -p $(DRC_LAYOUT)
	cp build/cqm/final/cqm.def build/cqm/final/cqm.gds $(DRC_LAYOUT)/
	cmp build/cqm/final/cqm.def $(DRC_LAYOUT)/cqm.def
	cmp build/cqm/final/cqm.gds $(DRC_LAYOUT)/cqm.gds

# each probe is stopped once its windows are cut; two probes of two threads side by side
DRC_SEARCH_SEEDS ?= $(DRC_JUDGED_SEEDS) 22-200
DRC_SEARCH_BUDGET ?= 0

drc-search:
	@test -f $(DRC_LAYOUT)/cqm.gds || { echo "drc-search: no layout in $(DRC_LAYOUT), run make drc-layout"; exit 1; }
	$(PYTHON) scripts/drc_seed_search.py search $(DRC_GRID) --config signoff/cqm.toml --layout $(abspath $(DRC_LAYOUT)) \
		--seeds $(DRC_SEARCH_SEEDS) --work $(DRC_SEARCH_WORK)/probes --listing $(DRC_LISTING) \
		--parallel 2 --threads 2 --budget $(DRC_SEARCH_BUDGET)

drc-choose:
	$(PYTHON) scripts/drc_seed_search.py choose --listing $(DRC_LISTING) --judged $(DRC_JUDGED_SEEDS) \
		--targets $(DRC_RECORDED_UNCHECKED) --out $(DRC_CHOICE)

# A seed whose folder already holds a report is not run again. Every seed is run even after
# one fails, and the target fails at the end.
DRC_FULL_SEEDS ?= $(shell sed -n 's/^chosen seeds: //p' $(DRC_CHOICE) 2>/dev/null)

drc-full:
	@test -n "$(DRC_FULL_SEEDS)" || { echo "drc-full: no seeds, run make drc-choose"; exit 1; }
	status=0; \
	for seed in $(DRC_FULL_SEEDS); do \
		test -f build/signoff/drc-1.0-seed-$$seed/report.json && continue; \
		signoff run signoff/cqm.toml --only drc --seed $$seed -j 4 --out build/signoff/drc-1.0-seed-$$seed \
			-D layout=$(abspath $(DRC_LAYOUT)) || status=1; \
	done; \
	exit $$status

DRC_FULL_RUNS = $(wildcard build/signoff/drc-1.0-seed-*/drc)

drc-tally:
	@test -n "$(DRC_FULL_RUNS)" || { echo "drc-tally: no full run in build/signoff"; exit 1; }
	$(PYTHON) scripts/drc_seed_search.py judged $(DRC_GRID) --listing $(DRC_LISTING) --judged $(DRC_JUDGED_SEEDS) \
		--out $(DRC_SEARCH_WORK)/judged.txt $(DRC_FULL_RUNS)
	$(PYTHON) scripts/drc_windows.py $(DRC_FULL_RUNS) $(DRC_GRID) --out $(DRC_SEARCH_WORK)/tally.txt

# macros, cells and pins in the windows that no searched seed draws
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
DRC_LEFS ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
DRC_NEVER_DRAWN = $(filter-out none,$(shell sed -n 's/^drawn by no searched seed: //p' $(DRC_CHOICE) 2>/dev/null))

drc-holds:
	@test -n "$(DRC_NEVER_DRAWN)" || { echo "drc-holds: no window listed, run make drc-choose"; exit 1; }
	$(PYTHON) scripts/drc_seed_search.py holds $(DRC_GRID) --def $(DRC_LAYOUT)/cqm.def --lef $(DRC_LEFS) \
		--cells $(DRC_NEVER_DRAWN) --out $(DRC_SEARCH_WORK)/holds.txt
