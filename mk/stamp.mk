# content stamps
# $(call content_stamp,NAME,FILES) defines build/stamps/NAME.sha, whose date moves only
# when the content of FILES changes, so a stage depends on what its inputs hold, not on
# when they were written. Each call writes a file of its own first, since two lines of the
# sign-off can judge the same stamp at once.

STAMP_DIR := build/stamps

define content_stamp
$(STAMP_DIR)/$(1).sha: FORCE
	@mkdir -p $(STAMP_DIR)
	@new=$$$$(mktemp $$@.XXXXXX) && sha256sum $(2) > $$$$new && \
	  if cmp -s $$$$new $$@; then rm -f $$$$new; else chmod 644 $$$$new && mv $$$$new $$@; fi
endef

.PHONY: FORCE
FORCE:
