SHELL := /bin/bash
.DEFAULT_GOAL := help

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make test       continuous-integration checks (README)"
	@echo "make model      protocol models (rumur)"
	@echo "make signoff    every level to GDS, then the sign-off command"
