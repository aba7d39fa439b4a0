# Hand-off views of each level, with a manifest, under build/handoff. The
# SPEF of each corner is the sign-off command's extraction, so the sign-off
# run of that level comes first (make signoff).
HANDOFF_DIR := build/handoff

.PHONY: handoff handoff-bad
handoff: llc_bank-views llc_data-views
	python3 scripts/handoff.py llc_bank build/llc_bank/views build/signoff/llc_bank $(HANDOFF_DIR)/llc_bank
	python3 scripts/handoff.py llc_data build/llc_data/views build/signoff/llc_data $(HANDOFF_DIR)/llc_data

# the packager must stop on a missing view
handoff-bad:
	@if python3 scripts/handoff.py llc_bank tests/cases/handoff_missing tests/cases/handoff_missing $(HANDOFF_DIR)/bad 2>&1; then \
		echo "handoff: passed with every view missing"; exit 1; fi; \
	echo "handoff-bad: failed as expected"
