# clock tree to hand-off views, from each level's stitched database

# This file is read before mk/flow.mk, so names and prerequisites are spelled
# out here and only the recipes use that file's variables.
define backend_block

$(1)_BACKEND_ENV := BLOCK=$(1) SETUP=flow/$(1)/setup.tcl OUT_DIR=build/$(1)
$(1)_BACKEND_COMMON := flow/platform.tcl flow/common.tcl flow/backend.tcl flow/$(1)/setup.tcl constraints/$(1).func.sdc $(3)

build/$(1)/9_cts.sum: FORCE $(2) flow/cts.tcl flow/clock_tree.tcl flow/block_clock.tcl $$($(1)_BACKEND_COMMON)
	$$(call flow_sum)
build/$(1)/9_cts.odb: build/$(1)/9_cts.sum
	$$(call backend_stage,$(1),cts,9_cts,INPUT=$(2))

build/$(1)/10_groute.sum: FORCE build/$(1)/9_cts.odb flow/groute.tcl $$($(1)_BACKEND_COMMON)
	$$(call flow_sum)
build/$(1)/10_groute.odb: build/$(1)/10_groute.sum
	$$(call backend_stage,$(1),groute,10_groute)

build/$(1)/11_droute.sum: FORCE build/$(1)/10_groute.odb flow/droute.tcl $$($(1)_BACKEND_COMMON)
	$$(call flow_sum)
build/$(1)/11_droute.odb: build/$(1)/11_droute.sum
	$$(call backend_stage,$(1),droute,11_droute)

$(foreach round,$(5),$(call eco_round,$(1),$(word 1,$(subst :, ,$(round))),$(word 2,$(subst :, ,$(round))),$(4),$(or $(word 3,$(subst :, ,$(round))),eco)))
$(1)_ECO_LAST := $(lastword 11_droute $(foreach round,$(5),$(word 2,$(subst :, ,$(round)))))
build/$(1)/12_final.sum: FORCE build/$(1)/$$($(1)_ECO_LAST).odb flow/finish.tcl $$($(1)_BACKEND_COMMON) $(4)
	$$(call flow_sum)
build/$(1)/12_final.odb: build/$(1)/12_final.sum
	$$(call backend_stage,$(1),finish,12_final,ECO_LAST=$$($(1)_ECO_LAST) $$($(1)_LATE_ENV))

build/$(1)/views.sum: FORCE build/$(1)/12_final.odb flow/views.tcl flow/block_lef.tcl flow/clock_tree.tcl $$($(1)_BACKEND_COMMON) $(4)
	$$(call flow_sum)
build/$(1)/views/$(1).lef: build/$(1)/views.sum
	$$(foreach corner,SS TT FF,$$(call backend_stage,$(1),views,views_$$(corner),CORNER=$$(corner) $$($(1)_LATE_ENV));)

.PHONY: $(1)-cts $(1)-groute $(1)-route $(1)-eco $(1)-final $(1)-views
$(1)-cts: build/$(1)/9_cts.odb
$(1)-groute: build/$(1)/10_groute.odb
$(1)-route: build/$(1)/11_droute.odb
$(1)-eco: $(foreach round,$(5),build/$(1)/$(word 2,$(subst :, ,$(round))).odb)
$(1)-final: build/$(1)/12_final.odb
$(1)-views: build/$(1)/views/$(1).lef

endef

# one ECO round of block $(1): from stage $(2) to stage $(3), by flow/$(5).tcl;
# $(5)_LOADER names the file that loads its routed database, if it is not
# the script itself, and $(5)_DEPS what else it reads. The loader stands
# ahead of clock_tree.tcl because a stage's sum lists its inputs in order.
define eco_round
build/$(1)/$(3).sum: FORCE build/$(1)/$(2).odb flow/$(5).tcl $$($(5)_LOADER) flow/clock_tree.tcl $$($(5)_DEPS) $$($(1)_BACKEND_COMMON) $(4)
	$$(call flow_sum)
build/$(1)/$(3).odb: build/$(1)/$(3).sum
	$$(call backend_stage,$(1),$(5),$(3),ECO_IN=$(2) ECO_OUT=$(3) $$($(1)_LATE_ENV))

endef

define backend_stage
	env $($(1)_BACKEND_ENV) $(4) $(OPENROAD_RUN) flow/$(2).tcl > build/$(1)/logs/$(3).log 2>&1 || (tail -20 build/$(1)/logs/$(3).log; exit 1)
endef

# The top's tree and routes follow the bank's abstract, taken at its clock
# tree; its ECO, GDS and views read the routed bank's views instead, so that
# a bank closed by ECO reruns only those stages of the top.
LLC_BANK_ABSTRACT := $(addprefix build/llc_bank/abstract/llc_bank,.lef _SS.lib _TT.lib _FF.lib _clock.txt)
LLC_BANK_TIMING := $(addprefix build/llc_bank/views/llc_bank,.lef _SS.lib _TT.lib _FF.lib .gds _clock.txt)
$(filter-out %.lef,$(LLC_BANK_TIMING)): build/llc_bank/views/llc_bank.lef
	@test -f $@
llc_data_LATE_ENV := BANK_VIEWS=build/llc_bank/views

# ECO rounds of each level (input:output, and the script if not eco); the
# GDS stage reads the last one's output. The bank takes further rounds on the
# previous one's extracted wires, because each reroute moves neighbouring
# wires, which its estimate does not see: on the rebuilt bank the second
# round's estimate of +15.6 ps setup and +10.1 ps hold came out at -6.2 and
# -13.4 ps routed. The SLVT swap after the last round reroutes nothing, nor
# does the top's clock alignment of the banks ahead of it, nor the top's
# clock flavour swap for hold after it. The top's banks
# get their delay buffers counted again on the routed wires before its ECO
# round, which routes the changed clock nets with the rest.
eco_LOADER := flow/eco_common.tcl
eco_vt_LOADER := flow/eco_common.tcl
clock_repeater_LOADER := flow/eco_common.tcl
clock_hold_LOADER := flow/eco_common.tcl
block_delays_DEPS := flow/block_clock.tcl
clock_align_DEPS := flow/block_clock.tcl
$(eval $(call backend_block,llc_bank,build/llc_bank/8_stitch.odb,,,11_droute:11_eco 11_eco:11_eco2 11_eco2:11_eco3 11_eco3:11_repeat:clock_repeater 11_repeat:11_eco4:eco_vt))
$(eval $(call backend_block,llc_data,build/llc_data/8_stitch.odb,$(LLC_BANK_ABSTRACT),$(LLC_BANK_TIMING),11_droute:11_blocks:block_delays 11_blocks:11_eco 11_eco:11_repeat:clock_repeater 11_repeat:11_align:clock_align 11_align:11_eco2:eco_vt 11_eco2:11_hold:clock_hold))

# supply sources of the top at its bumps, for the sign-off command
.PHONY: bumps
bumps: build/llc_data/4_pdn.odb
	env $(llc_data_BACKEND_ENV) DB=$< BUMPS=signoff/llc_data.bumps.toml $(OPENROAD_RUN) scripts/bump_sources.tcl
