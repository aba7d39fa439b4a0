# SLVT share, bank utilisation and top channels on each level's final
# database. The top has no final database yet, so until it is routed the
# check can be pointed at its stitched one (TARGETS_TOP_DB).
TARGETS_BANK_DB ?= $(llc_bank_DIR)/12_final.odb
TARGETS_TOP_DB ?= $(llc_data_DIR)/12_final.odb

.PHONY: check-targets check-targets-bad
check-targets: $(TARGETS_BANK_DB) $(TARGETS_TOP_DB)
	env $(llc_bank_ENV) DB=$(TARGETS_BANK_DB) $(OPENROAD_RUN) scripts/check_targets.tcl
	env $(llc_data_ENV) DB=$(TARGETS_TOP_DB) $(OPENROAD_RUN) scripts/check_targets.tcl

# each case tightens one limit, so the check must fail on a good database
check-targets-bad: $(TARGETS_BANK_DB) $(TARGETS_TOP_DB)
	@for case in tests/cases/targets_*; do \
		level=$$(cat $$case/level); \
		if [ "$$level" = llc_data ]; then db=$(TARGETS_TOP_DB); else db=$(TARGETS_BANK_DB); fi; \
		expected=$$(cat $$case/expected); \
		output=$$(env BLOCK=$$level SETUP=flow/$$level/setup.tcl OUT_DIR=$(FLOW_BUILD)/$$level DB=$$db $$(cat $$case/env) \
			$(OPENROAD_RUN) scripts/check_targets.tcl 2>&1); status=$$?; \
		if [ $$status -eq 0 ]; then echo "$$case: the check passed a target that was set too tight"; exit 1; fi; \
		if ! grep -q "$$expected" <<< "$$output"; then echo "$$output" | tail -5; echo "$$case: no '$$expected'"; exit 1; fi; \
		echo "$$case: failed as expected ($$expected)"; \
	done
