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
