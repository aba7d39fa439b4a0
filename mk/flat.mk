# flat timing of the slice, both levels from their final netlists and
# parasitics. This file is read before mk/flow.mk, so the block folders are
# used in recipes only.
FLAT_DIR := build/flat
FLAT_TOP_NETLIST ?= $(llc_data_DIR)/12_final.v
FLAT_TOP_SPEF ?= $(llc_data_DIR)/12_final.spef
FLAT_BANK_NETLIST ?= $(llc_bank_DIR)/12_final.v
FLAT_BANK_SPEF ?= $(llc_bank_DIR)/12_final.spef
FLAT_ENV = TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) BANK_NETLIST=$(FLAT_BANK_NETLIST)
FLAT_STA := sta -threads 4 -no_splash -exit

.PHONY: flat-timing flat-timing-bad bus-table

# every mode at SS for setup and at FF for hold, one session each; a failing
# session does not stop the others
flat-timing:
	@status=0; \
	mkdir -p $(FLAT_DIR); \
	: > $(FLAT_DIR)/summary.txt; \
	for session in func_SS func_FF shift_SS shift_FF; do \
		work=$(FLAT_DIR)/$$session; \
		mkdir -p $$work; \
		env $(FLAT_ENV) BANK_SPEF=$(FLAT_BANK_SPEF) MODE=$${session%_*} CORNER=$${session#*_} OUT_DIR=$$work \
			$(FLAT_STA) scripts/flat_timing.tcl > $$work/flat_timing.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|parasitics|bank |u_bank|spread)|violating endpoints' $$work/flat_timing.log; \
		[ -f $$work/summary.txt ] || echo "$${session%_*} $${session#*_} error FAIL" > $$work/summary.txt; \
		cat $$work/summary.txt >> $(FLAT_DIR)/summary.txt; \
	done; \
	exit $$status

# each case edits the bank's parasitics, the top's netlist or the functional
# or flat constraints, and the run must fail with its message
flat-timing-bad:
	@for case in tests/cases/flat_timing_*; do \
		work=$(FLAT_DIR)/bad/$$(basename $$case); \
		mkdir -p $$work; \
		sdc=constraints/llc_data.func.sdc; \
		flat_sdc=constraints/llc_data.flat.sdc; \
		spef=$(FLAT_BANK_SPEF); \
		netlist=$(FLAT_TOP_NETLIST); \
		if [ -f $$case/sdc.sed ]; then sed -f $$case/sdc.sed $$sdc > $$work/llc_data.func.sdc; sdc=$$work/llc_data.func.sdc; fi; \
		if [ -f $$case/flat_sdc.sed ]; then sed -f $$case/flat_sdc.sed $$flat_sdc > $$work/llc_data.flat.sdc; flat_sdc=$$work/llc_data.flat.sdc; fi; \
		if [ -f $$case/spef.sed ]; then sed -f $$case/spef.sed $$spef > $$work/llc_bank.spef; spef=$$work/llc_bank.spef; fi; \
		if [ -f $$case/netlist.sed ]; then sed -f $$case/netlist.sed $$netlist > $$work/llc_data.v; netlist=$$work/llc_data.v; fi; \
		if cmp -s $$sdc constraints/llc_data.func.sdc && cmp -s $$flat_sdc constraints/llc_data.flat.sdc && cmp -s $$spef $(FLAT_BANK_SPEF) && cmp -s $$netlist $(FLAT_TOP_NETLIST); then echo "$$case: no input changed"; exit 1; fi; \
		expected=$$(cat $$case/expected); \
		output=$$(env $(FLAT_ENV) TOP_NETLIST=$$netlist BANK_SPEF=$$spef SDC=$$sdc FLAT_SDC=$$flat_sdc MODE=func CORNER=SS OUT_DIR=$$work/run \
			$(FLAT_STA) scripts/flat_timing.tcl 2>&1); status=$$?; \
		echo "$$output" | grep '^FAIL'; \
		if [ $$status -eq 0 ]; then echo "$$case: flat timing passed a bad input"; exit 1; fi; \
		if ! grep -q "$$expected" <<< "$$output"; then echo "$$case: no '$$expected'"; exit 1; fi; \
		echo "$$case: failed as expected ($$expected)"; \
	done

# the table takes its slack from the functional sessions of flat-timing
BUS_TABLE_DB ?= $(llc_data_DIR)/12_final.odb
bus-table:
	@mkdir -p $(FLAT_DIR)
	env $(llc_data_ENV) DB=$(BUS_TABLE_DB) SLACK_DIR=$(FLAT_DIR) TABLE=$(FLAT_DIR)/bus_table.rst \
		$(OPENROAD_RUN) scripts/bus_table.tcl > $(FLAT_DIR)/bus_table.log 2>&1 || (tail -20 $(FLAT_DIR)/bus_table.log; exit 1)
	cp $(FLAT_DIR)/bus_table.rst doc/bus_table.rst

# measured bank port budgets from the functional sessions of flat-timing
.PHONY: budgets budgets-bad
budgets:
	python3 scripts/budgets.py $(FLAT_DIR) doc/budgets_flat.inc

# a budgets file with a line that does not parse must stop the generator
budgets-bad:
	@mkdir -p $(FLAT_DIR)/bad/budgets/func_SS $(FLAT_DIR)/bad/budgets/func_FF
	@cp tests/cases/budgets_unparsed/budgets.txt $(FLAT_DIR)/bad/budgets/func_SS/budgets.txt
	@cp tests/cases/budgets_unparsed/budgets.txt $(FLAT_DIR)/bad/budgets/func_FF/budgets.txt
	@if python3 scripts/budgets.py $(FLAT_DIR)/bad/budgets $(FLAT_DIR)/bad/budgets.inc; then \
		echo "budgets: passed a line that does not parse"; exit 1; fi; \
	echo "budgets-bad: failed as expected"
