# clock tree to hand-off views; the bank starts from its stitched database
BACKEND_INPUT ?= build/llc_bank/8_stitch.odb

# This file is read before mk/flow.mk, so names and prerequisites are spelled
# out here and only the recipes use that file's variables.
define backend_block

$(1)_BACKEND_ENV := BLOCK=$(1) SETUP=flow/$(1)/setup.tcl OUT_DIR=build/$(1)
$(1)_BACKEND_COMMON := flow/platform.tcl flow/common.tcl flow/$(1)/setup.tcl constraints/$(1).func.sdc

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

build/$(1)/12_final.sum: FORCE build/$(1)/11_droute.odb flow/finish.tcl $$($(1)_BACKEND_COMMON)
	$$(call flow_sum)
build/$(1)/12_final.odb: build/$(1)/12_final.sum
	$$(call backend_stage,$(1),finish,12_final)

build/$(1)/views.sum: FORCE build/$(1)/12_final.odb flow/views.tcl $$($(1)_BACKEND_COMMON)
	$$(call flow_sum)
build/$(1)/views/$(1).lef: build/$(1)/views.sum
	$$(foreach corner,SS TT FF,$$(call backend_stage,$(1),views,views_$$(corner),CORNER=$$(corner));)

.PHONY: $(1)-cts $(1)-groute $(1)-route $(1)-final $(1)-views
$(1)-cts: build/$(1)/9_cts.odb
$(1)-groute: build/$(1)/10_groute.odb
$(1)-route: build/$(1)/11_droute.odb
$(1)-final: build/$(1)/12_final.odb
$(1)-views: build/$(1)/views/$(1).lef

endef

define backend_stage
	env $($(1)_BACKEND_ENV) $(4) $(OPENROAD_RUN) flow/$(2).tcl > build/$(1)/logs/$(3).log 2>&1 || (tail -20 build/$(1)/logs/$(3).log; exit 1)
endef

$(eval $(call backend_block,llc_bank,$(BACKEND_INPUT)))
