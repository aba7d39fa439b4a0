export FLOW_HOME ?= /opt/orfs/flow
export QT_QPA_PLATFORM := offscreen

FLOW_BUILD := build
FLOW_COMMON := flow/platform.tcl flow/common.tcl
OPENROAD_RUN := openroad -exit -no_init

.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

# A stage reruns only when the content of its inputs changes: each stage has
# a .sum file that is rewritten only when the hashes differ, so its date moves
# only then.
define flow_sum
	@mkdir -p $(@D)/logs $(@D)/reports
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define flow_block

$(1)_DIR := $(FLOW_BUILD)/$(1)
$(1)_SETUP := flow/$(1)/setup.tcl
$(1)_ENV := BLOCK=$(1) SETUP=$$($(1)_SETUP) OUT_DIR=$$($(1)_DIR)
$(1)_SDC := $$(wildcard constraints/$(1).func.sdc)
$(1)_RTL = $$(shell tclsh flow/setup_files.tcl $$($(1)_SETUP) rtl_files) $$(shell tclsh flow/setup_files.tcl $$($(1)_SETUP) rtl_includes)
$(1)_VIEWS = $$(shell tclsh flow/setup_files.tcl $$($(1)_SETUP) block_views)

$$($(1)_DIR)/1_synth.sum: FORCE $$($(1)_RTL) $$($(1)_VIEWS) flow/synth.tcl flow/platform.tcl $$($(1)_SETUP)
	$$(call flow_sum)
$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/1_synth.sum
	env $$($(1)_ENV) yosys -c flow/synth.tcl > $$($(1)_DIR)/logs/1_synth.log 2>&1 || (tail -20 $$($(1)_DIR)/logs/1_synth.log; exit 1)

$$($(1)_DIR)/2_scan.sum: FORCE $$($(1)_DIR)/1_synth.v flow/scan_swap.tcl $(FLOW_COMMON) $$($(1)_SETUP)
	$$(call flow_sum)
$$($(1)_DIR)/2_scan.odb: $$($(1)_DIR)/2_scan.sum
	$$(call flow_stage,$(1),scan_swap,2_scan)

$$($(1)_DIR)/3_floorplan.sum: FORCE $$($(1)_DIR)/2_scan.odb flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/ports.tcl $$($(1)_SDC) $(FLOW_COMMON) $$($(1)_SETUP)
	$$(call flow_sum)
$$($(1)_DIR)/3_floorplan.odb: $$($(1)_DIR)/3_floorplan.sum
	$$(call flow_stage,$(1),floorplan,3_floorplan)

$$($(1)_DIR)/4_pdn.sum: FORCE $$($(1)_DIR)/3_floorplan.odb flow/pdn.tcl $$($(1)_PDN_SCRIPTS) $(FLOW_COMMON) $$($(1)_SETUP)
	$$(call flow_sum)
$$($(1)_DIR)/4_pdn.odb: $$($(1)_DIR)/4_pdn.sum
	$$(call flow_stage,$(1),pdn,4_pdn)

$$($(1)_DIR)/5_taps.sum: FORCE $$($(1)_DIR)/4_pdn.odb flow/taps.tcl $(FLOW_COMMON) $$($(1)_SETUP)
	$$(call flow_sum)
$$($(1)_DIR)/5_taps.odb: $$($(1)_DIR)/5_taps.sum
	$$(call flow_stage,$(1),taps,5_taps)

$$($(1)_DIR)/6_gplace.sum: FORCE $$($(1)_DIR)/5_taps.odb flow/place.tcl $$($(1)_PLACE_SCRIPTS) $$($(1)_SDC) $(FLOW_COMMON) $$($(1)_SETUP)
	$$(call flow_sum)
$$($(1)_DIR)/6_gplace.odb: $$($(1)_DIR)/6_gplace.sum
	$$(call flow_stage,$(1),place,6_gplace)

$$($(1)_DIR)/7_place.sum: FORCE $$($(1)_DIR)/6_gplace.odb flow/resize.tcl $$($(1)_SDC) $(FLOW_COMMON) $$($(1)_SETUP)
	$$(call flow_sum)
$$($(1)_DIR)/7_place.odb: $$($(1)_DIR)/7_place.sum
	$$(call flow_stage,$(1),resize,7_place)

$$($(1)_DIR)/reports/7_place.sum: FORCE $$($(1)_DIR)/7_place.odb flow/report.tcl $$($(1)_SDC) $(FLOW_COMMON) $$($(1)_SETUP)
	$$(call flow_sum)
$$($(1)_DIR)/reports/timing_7_place.txt: $$($(1)_DIR)/reports/7_place.sum
	env $$($(1)_ENV) STAGE=7_place $(OPENROAD_RUN) flow/report.tcl > $$($(1)_DIR)/logs/report_7_place.log 2>&1 || (tail -20 $$($(1)_DIR)/logs/report_7_place.log; exit 1)

# The abstract comes from the clock tree stage, so that the parent sees the
# block's clock latency and the scan outputs have their arcs; the early
# checks in CI take it from placement.
$(1)_ABSTRACT_STAGE ?= 9_cts
$$($(1)_DIR)/abstract.sum: FORCE $$($(1)_DIR)/$$($(1)_ABSTRACT_STAGE).odb flow/abstract.tcl flow/block_lef.tcl flow/clock_tree.tcl $$($(1)_SDC) $(FLOW_COMMON) $$($(1)_SETUP)
	$$(call flow_sum)
$$($(1)_DIR)/abstract/$(1).lef: $$($(1)_DIR)/abstract.sum
	$$(foreach corner,SS TT FF,env $$($(1)_ENV) STAGE=$$($(1)_ABSTRACT_STAGE) CORNER=$$(corner) $(OPENROAD_RUN) flow/abstract.tcl > $$($(1)_DIR)/logs/abstract_$$(corner).log 2>&1 || (tail -20 $$($(1)_DIR)/logs/abstract_$$(corner).log; exit 1);)
$$(addprefix $$($(1)_DIR)/abstract/$(1)_,SS.lib TT.lib FF.lib clock.txt): $$($(1)_DIR)/abstract/$(1).lef
	@test -f $$@

.PHONY: $(1)-synth $(1)-scan $(1)-floorplan $(1)-pdn $(1)-taps $(1)-gplace $(1)-place $(1)-report $(1)-abstract
$(1)-synth: $$($(1)_DIR)/1_synth.v
$(1)-scan: $$($(1)_DIR)/2_scan.odb
$(1)-floorplan: $$($(1)_DIR)/3_floorplan.odb
$(1)-pdn: $$($(1)_DIR)/4_pdn.odb
$(1)-taps: $$($(1)_DIR)/5_taps.odb
$(1)-gplace: $$($(1)_DIR)/6_gplace.odb
$(1)-place: $$($(1)_DIR)/7_place.odb
$(1)-report: $$($(1)_DIR)/reports/timing_7_place.txt
$(1)-abstract: $$($(1)_DIR)/abstract/$(1).lef

endef

define flow_stage
	env $($(1)_ENV) $(OPENROAD_RUN) flow/$(2).tcl > $($(1)_DIR)/logs/$(3).log 2>&1 || (tail -20 $($(1)_DIR)/logs/$(3).log; exit 1)
endef

# scripts that a stage of one block sources besides its own
llc_bank_PDN_SCRIPTS := flow/row_end_straps.tcl
llc_data_PDN_SCRIPTS := flow/row_end_straps.tcl
llc_data_PLACE_SCRIPTS := flow/lane_repeaters.tcl

$(eval $(call flow_block,llc_bank))
$(eval $(call flow_block,llc_data))

# continuous integration: the bank through global placement, with the
# constraint, macro and supply checks of each stage
.PHONY: ci-flow check-floorplan check-floorplan-bad
ci-flow: llc_bank-gplace check-floorplan

CHECK_DB ?= $(llc_bank_DIR)/6_gplace.odb
check-floorplan: $(CHECK_DB)
	env BLOCK=llc_bank SETUP=$(llc_bank_SETUP) OUT_DIR=$(llc_bank_DIR) DB=$(CHECK_DB) \
		$(OPENROAD_RUN) scripts/check_floorplan.tcl

# A setup whose floorplan differs from the database must fail the check, with
# the text in the case's expected file: block, database and case setups.
define floorplan_cases
	$(if $(3),,$(error no floorplan cases for $(1)))
	@for case in $(3); do \
		expected=$$(cat $$(dirname $$case)/expected); \
		output=$$(env BLOCK=$(1) SETUP=$$case OUT_DIR=$($(1)_DIR) DB=$(2) \
			$(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1); status=$$?; \
		if [ $$status -eq 0 ]; then echo "$$case: the check passed a bad floorplan"; exit 1; fi; \
		if ! grep -q "$$expected" <<< "$$output"; then echo "$$output" | tail -5; echo "$$case: no '$$expected'"; exit 1; fi; \
		echo "$$case: failed as expected ($$expected)"; \
	done
endef

check-floorplan-bad: $(CHECK_DB)
	$(call floorplan_cases,llc_bank,$(CHECK_DB),$(filter-out tests/cases/floorplan_top_%,$(wildcard tests/cases/floorplan_*/setup.tcl)))

# the top's floorplan, bays and bank pins, outside CI
.PHONY: check-floorplan-llc_data check-floorplan-llc_data-bad
CHECK_TOP_DB ?= $(llc_data_DIR)/6_gplace.odb
check-floorplan-llc_data: $(CHECK_TOP_DB)
	env BLOCK=llc_data SETUP=$(llc_data_SETUP) OUT_DIR=$(llc_data_DIR) DB=$(CHECK_TOP_DB) \
		$(OPENROAD_RUN) scripts/check_floorplan.tcl

check-floorplan-llc_data-bad: $(CHECK_TOP_DB)
	$(call floorplan_cases,llc_data,$(CHECK_TOP_DB),$(wildcard tests/cases/floorplan_top_*/setup.tcl))
