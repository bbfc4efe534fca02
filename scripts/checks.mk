# Project checks that the sign-off command does not make


CHECK_DIR := build/checks
override CHECK_CORES := 4
CHECK_OPENROAD = openroad -no_init -no_splash -threads $(CHECK_CORES) -exit
# Tool notes go to the log only.
CHECK_QUIET = grep -v '^\[\(INFO\|WARNING\)'

.PHONY: onecycle-paths slvt-share scan-shift clock-report compare-views integration-figures sram-hold

# Function-mode constraints and clock period of the grade under check
SDC = constraints/func.sdc
PERIOD_NS = 0.941

# One-cycle paths, setup and hold at SS, TT and FF, one session a corner.
# SPEF names the parasitics (one set of rules serves every corner).
onecycle-paths:
	@mkdir -p $(CHECK_DIR)
	@set -o pipefail; status=0; \
	for corner in SS TT FF; do \
	  CHECK_DB=$(or $(DB),build/psc/place.odb) CHECK_CORNER=$$corner CHECK_SPEF=$(SPEF) CHECK_SDC="$(SDC)" \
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
	CHECK_DB=$(or $(DB),build/psc/cts.odb) CHECK_CORNER=SS CHECK_SPEF=$(SPEF) CHECK_SDC="$(SDC)" $(if $(PORT_LIMIT_PS),CHECK_PORT_LIMIT_PS=$(PORT_LIMIT_PS)) \
	  $(CHECK_OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(CHECK_DIR)/clock_ss.log | $(CHECK_QUIET) || status=1; \
	CHECK_DB=$(or $(DB),build/psc/cts.odb) CHECK_CORNER=FF CHECK_SPEF=$(SPEF) CHECK_SDC="$(SDC)" $(if $(PORT_LIMIT_PS),CHECK_PORT_LIMIT_PS=$(PORT_LIMIT_PS)) \
	  $(CHECK_OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(CHECK_DIR)/clock_ff.log | $(CHECK_QUIET) || status=1; \
	exit $$status

# Worst hold and setup at the SRAM inputs at FF on DB with SPEF, once with the
# view's checks and once with them derated by SRAM_CHECK_DERATE (a report for
# the run records; runs/sram-check.rst gives its use).
SRAM_CHECK_DERATE = 1.10
sram-hold:
	@mkdir -p $(CHECK_DIR)
	@set -o pipefail; status=0; \
	for derate in "" $(SRAM_CHECK_DERATE); do \
	  CHECK_DB=$(or $(DB),build/psc/final.odb) CHECK_CORNER=FF CHECK_SPEF=$(or $(SPEF),build/psc/final.spef) \
	    CHECK_SDC="$(SDC)" CHECK_CHECK_DERATE=$$derate \
	    $(CHECK_OPENROAD) scripts/sram_hold.tcl 2>&1 | tee $(CHECK_DIR)/sram_hold$${derate:+_$$derate}.log | $(CHECK_QUIET) || status=1; \
	done; \
	exit $$status

# Hand-off views read back against the final database: the abstract, each
# mode's constraints alone, and each Liberty view at its own corner. LEF names
# another abstract to compare (tests/cases/psc_pin_moved.lef must fail).
COMPARE_SESSIONS = abstract constraints:func constraints:shift \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),timing:$(mode):$(corner)))
COMPARE_OPENROAD = openroad -no_init -no_splash -threads 2 -exit scripts/compare_views.tcl

compare-views:
	@mkdir -p $(VIEW_DIR)/compare
	@set -o pipefail; { status=0; \
	for session in $(COMPARE_SESSIONS); do \
	  IFS=: read part mode corner <<< "$$session"; \
	  COMPARE_PART=$$part COMPARE_MODE=$$mode COMPARE_CORNER=$$corner COMPARE_LEF=$(LEF) \
	  COMPARE_DB=$(or $(DB),build/psc/final.odb) COMPARE_VIEWS=$(VIEW_DIR) COMPARE_PERIOD_NS=$(PERIOD_NS) \
	    $(COMPARE_OPENROAD) 2>&1 | tee $(VIEW_DIR)/compare/$${session//:/_}.log | $(CHECK_QUIET) || status=1; \
	  echo; \
	done; exit $$status; } | tee $(VIEW_DIR)/compare.txt

# Figures of the integration notes at SS, TT and FF, from the final database,
# its SPEF, the hand-off views and the sign-off reports
FIGURES_DIR = build/integration
integration-figures:
	@mkdir -p $(FIGURES_DIR)
	@set -o pipefail; { status=0; \
	for corner in SS TT FF; do \
	  FIGURES_CORNER=$$corner FIGURES_DB=$(or $(DB),build/psc/final.odb) FIGURES_SPEF=$(or $(SPEF),$(VIEW_DIR)/psc.spef) \
	  FIGURES_VIEWS=$(VIEW_DIR) FIGURES_SDC=$(SDC) FIGURES_SIGNOFF=$(or $(SIGNOFF_DIR),build/signoff/psc) \
	    openroad -no_init -no_splash -threads 2 -exit scripts/integration_figures.tcl 2>&1 \
	    | tee $(FIGURES_DIR)/$$corner.log | $(CHECK_QUIET) || status=1; \
	done; exit $$status; } | tee $(FIGURES_DIR)/figures.txt

# The bench period of pixel-rate, whose rule stands in tb/bench.mk
pixel-rate: export PIXEL_RATE_PERIOD_NS = $(PERIOD_NS)
