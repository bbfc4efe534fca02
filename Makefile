# Sneezewort-PSC block build

SHELL := /bin/bash
.DEFAULT_GOAL := help

export PYTHON ?= python3
SIGNOFF ?= signoff

include model/model.mk
include tb/bench.mk
include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk

.PHONY: help ci signoff-quick signoff own-checks

help:
	@echo "make ci          checks run on every landing"
	@echo "make signoff     full rebuild to GDS, sign-off and the own checks"
	@echo "make views       hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC"

# Landing checks. The sign-off command's RTL groups run beside the flow to
# placement and its gates, in a folder of their own; both run to the end
# whatever the other gives, and the RTL groups' log follows.
ci: model-test cases-check
	@mkdir -p build/ci; status=0; \
	$(SIGNOFF) run signoff/psc.toml -j 6 --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci-rtl > build/ci/rtl.log 2>&1 & rtl=$$!; \
	{ $(MAKE) place && $(MAKE) check-place && \
	  $(SIGNOFF) run signoff/psc.toml --early $(PLACED_ODB) && \
	  $(MAKE) check-floorplan; } || status=1; \
	wait $$rtl || status=1; \
	echo "== sign-off RTL groups"; cat build/ci/rtl.log; \
	exit $$status

signoff-quick:
	$(SIGNOFF) run signoff/psc.toml --only lock,design,bench

# Full rebuild to GDS and the hand-off views, the sign-off command on the
# whole design, and the project's own checks on the final database, side by
# side; both run to the end whatever the other gives. The views come first, so
# that sign-off compares the committed ones with them.
# RECORD=1 writes the run's figures to runs/signoff.csv, and RELEASE=1 applies
# the release bars, under which no pending item may stand.
signoff: finish
	$(MAKE) --no-print-directory -j 5 views
	@mkdir -p build/checks; status=0; \
	scripts/own_checks.sh > build/checks/own_checks.txt 2>&1 & own=$$!; \
	$(SIGNOFF) run signoff/psc.toml -j 10 $(if $(RECORD),--record) $(if $(RELEASE),--release) || status=1; \
	wait $$own || status=1; \
	cat build/checks/own_checks.txt; \
	exit $$status

own-checks:
	scripts/own_checks.sh
