# every level to GDS, then the sign-off command and the project's own
# checks; make -k runs them all whatever fails first
SIGNOFF_CORES := 12

.PHONY: signoff signoff-llc_bank signoff-llc_data own-checks
signoff: signoff-llc_data own-checks

# the top's levels check reads the bank's run under build/signoff
signoff-llc_bank: llc_bank-views
	signoff run signoff/llc_bank.toml -j $(SIGNOFF_CORES)

signoff-llc_data: signoff-llc_bank llc_data-final
	signoff run signoff/llc_data.toml -j $(SIGNOFF_CORES)

own-checks: llc_bank-final llc_data-final
	$(MAKE) scan-flush-llc_bank scan-flush-llc_data scan-flush-bad reset-x reset-x-bad \
		flat-timing flat-timing-bad bus-table check-targets check-targets-bad \
		check-floorplan-llc_data check-floorplan-llc_data-bad bench-depth bench-depth-bad
