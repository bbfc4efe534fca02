# Project checks that the sign-off command does not make


CHECK_DIR := build/checks
override CHECK_CORES := 4
CHECK_OPENROAD = openroad -no_init -no_splash -threads $(CHECK_CORES) -exit
# Tool notes go to the log only.
CHECK_QUIET = grep -v '^\[\(INFO\|WARNING\)'

.PHONY: onecycle-paths slvt-share scan-shift clock-report

# One-cycle paths, setup and hold at SS, TT and FF, one session a corner.
# SPEF names the parasitics (one set of rules serves every corner).
onecycle-paths:
	@mkdir -p $(CHECK_DIR)
	@set -o pipefail; status=0; \
	for corner in SS TT FF; do \
	  CHECK_DB=$(or $(DB),build/psc/place.odb) CHECK_CORNER=$$corner CHECK_SPEF=$(SPEF) \
	    $(CHECK_OPENROAD) scripts/onecycle_paths.tcl 2>&1 | tee $(CHECK_DIR)/onecycle_$$corner.log | $(CHECK_QUIET) || status=1; \
	done; \
	exit $$status

# SLVT share of the standard cells
slvt-share:
	@mkdir -p $(CHECK_DIR)
	@set -o pipefail; \
	CHECK_DB=$(or $(DB),build/psc/place.odb) \
	  $(CHECK_OPENROAD) scripts/slvt_share.tcl 2>&1 | tee $(CHECK_DIR)/slvt_share.log | $(CHECK_QUIET)

# Scan shift through all chains, on NETLIST or on a netlist written from DB
scan-shift:
	@mkdir -p $(CHECK_DIR)/scan
	@if [ -z "$(NETLIST)" ]; then \
	  rm -f $(CHECK_DIR)/scan/netlist.v; \
	  echo 'read_db $(or $(DB),build/psc/place.odb); write_verilog $(CHECK_DIR)/scan/netlist.v' \
	    | openroad -no_init -no_splash -threads 1 > $(CHECK_DIR)/scan/netlist.log 2>&1; \
	fi
	scripts/scan_shift.sh $(or $(NETLIST),$(CHECK_DIR)/scan/netlist.v)

# Clock insertion at flops and SRAMs at SS and FF, one session a corner
clock-report:
	@mkdir -p $(CHECK_DIR)
	@set -o pipefail; status=0; \
	CHECK_DB=$(or $(DB),build/psc/cts.odb) CHECK_CORNER=SS CHECK_SPEF=$(SPEF) \
	  $(CHECK_OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(CHECK_DIR)/clock_ss.log | $(CHECK_QUIET) || status=1; \
	CHECK_DB=$(or $(DB),build/psc/cts.odb) CHECK_CORNER=FF CHECK_SPEF=$(SPEF) \
	  $(CHECK_OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(CHECK_DIR)/clock_ff.log | $(CHECK_QUIET) || status=1; \
	exit $$status
