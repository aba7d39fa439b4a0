CI_OUT := build/ci
CI_CORES := 4

.PHONY: test test-function test-function-llc_bank test-function-llc_data test-early

test: test-function ci-flow test-early check-floorplan check-floorplan-bad test-own
	@echo "ci: 6 passed, 0 failed"

test-function: test-function-llc_bank test-function-llc_data

test-function-llc_bank test-function-llc_data: test-function-%:
	signoff run signoff/$*.toml -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_$*

# early sign-off of each level on the database or netlist the flow made
test-early: llc_bank-place
	$(MAKE) llc_data-synth llc_bank_ABSTRACT_STAGE=7_place
	signoff run signoff/llc_bank.toml --early $(llc_bank_DIR)/7_place.odb --out $(CI_OUT)/early_llc_bank
	signoff run signoff/llc_data.toml -D bank_views=$(llc_bank_DIR)/abstract --early $(llc_data_DIR)/1_synth.v --out $(CI_OUT)/early_llc_data

# the project's own checks, each beside the bad case it must fail on
.PHONY: test-own
test-own: reset-x reset-x-bad scan-flush-llc_bank scan-flush-bad bench-depth bench-depth-bad handoff-bad budgets-bad

# The bench's write buffer depth check, which signoff's own builds of the
# bench leave out, on the RTL and on a copy with one bank built deeper.
BENCH_DEPTH_DIR := build/bench_depth

define bench_depth_build
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j $(CI_CORES) \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module llc_data_tb -DLLC_TB_DEPTH_CHECK -Itb -I$(1)/common \
	--Mdir $(2)/obj -o bench macros/*.v tests/cases/cell_models/ICGx2_ASAP7_75t_R.v \
	$(1)/common/*.v $(1)/bank/*.v $(1)/top/*.v model/llc_reference.sv tb/llc_data_tb.sv > $(2)/build.log 2>&1 \
	|| { grep -m 5 '%Error' $(2)/build.log; echo "bench build failed, see $(2)/build.log"; exit 1; }
endef

.PHONY: bench-depth bench-depth-bad
bench-depth:
	@work=$(BENCH_DEPTH_DIR)/rtl; \
	rm -rf $$work; mkdir -p $$work; \
	$(call bench_depth_build,rtl,$$work); \
	output=$$($$work/obj/bench +test=mesh 2>&1); \
	echo "$$output" | grep -e '^write buffer depth' -e '^ERROR' -e '^BENCH'; \
	if ! grep -q '^write buffer depth: ' <<< "$$output" || ! grep -q '^BENCH PASS$$' <<< "$$output"; then \
		echo "bench-depth: the depth check did not pass on the RTL"; exit 1; \
	fi

bench-depth-bad:
	@for case in tests/cases/bench_depth_*/change.sed; do \
		name=$$(basename $$(dirname $$case)); \
		target=$$(cat $$(dirname $$case)/target); \
		work=$(BENCH_DEPTH_DIR)/$$name; \
		rm -rf $$work; mkdir -p $$work; cp -r rtl $$work/rtl; \
		sed -f $$case $$target > $$work/$$target; \
		if cmp -s $$work/$$target $$target; then echo "$$case: $$target did not change"; exit 1; fi; \
		expected=$$(cat $$(dirname $$case)/expected); \
		$(call bench_depth_build,$$work/rtl,$$work); \
		output=$$($$work/obj/bench +test=mesh 2>&1); \
		echo "$$output" | grep -e '^ERROR' -e '^BENCH'; \
		if ! grep -q '^BENCH FAIL: write buffer depth$$' <<< "$$output"; then echo "$$case: the bench did not fail on the depth"; exit 1; fi; \
		if ! grep -qF "$$expected" <<< "$$output"; then echo "$$case: no '$$expected'"; exit 1; fi; \
		echo "$$case: failed as expected ($$expected)"; \
	done
