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
include fast/fast.mk

.PHONY: help ci signoff-quick signoff own-checks

help:
	@echo "make ci          checks run on every landing"
	@echo "make signoff     full rebuild of releases 1.0, 1.1 and 1.2 to GDS, sign-off and the own checks"
	@echo "make views       hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC"

# Landing checks. The sign-off command's RTL groups of release 1.0, the ECO's
# lock, design and bench, and the speed grade's lock and design, run beside the
# flows of release 1.0 and of the grade to placement and their gates, each in a
# folder of its own; every part runs to the end whatever the others give, and
# the logs follow.
ci: model-test cases-check black-rtl fast-rtl
	@mkdir -p build/ci; status=0; \
	{ $(SIGNOFF) run signoff/psc.toml -j 4 --only lock,design,bench,coverage,mutants \
	    --out build/signoff/ci-rtl; first=$$?; \
	  $(SIGNOFF) run signoff/psc_black.toml -j 4 --only lock,design,bench \
	    --out build/signoff/ci-black; second=$$?; \
	  $(SIGNOFF) run signoff/psc_fast.toml -j 4 --only lock,design \
	    --out build/signoff/ci-fast || exit 1; [ $$first -eq 0 ] && [ $$second -eq 0 ]; } > build/ci/rtl.log 2>&1 & rtl=$$!; \
	{ $(MAKE) fast-place && \
	  $(SIGNOFF) run signoff/psc_fast.toml --early $(FAST_DIR)/place.odb --out build/signoff/ci-fast-early && \
	  $(MAKE) fast-check-floorplan; } > build/ci/fast.log 2>&1 & fast=$$!; \
	{ $(MAKE) place && $(MAKE) check-place && \
	  $(SIGNOFF) run signoff/psc.toml --early $(PLACED_ODB) && \
	  $(MAKE) check-floorplan; } || status=1; \
	wait $$fast || status=1; \
	wait $$rtl || status=1; \
	echo "== speed grade to placement"; cat build/ci/fast.log; \
	echo "== sign-off RTL groups"; cat build/ci/rtl.log; \
	exit $$status

signoff-quick:
	$(SIGNOFF) run signoff/psc.toml --only lock,design,bench

# Full rebuild to GDS and the hand-off views of release 1.0, its ECO (release
# 1.1) and the speed grade (release 1.2), the sign-off command on all three and
# the project's own checks on every final database. Only one detailed route
# runs at a time (about 25 GB each): release 1.0's, then the ECO's, then the
# grade's, whose stages up to global route run beside release 1.0's. Every part
# runs to the end whatever the others give. The views come first, so that
# sign-off compares the committed ones with them.
# RECORD=1 writes the runs' figures to runs/signoff.csv, and RELEASE=1 applies
# the release bars, under which no pending item may stand. The sign-off command
# refuses the two together (a release compares its figures with the record), so
# make stops at once rather than after the build.
SIGNOFF_FLAGS = $(if $(RECORD),--record) $(if $(RELEASE),--release)
ifneq ($(and $(RECORD),$(RELEASE)),)
$(error RECORD=1 and RELEASE=1 cannot be given together: the sign-off command compares a release with the record, which a run of its own writes)
endif

signoff:
	@mkdir -p build/checks; status=0; \
	$(MAKE) --no-print-directory fast-grt > build/checks/fast_grt.txt 2>&1 & fast_grt=$$!; \
	$(MAKE) --no-print-directory finish || status=1; \
	$(MAKE) --no-print-directory -j 5 views || status=1; \
	scripts/own_checks.sh > build/checks/own_checks.txt 2>&1 & own=$$!; \
	$(SIGNOFF) run signoff/psc.toml -j 6 $(SIGNOFF_FLAGS) > build/checks/signoff_psc.txt 2>&1 & release=$$!; \
	wait $$fast_grt || status=1; \
	$(MAKE) --no-print-directory black-finish black-views > build/checks/black_build.txt 2>&1 || status=1; \
	$(SIGNOFF) run signoff/psc_black.toml -j 6 $(SIGNOFF_FLAGS) > build/checks/signoff_psc_black.txt 2>&1 & black=$$!; \
	$(MAKE) --no-print-directory fast-finish fast-views > build/checks/fast_build.txt 2>&1 || status=1; \
	wait $$own || status=1; \
	{ status=0; \
	  $(MAKE) --no-print-directory black-own-checks > build/checks/black_own_checks.txt 2>&1 || status=1; \
	  $(MAKE) --no-print-directory fast-own-checks > build/checks/fast_own_checks.txt 2>&1 || status=1; \
	  exit $$status; } & owns=$$!; \
	$(SIGNOFF) run signoff/psc_fast.toml -j 8 $(SIGNOFF_FLAGS) > build/checks/signoff_psc_fast.txt 2>&1 || status=1; \
	wait $$release || status=1; wait $$black || status=1; wait $$owns || status=1; \
	tail -n 3 build/checks/black_build.txt build/checks/fast_build.txt; \
	for log in signoff_psc own_checks signoff_psc_black black_own_checks signoff_psc_fast fast_own_checks; do \
	  echo "== $$log"; cat build/checks/$$log.txt 2>/dev/null; done; \
	exit $$status

own-checks:
	scripts/own_checks.sh
