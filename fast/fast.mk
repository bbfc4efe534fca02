# Release 1.2: the 1.2 GHz speed grade, hardened anew from release 1.1's RTL

# The grade runs release 1.0's stage rules again with its own design file,
# settings and constraints, so its floorplan, pins and grid come from the same
# scripts while release 1.0's databases are left alone.
FAST_DIR = build/fast
FAST_PATCHES = eco/rtl.patch
FAST_SOURCES = $(wildcard rtl/*.v) $(FAST_PATCHES)
FAST_VIEW_DIR = $(FAST_DIR)/views
FAST_MAKE = $(MAKE) --no-print-directory BLOCK_DIR=$(FAST_DIR) ORFS_HOME=$(FAST_DIR)/flow \
	VIEW_DIR=$(FAST_VIEW_DIR) DESIGN_FILE=fast/design.json FLOW_CONFIG=fast/config.mk \
	FLOW_CONFIG_FILES="flow/config.mk fast/config.mk" FLOW_SDC=constraints/fast/func.sdc \
	MODE_SDC_shift=constraints/fast/shift.sdc FINISH_FROM=hold

.PHONY: fast-rtl fast-synth fast-floorplan fast-place fast-cts fast-grt fast-route fast-eco fast-hold-place fast-hold fast-finish \
	fast-check-place fast-check-floorplan fast-early fast-report fast-images fast-views fast-update-views \
	fast-abstract fast-own-checks fast-equiv

# The grade's copy of the RTL: release 1.0's rtl/ with the ECO's patch, then
# the grade's own patches
fast-rtl: $(FAST_DIR)/source.key

$(FAST_DIR)/source.key: stage_inputs
	@mkdir -p $(@D)
	@sha256sum $(FAST_SOURCES) | sha256sum > $@.new
	@if cmp -s $@.new $@ && [ -d $(FAST_DIR)/rtl ]; then rm $@.new; else \
	  rm -rf $(FAST_DIR)/rtl && cp -r rtl $(FAST_DIR)/ && \
	  for patch in $(FAST_PATCHES); do patch -s -p1 -d $(FAST_DIR) < $$patch || exit 1; done && \
	  mv $@.new $@; fi

# Stages, each saved under build/fast and run again only when the content of
# its inputs changes, as release 1.0's are
fast-synth fast-floorplan fast-place fast-cts fast-grt fast-route fast-eco fast-hold-place fast-hold fast-finish: fast-rtl
	$(FAST_MAKE) $(patsubst fast-%,%,$@)

fast-check-place fast-check-floorplan: fast-rtl
	$(FAST_MAKE) $(patsubst fast-%,%,$@)

# The sign-off command's checks before routing, on the placed database
fast-early: fast-place
	$(SIGNOFF) run signoff/psc_fast.toml --early $(FAST_DIR)/place.odb --out build/signoff/fast-early

# Worst setup path of each class at a stage (STAGE=place, cts, grt, route or
# final), with the grade's constraints; routed stages are read with their
# extracted parasitics where the stage wrote them
STAGE ?= place
fast-report:
	$(FAST_MAKE) vars-file
	. $(FAST_DIR)/flow/objects/asap7/psc/base/vars.sh; \
	REPORT_DB=$(FAST_DIR)/$(STAGE).odb REPORT_SDC=constraints/fast/func.sdc REPORT_DETAIL=1 \
	  $(if $(wildcard $(FAST_DIR)/$(STAGE).spef),REPORT_SPEF=$(FAST_DIR)/$(STAGE).spef) \
	  $(if $(filter grt,$(STAGE)),REPORT_GLOBAL_ROUTE=1) \
	  openroad -no_init -no_splash -threads 4 -exit flow/report_paths.tcl > $(FAST_DIR)/$(STAGE)_paths.txt 2>&1 \
	  || { tail -20 $(FAST_DIR)/$(STAGE)_paths.txt; exit 1; }
	grep -v '^\[' $(FAST_DIR)/$(STAGE)_paths.txt | sed -n '1,/^Failing/p'

fast-images:
	$(FAST_MAKE) images

# Hand-off views under build/fast/views, with release 1.0's view scripts
fast-views: fast-finish
	$(FAST_MAKE) -j 5 MODE_SDC_func=constraints/fast/func.sdc views

# Committed abstract and Liberty views of the grade
fast-update-views: fast-views
	@mkdir -p views/fast
	cp $(FAST_VIEW_DIR)/psc.lef $(FAST_VIEW_DIR)/psc_*.lib views/fast/

# The grade's abstract must equal release 1.0's but for its two header lines,
# compared as the ECO's is. LEF names another abstract to compare.
fast-abstract:
	$(call compare_abstract,$(FAST_DIR))

# The own checks on the grade's final database, its views and its RTL, at 833 ps
fast-own-checks: fast-rtl
	OWN_VIEWS=$(FAST_VIEW_DIR) OWN_RTL=$(FAST_DIR)/rtl OWN_KEY_PREFIX=fast- \
	  OWN_SDC=constraints/fast/func.sdc OWN_PERIOD_NS=0.833 OWN_PORT_LIMIT_PS=25 \
	  OWN_RATE_RUN="+test=black_workload +figure=pixels_per_cycle +steady_input" \
	  scripts/own_checks.sh $(FAST_DIR)/final.odb $(FAST_DIR)/final.spef $(FAST_DIR)/final.v; \
	status=$$?; $(MAKE) --no-print-directory fast-abstract || status=1; exit $$status

# Ingest of the grade's RTL proven equivalent to release 1.1's (every register
# matched, by induction). GATE names another ingest to compare, which must fail
# where it differs.
FAST_EQUIV_GATE = $(or $(GATE),$(FAST_DIR)/rtl/psc_ingest.v)
FAST_EQUIV_SCRIPT = read_verilog -sv $(BLACK_DIR)/rtl/psc_config.v $(BLACK_DIR)/rtl/psc_carry_save.v; \
	read_verilog -sv $(BLACK_DIR)/rtl/psc_ingest.v; rename psc_ingest gold; \
	read_verilog -sv $(FAST_EQUIV_GATE); rename psc_ingest gate; \
	hierarchy -check; proc; flatten; opt_clean; equiv_make gold gate equiv; hierarchy -top equiv; \
	async2sync; equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert

fast-equiv: fast-rtl black-rtl
	yosys -q -l $(FAST_DIR)/equiv.log -p '$(FAST_EQUIV_SCRIPT)' > /dev/null \
	  && echo "EQUIV PASS $(FAST_EQUIV_GATE) equals release 1.1's ingest" \
	  || { grep -i 'unproven\|error' $(FAST_DIR)/equiv.log | head -5; echo "EQUIV FAIL $(FAST_EQUIV_GATE)"; exit 1; }
