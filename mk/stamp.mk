# content stamps
# $(call content_stamp,NAME,FILES) defines build/stamps/NAME.sha, whose date moves only
# when the content of FILES changes, so a stage depends on what its inputs hold, not on
# when they were written.

STAMP_DIR := build/stamps

define content_stamp
$(STAMP_DIR)/$(1).sha: FORCE
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:
