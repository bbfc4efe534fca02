# Sneezewort-PSC block build

SHELL := /bin/bash
.DEFAULT_GOAL := help

export PYTHON ?= python3
SIGNOFF ?= signoff

include model/model.mk
include tb/bench.mk
include flow/flow.mk
include scripts/checks.mk

.PHONY: help ci signoff-quick signoff

help:
	@echo "make ci          checks run on every landing"
	@echo "make signoff     full rebuild to GDS and sign-off"

# Landing checks
ci: model-test cases-check
	$(SIGNOFF) run signoff/psc.toml --only lock,design,bench,coverage,mutants
	$(MAKE) place
	$(MAKE) check-place
	$(SIGNOFF) run signoff/psc.toml --early $(PLACED_ODB)
	$(MAKE) check-floorplan

signoff-quick:
	$(SIGNOFF) run signoff/psc.toml --only lock,design,bench

signoff: finish
	$(SIGNOFF) run signoff/psc.toml
