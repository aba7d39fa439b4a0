CI_OUT := build/ci
CI_CORES := 4

.PHONY: test test-function test-function-llc_bank test-function-llc_data test-early

test: test-function ci-flow test-early check-floorplan check-floorplan-bad test-own
	@echo "ci: 6 passed, 0 failed"

test-function: test-function-llc_bank test-function-llc_data

test-function-llc_bank test-function-llc_data: test-function-%:
	signoff run signoff/$*.toml -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_$*

# early sign-off of each level on the database or netlist the flow made
test-early: llc_bank-place llc_bank-abstract
	env BANK_VIEWS=$(llc_bank_DIR)/abstract $(MAKE) llc_data-synth
	signoff run signoff/llc_bank.toml --early $(llc_bank_DIR)/7_place.odb --out $(CI_OUT)/early_llc_bank
	signoff run signoff/llc_data.toml -D bank_views=$(llc_bank_DIR)/abstract --early $(llc_data_DIR)/1_synth.v --out $(CI_OUT)/early_llc_data

# the project's own checks, each beside the bad case it must fail on
.PHONY: test-own
test-own: reset-x reset-x-bad scan-flush-llc_bank scan-flush-bad
