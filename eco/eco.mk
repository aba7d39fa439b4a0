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
	sha256sum $(ECO_SRC)/rtl/*/*.v > $(ECO_DIR)/rtl.sum.new
	if cmp -s $(ECO_DIR)/rtl.sum.new $(ECO_DIR)/rtl.sum; then rm $(ECO_DIR)/rtl.sum.new; else mv $(ECO_DIR)/rtl.sum.new $(ECO_DIR)/rtl.sum; fi
	cp $(ECO_DIR)/src.sum $@

# the patched RTL alone, whose content the synthesis follows
$(ECO_DIR)/rtl.sum: $(ECO_SRC)/applied
	@test -f $@

# Synthesis of the patched RTL, the reference for the equivalence check of
# the ECO database; the top itself is not resynthesized for the layout.
# Registers that synthesis clones take the v1.0 synthesis's names.
# This file is read before mk/flow.mk, so the bank's abstract is named here.
ECO_BANK_ABSTRACT := $(addprefix build/llc_bank/abstract/llc_bank,.lef _SS.lib _TT.lib _FF.lib)
ECO_ENV := BLOCK=llc_data SETUP=flow/llc_data_eco/setup.tcl OUT_DIR=$(ECO_DIR)/synth

$(ECO_DIR)/synth/1_synth.sum: FORCE $(ECO_DIR)/rtl.sum $(ECO_BANK_ABSTRACT) flow/synth.tcl flow/platform.tcl flow/llc_data/setup.tcl flow/llc_data_eco/setup.tcl
	$(call flow_sum)
$(ECO_DIR)/synth/1_synth.v: $(ECO_DIR)/synth/1_synth.sum
	env $(ECO_ENV) yosys -c flow/synth.tcl > $(ECO_DIR)/synth/logs/1_synth.log 2>&1 || (tail -20 $(ECO_DIR)/synth/logs/1_synth.log; exit 1)
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/synth/1_synth.v build/llc_data/1_synth.v flow/clone_names.py
	python3 flow/clone_names.py build/llc_data/1_synth.v $< $@

.PHONY: llc_data_eco-synth
llc_data_eco-synth: $(ECO_DIR)/1_synth.v

# The ECO stage merges eco/log_cells.v into the v1.0 final database and
# routes only what it changed; the finishing and view stages of the top then
# run on its output in the ECO's own folder.
ECO_START := build/llc_data/12_final.odb
ECO_BACKEND_COMMON := flow/platform.tcl flow/common.tcl flow/backend.tcl flow/llc_data/setup.tcl constraints/llc_data.func.sdc $(LLC_BANK_TIMING)
ECO_BACKEND_ENV := BLOCK=llc_data SETUP=flow/llc_data/setup.tcl OUT_DIR=$(ECO_DIR) BANK_VIEWS=build/llc_bank/views

$(ECO_DIR)/11_log.sum: FORCE $(ECO_START) build/llc_data/reports/scan_chains.txt eco/log_cells.v flow/eco_log.tcl flow/clock_tree.tcl $(ECO_BACKEND_COMMON)
	$(call flow_sum)
$(ECO_DIR)/11_log.odb: $(ECO_DIR)/11_log.sum
	env $(ECO_BACKEND_ENV) ECO_IN=$(ECO_START) CHAIN_REPORT=build/llc_data/reports/scan_chains.txt \
		$(OPENROAD_RUN) flow/eco_log.tcl > $(ECO_DIR)/logs/11_log.log 2>&1 || (tail -20 $(ECO_DIR)/logs/11_log.log; exit 1)
$(ECO_DIR)/reports/scan_chains.txt: $(ECO_DIR)/11_log.odb
	@test -f $@

$(ECO_DIR)/12_final.sum: FORCE $(ECO_DIR)/11_log.odb flow/finish.tcl $(ECO_BACKEND_COMMON)
	$(call flow_sum)
$(ECO_DIR)/12_final.odb: $(ECO_DIR)/12_final.sum
	env $(ECO_BACKEND_ENV) ECO_LAST=11_log $(OPENROAD_RUN) flow/finish.tcl > $(ECO_DIR)/logs/12_final.log 2>&1 || (tail -20 $(ECO_DIR)/logs/12_final.log; exit 1)
$(ECO_DIR)/12_final.v $(ECO_DIR)/12_final.spef: $(ECO_DIR)/12_final.odb
	@test -f $@

# layout picture around the added cells (openroad's GUI, offscreen)
$(ECO_DIR)/reports/layout_eco_log.png: $(ECO_DIR)/12_final.odb flow/eco_picture.tcl
	rm -f $@
	env OUT_DIR=$(ECO_DIR) timeout 900 openroad -gui -no_init flow/eco_picture.tcl > $(ECO_DIR)/logs/eco_picture.log 2>&1 || (tail -20 $(ECO_DIR)/logs/eco_picture.log; exit 1)
	test -s $@

$(ECO_DIR)/views.sum: FORCE $(ECO_DIR)/12_final.odb flow/views.tcl flow/block_lef.tcl flow/clock_tree.tcl $(ECO_BACKEND_COMMON)
	$(call flow_sum)
$(ECO_DIR)/views/llc_data.lef: $(ECO_DIR)/views.sum
	$(foreach corner,SS TT FF,env $(ECO_BACKEND_ENV) CORNER=$(corner) $(OPENROAD_RUN) flow/views.tcl > $(ECO_DIR)/logs/views_$(corner).log 2>&1 || (tail -20 $(ECO_DIR)/logs/views_$(corner).log; exit 1);)

.PHONY: llc_data_eco-route llc_data_eco-final llc_data_eco-views
llc_data_eco-route: $(ECO_DIR)/11_log.odb
llc_data_eco-final: $(ECO_DIR)/12_final.odb $(ECO_DIR)/reports/layout_eco_log.png
llc_data_eco-views: $(ECO_DIR)/views/llc_data.lef

# sign-off of the ECO and the project's own checks on its database
.PHONY: signoff-llc_data_eco own-checks-eco scan-flush-llc_data_eco reset-x-eco flat-timing-eco check-targets-eco
signoff-llc_data_eco: signoff-llc_bank $(ECO_DIR)/12_final.odb $(ECO_DIR)/1_synth.v
	signoff run signoff/llc_data_eco.toml -j $(SIGNOFF_CORES)

scan-flush-llc_data_eco: $(ECO_DIR)/12_final.v $(ECO_DIR)/reports/scan_chains.txt build/llc_bank/8_stitch.v
	tclsh scripts/scan_flush.tcl llc_data $(ECO_DIR)/reports/scan_chains.txt $(ECO_DIR)/scan_flush $(ECO_DIR)/12_final.v build/llc_bank/8_stitch.v
scan-flush-llc_data_eco: export FLUSH_SECONDS := 600

reset-x-eco: $(ECO_SRC)/applied
	tclsh scripts/reset_x.tcl $(ECO_DIR)/reset_x $(ECO_SRC)/rtl

# flat timing, bus table and budgets from the ECO database; the documents
# take the ECO's, and the v1.0 run's stay under build/flat
flat-timing-eco: $(ECO_DIR)/12_final.v $(ECO_DIR)/12_final.spef
	$(MAKE) flat-timing bus-table budgets FLAT_DIR=$(ECO_DIR)/flat FLAT_TOP_NETLIST=$(ECO_DIR)/12_final.v \
		FLAT_TOP_SPEF=$(ECO_DIR)/12_final.spef BUS_TABLE_DB=$(ECO_DIR)/12_final.odb

check-targets-eco: $(ECO_DIR)/12_final.odb
	$(MAKE) check-targets TARGETS_TOP_DB=$(ECO_DIR)/12_final.odb

own-checks-eco: own-checks $(ECO_DIR)/12_final.odb
	$(MAKE) scan-flush-llc_data_eco reset-x-eco flat-timing-eco check-targets-eco
