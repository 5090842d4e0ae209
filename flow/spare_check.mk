# spare cells of release 1.3

SPARE_CHECK_LAYOUT ?= build/cqm_1ghz_spares
SPARE_CHECK_STAGES = 3_place 4_cts 5_route 6_final
SPARE_CHECK_DEFS = $(SPARE_CHECK_STAGES:%=$(SPARE_CHECK_LAYOUT)/results/asap7/cqm/base/%.def) \
	$(SPARE_CHECK_LAYOUT)/final/cqm.def
SPARE_CHECK_DEF ?= $(firstword $(shell ls -t $(SPARE_CHECK_DEFS) 2>/dev/null))
SPARE_CHECK_LISTING ?= $(SPARE_CHECK_LAYOUT)/reports/spare_groups.txt
SPARE_CHECK_OUT ?= $(SPARE_CHECK_LAYOUT)/reports/spare_check.rst
SPARE_CHECK_LIMIT ?= 20
SPARE_CHECK_FLOP_LIMIT ?=

# The check must fail on a layout without spare cells, and fail on the layout itself rather than
# on a file it could not read. The default case is committed, so that this runs before any routed
# layout exists; release 1.2's routed DEF (build/cqm_1ghz/final/cqm.def) can be given instead.
SPARE_CHECK_FAIL_DEF ?= tests/cases/spares/no_spares.def
SPARE_CHECK_FAIL_OUT ?= $(SPARE_CHECK_LAYOUT)/checks/spare_check_fail.rst

.PHONY: spare-check spare-check-fail
spare-check:
	@test -n "$(SPARE_CHECK_DEF)" || { echo "spare-check: no placed or routed DEF in $(SPARE_CHECK_LAYOUT)"; exit 1; }
	@mkdir -p $(dir $(SPARE_CHECK_OUT))
	$(PYTHON) scripts/spare_check.py --def $(SPARE_CHECK_DEF) --lef $(CHECK_LEFS) \
		$(if $(SPARE_CHECK_LISTING),--listing $(SPARE_CHECK_LISTING)) --limit $(SPARE_CHECK_LIMIT) \
		$(if $(SPARE_CHECK_FLOP_LIMIT),--flop-limit $(SPARE_CHECK_FLOP_LIMIT)) --out $(SPARE_CHECK_OUT)

spare-check-fail:
	@test -f $(SPARE_CHECK_FAIL_DEF) || { echo "spare-check-fail: $(SPARE_CHECK_FAIL_DEF) not found"; exit 1; }
	@mkdir -p $(dir $(SPARE_CHECK_FAIL_OUT))
	@if $(PYTHON) scripts/spare_check.py --def $(SPARE_CHECK_FAIL_DEF) --lef $(CHECK_LEFS) \
		--out $(SPARE_CHECK_FAIL_OUT) > $(SPARE_CHECK_FAIL_OUT:.rst=.log); then \
		echo "the spare check passed a layout without spare cells"; exit 1; \
	fi
	@cat $(SPARE_CHECK_FAIL_OUT:.rst=.log)
	@grep -q "^FAIL spare check: 0 groups, 0 spares, .*failing: spare counts" $(SPARE_CHECK_FAIL_OUT:.rst=.log) || \
		{ echo "the spare check did not fail on the missing spares"; exit 1; }
