# chain stitching after placement, with the same hash stamps as the flow
define scan_block

$$($(1)_DIR)/8_stitch.sum: FORCE $$($(1)_DIR)/7_place.odb flow/scan_stitch.tcl $(FLOW_COMMON) $$($(1)_SETUP) $(2)
	$$(call flow_sum)
$$($(1)_DIR)/8_stitch.odb: $$($(1)_DIR)/8_stitch.sum
	$$(call flow_stage,$(1),scan_stitch,8_stitch)
$$($(1)_DIR)/8_stitch.v $$($(1)_DIR)/reports/scan_chains.txt: $$($(1)_DIR)/8_stitch.odb
	@test -f $$@

.PHONY: $(1)-stitch scan-flush-$(1)
$(1)-stitch: $$($(1)_DIR)/8_stitch.odb

scan-flush-$(1): $$($(1)_DIR)/8_stitch.v $$($(1)_DIR)/reports/scan_chains.txt $(3)
	tclsh scripts/scan_flush.tcl $(1) $$($(1)_DIR)/reports/scan_chains.txt $$($(1)_DIR)/scan_flush $$($(1)_DIR)/8_stitch.v $(3)

endef

# the top's chains 0 to 7 run through the banks, so it reads their report
# and their netlist
$(eval $(call scan_block,llc_bank))
$(eval $(call scan_block,llc_data,$(llc_bank_DIR)/reports/scan_chains.txt,$(llc_bank_DIR)/8_stitch.v))

# the top's flush simulates about 120,000 cells for 2,400 cycles
scan-flush-llc_data: export FLUSH_SECONDS := 600

# a netlist with one chain link cut must fail the flush
.PHONY: scan-flush-bad
scan-flush-bad: $(llc_bank_DIR)/8_stitch.v $(llc_bank_DIR)/reports/scan_chains.txt
	@for case in tests/cases/scan_flush_*/cut.sed; do \
		name=$$(basename $$(dirname $$case)); \
		work=$(llc_bank_DIR)/scan_flush_bad/$$name; \
		mkdir -p $$work; \
		sed -f $$case $(llc_bank_DIR)/8_stitch.v > $$work/8_stitch.v; \
		if cmp -s $$work/8_stitch.v $(llc_bank_DIR)/8_stitch.v; then echo "$$case: the netlist did not change"; exit 1; fi; \
		expected=$$(cat $$(dirname $$case)/expected); \
		output=$$(tclsh scripts/scan_flush.tcl llc_bank $(llc_bank_DIR)/reports/scan_chains.txt $$work/run $$work/8_stitch.v 2>&1); status=$$?; \
		echo "$$output" | grep -v ' ok$$'; \
		if [ $$status -eq 0 ]; then echo "$$case: the flush passed a cut chain"; exit 1; fi; \
		if ! grep -q "$$expected" <<< "$$output"; then echo "$$case: no '$$expected'"; exit 1; fi; \
		echo "$$case: failed as expected ($$expected)"; \
	done

# four-state reset check on the RTL, and on a copy with one reset removed
RESET_X_DIR := build/reset_x

.PHONY: reset-x reset-x-bad
reset-x:
	tclsh scripts/reset_x.tcl $(RESET_X_DIR)/rtl

reset-x-bad:
	@for case in tests/cases/reset_x_*/remove.sed; do \
		name=$$(basename $$(dirname $$case)); \
		target=$$(cat $$(dirname $$case)/target); \
		work=$(RESET_X_DIR)/$$name; \
		rm -rf $$work; mkdir -p $$work; cp -r rtl $$work/rtl; \
		sed -f $$case $$target > $$work/$$target; \
		if cmp -s $$work/$$target $$target; then echo "$$case: $$target did not change"; exit 1; fi; \
		expected=$$(cat $$(dirname $$case)/expected); \
		output=$$(tclsh scripts/reset_x.tcl $$work/run $$work/rtl 2>&1); status=$$?; \
		echo "$$output" | head -5; \
		if [ $$status -eq 0 ]; then echo "$$case: the check passed a missing reset"; exit 1; fi; \
		if ! grep -q "$$expected" <<< "$$output"; then echo "$$case: no '$$expected'"; exit 1; fi; \
		echo "$$case: failed as expected ($$expected)"; \
	done
