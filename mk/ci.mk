CI_OUT := build/ci

.PHONY: test test-function test-early
test: test-function ci-flow test-early check-floorplan check-floorplan-bad
	@echo "ci: all steps passed"

test-function:
	signoff run signoff/llc_bank.toml --only lock,design,bench --out $(CI_OUT)/function_llc_bank
	signoff run signoff/llc_data.toml --only lock,design,bench --out $(CI_OUT)/function_llc_data

test-early: ci-flow
	signoff run signoff/llc_bank.toml --early build/llc_bank/3_place.odb --out $(CI_OUT)/early_llc_bank
	signoff run signoff/llc_data.toml --early build/llc_data/1_synth.v --out $(CI_OUT)/early_llc_data
