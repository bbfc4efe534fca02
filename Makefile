# Sneezewort-PSC block build

SHELL := /bin/bash
.DEFAULT_GOAL := help

export PYTHON ?= python3
SIGNOFF ?= signoff

include model/model.mk
include tb/bench.mk
include flow/flow.mk
include scripts/checks.mk

.PHONY: help ci signoff-quick signoff own-checks

help:
	@echo "make ci          checks run on every landing"
	@echo "make signoff     full rebuild to GDS, sign-off and the own checks"
	@echo "make views       hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC"

# Landing checks
ci: model-test cases-check
	$(SIGNOFF) run signoff/psc.toml --only lock,design,bench,coverage,mutants
	$(MAKE) place
	$(MAKE) check-place
	$(SIGNOFF) run signoff/psc.toml --early $(PLACED_ODB)
	$(MAKE) check-floorplan

signoff-quick:
	$(SIGNOFF) run signoff/psc.toml --only lock,design,bench

# Full rebuild to GDS, the sign-off command on the whole design, and the
# project's own checks on the final database. Both run, whatever the first gives.
# RECORD=1 writes the run's figures to runs/signoff.csv, for a release.
signoff: finish
	@status=0; \
	scripts/own_checks.sh || status=1; \
	$(SIGNOFF) run signoff/psc.toml $(if $(RECORD),--record) || status=1; \
	exit $$status

own-checks:
	scripts/own_checks.sh
