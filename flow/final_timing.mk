# final timing of a routed database, one mode at one corner a session

FINAL_TIMING_ODB ?= $(LAYOUT_RESULTS)/6_final.odb
FINAL_TIMING_WORK ?= $(LAYOUT_WORK)/final_timing
FINAL_TIMING_REPORT ?= $(LAYOUT_REPORTS)/6_final_timing.txt
FINAL_TIMING_SIGNOFF ?= build/signoff/cqm/report.json
FINAL_TIMING_SCENES := func_slow func_fast shift_slow shift_fast

# The router's own extraction and its timing of port budgets were seen to differ from sign-off's
# by several picoseconds, so parasitics and timing are taken in OpenROAD. It can't read the
# router's database, which reaches it as a DEF.
FINAL_TIMING_FLOW = $(FLOW) OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
	RUN_SCRIPT=$(abspath flow/final_timing.tcl) FINAL_TIMING_WORK=$(abspath $(FINAL_TIMING_WORK))

.PHONY: final-timing final-timing-compare final-timing-compare-fail
final-timing: $(FINAL_TIMING_REPORT)

$(FINAL_TIMING_WORK)/final.def: $(FINAL_TIMING_ODB)
	mkdir -p $(@D)
	$(PNR_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=6_final_timing_def \
		ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@)

$(FINAL_TIMING_WORK)/final.spef: $(FINAL_TIMING_WORK)/final.def flow/final_timing.tcl
	rm -f $@
	$(FINAL_TIMING_FLOW) run RUN_LOG_NAME_STEM=6_final_timing_extract FINAL_TIMING_DEF=$(abspath $<)
	test -s $@

$(FINAL_TIMING_WORK)/%.txt: $(FINAL_TIMING_WORK)/final.spef $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) flow/final_timing.tcl
	rm -f $@
	$(FINAL_TIMING_FLOW) NUM_CORES=1 run RUN_LOG_NAME_STEM=6_final_timing_$* \
		FINAL_TIMING_MODE=$(word 1,$(subst _, ,$*)) FINAL_TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
		FINAL_TIMING_LINE=$(abspath $@)
	test -s $@

$(FINAL_TIMING_REPORT): $(FINAL_TIMING_SCENES:%=$(FINAL_TIMING_WORK)/%.txt)
	mkdir -p $(@D)
	{ echo "# $(FINAL_TIMING_ODB)"; \
	  printf "%-6s %-6s %10s %10s %10s %10s\n" mode corner setup_ps tns_ps hold_ps tns_ps; \
	  cat $^; } > $@
	cat $@

# The flow's worst setup and hold slack of each mode and corner against those in a sign-off
# report, at most 1 ps apart. Sign-off gives no total negative slack, so that is not compared.
FINAL_TIMING_TOLERANCE_PS ?= 1.0
define FINAL_TIMING_COMPARE
import json, sys
flow_path, signoff_path, tolerance = sys.argv[1], sys.argv[2], float(sys.argv[3])
figures = json.load(open(signoff_path))["figures"]
signoff_corner = {"slow": "SS", "fast": "FF"}
flow = {}
for line in open(flow_path):
    if line.startswith("#") or line.split()[:2] == ["mode", "corner"]:
        continue
    fields = line.split()
    if len(fields) != 6 or fields[1] not in signoff_corner:
        sys.exit(f"unread line in {flow_path}: {line.rstrip()}")
    flow[fields[0], fields[1]] = {"setup": float(fields[2]), "hold": float(fields[4])}
failures = 0
compared = 0
print(f"{'mode':6} {'corner':6} {'check':6} {'flow_ps':>10} {'signoff_ps':>10} {'diff_ps':>8}")
for mode in ("func", "shift"):
    for corner in ("slow", "fast"):
        for check in ("setup", "hold"):
            compared += 1
            key = f"{check}_slack_{mode}_{signoff_corner[corner]}_ns"
            if (mode, corner) not in flow or key not in figures:
                print(f"{mode:6} {corner:6} {check:6} missing")
                failures += 1
                continue
            mine = flow[mode, corner][check]
            theirs = figures[key] * 1000
            verdict = "" if abs(mine - theirs) <= tolerance else "  over"
            failures += bool(verdict)
            print(f"{mode:6} {corner:6} {check:6} {mine:10.3f} {theirs:10.3f} {mine - theirs:+8.3f}{verdict}")
print(f"{compared - failures} agree within {tolerance} ps, {failures} do not")
sys.exit(1 if failures else 0)
endef
export FINAL_TIMING_COMPARE

final-timing-compare: $(FINAL_TIMING_REPORT)
	@test -f $(FINAL_TIMING_SIGNOFF) || { echo "no sign-off report $(FINAL_TIMING_SIGNOFF)"; exit 1; }
	$(PYTHON) -c "$$FINAL_TIMING_COMPARE" $(FINAL_TIMING_REPORT) $(FINAL_TIMING_SIGNOFF) $(FINAL_TIMING_TOLERANCE_PS)

# the comparison must fail on a sign-off figure moved by 1.5 ps and on a missing line
final-timing-compare-fail: $(FINAL_TIMING_REPORT)
	mkdir -p $(FINAL_TIMING_WORK)/bad
	$(PYTHON) -c "import json, sys; report = json.load(open(sys.argv[1])); \
		report['figures']['hold_slack_func_FF_ns'] += 0.0015; json.dump(report, open(sys.argv[2], 'w'))" \
		$(FINAL_TIMING_SIGNOFF) $(FINAL_TIMING_WORK)/bad/moved.json
	grep -v "^shift  *fast" $(FINAL_TIMING_REPORT) > $(FINAL_TIMING_WORK)/bad/short.txt
	@for case in "$(FINAL_TIMING_REPORT) $(FINAL_TIMING_WORK)/bad/moved.json" \
		"$(FINAL_TIMING_WORK)/bad/short.txt $(FINAL_TIMING_SIGNOFF)"; do \
		if $(PYTHON) -c "$$FINAL_TIMING_COMPARE" $$case $(FINAL_TIMING_TOLERANCE_PS); then \
			echo "the comparison passed a bad input: $$case"; exit 1; \
		fi; \
	done
	@echo "the comparison failed on both bad inputs"
