# Release 1.1: the error log ECO on the routed v1.0 top. The frozen RTL,
# model and bench stay as they are; eco/*.patch are applied to a copy of them
# in build/llc_data_eco/src, which the ECO's synthesis, sign-off
# configuration and own checks read.
ECO_DIR := build/llc_data_eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_FROZEN_SOURCES = $(sort $(wildcard rtl/*/*.v model/*.sv tb/*.sv tb/*.svh))

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

$(ECO_DIR)/src.sum: FORCE $(ECO_FROZEN_SOURCES) $(ECO_PATCHES)
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# a patch that does not apply exactly stops the build
$(ECO_SRC)/applied: $(ECO_DIR)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@
