# clock tree to hand-off views, from each level's stitched database

# This file is read before mk/flow.mk, so names and prerequisites are spelled
# out here and only the recipes use that file's variables.
define backend_block

$(1)_BACKEND_ENV := BLOCK=$(1) SETUP=flow/$(1)/setup.tcl OUT_DIR=build/$(1)
$(1)_BACKEND_COMMON := flow/platform.tcl flow/common.tcl flow/backend.tcl flow/$(1)/setup.tcl constraints/$(1).func.sdc $(3)

build/$(1)/9_cts.sum: FORCE $(2) flow/cts.tcl $$($(1)_BACKEND_COMMON)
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

build/$(1)/11_eco.sum: FORCE build/$(1)/11_droute.odb flow/eco.tcl $$($(1)_BACKEND_COMMON) $(4)
	$$(call flow_sum)
build/$(1)/11_eco.odb: build/$(1)/11_eco.sum
	$$(call backend_stage,$(1),eco,11_eco)

build/$(1)/12_final.sum: FORCE build/$(1)/11_eco.odb flow/finish.tcl $$($(1)_BACKEND_COMMON) $(4)
	$$(call flow_sum)
build/$(1)/12_final.odb: build/$(1)/12_final.sum
	$$(call backend_stage,$(1),finish,12_final)

build/$(1)/views.sum: FORCE build/$(1)/12_final.odb flow/views.tcl $$($(1)_BACKEND_COMMON) $(4)
	$$(call flow_sum)
build/$(1)/views/$(1).lef: build/$(1)/views.sum
	$$(foreach corner,SS TT FF,$$(call backend_stage,$(1),views,views_$$(corner),CORNER=$$(corner));)

.PHONY: $(1)-cts $(1)-groute $(1)-route $(1)-eco $(1)-final $(1)-views
$(1)-cts: build/$(1)/9_cts.odb
$(1)-groute: build/$(1)/10_groute.odb
$(1)-route: build/$(1)/11_droute.odb
$(1)-eco: build/$(1)/11_eco.odb
$(1)-final: build/$(1)/12_final.odb
$(1)-views: build/$(1)/views/$(1).lef

endef

define backend_stage
	env $($(1)_BACKEND_ENV) $(4) $(OPENROAD_RUN) flow/$(2).tcl > build/$(1)/logs/$(3).log 2>&1 || (tail -20 build/$(1)/logs/$(3).log; exit 1)
endef

# The top's tree and routes follow the bank's abstract; its ECO, GDS and
# views follow the bank's timing views and layout too, so that a bank
# closed by ECO reruns only those stages of the top.
LLC_BANK_TIMING := $(addprefix build/llc_bank/views/llc_bank,_SS.lib _TT.lib _FF.lib .gds)
$(LLC_BANK_TIMING): build/llc_bank/views/llc_bank.lef
	@test -f $@

$(eval $(call backend_block,llc_bank,build/llc_bank/8_stitch.odb))
$(eval $(call backend_block,llc_data,build/llc_data/8_stitch.odb,build/llc_bank/views/llc_bank.lef,$(LLC_BANK_TIMING)))

# supply sources of the top at its bumps, for the sign-off command
.PHONY: bumps
bumps: build/llc_data/4_pdn.odb
	env $(llc_data_BACKEND_ENV) DB=$< BUMPS=signoff/llc_data.bumps.toml $(OPENROAD_RUN) scripts/bump_sources.tcl
