# Release 1.1: black level per colour channel, as an ECO on release 1.0

BLACK_DIR = build/black
BLACK_PATCHES = $(wildcard eco/rtl.patch eco/tb.patch)
BLACK_SOURCES = $(wildcard rtl/*.v) tb/psc_tb.sv $(BLACK_PATCHES)

.PHONY: black-rtl

# Patched copies of the RTL and the bench
black-rtl: $(BLACK_DIR)/source.key

$(BLACK_DIR)/source.key: stage_inputs
	@mkdir -p $(@D)
	@sha256sum $(BLACK_SOURCES) | sha256sum > $@.new
	@if cmp -s $@.new $@ && [ -d $(BLACK_DIR)/rtl ]; then rm $@.new; else \
	  rm -rf $(BLACK_DIR)/rtl $(BLACK_DIR)/tb && cp -r rtl tb $(BLACK_DIR)/ && \
	  for patch in $(BLACK_PATCHES); do patch -s -p1 -d $(BLACK_DIR) < $$patch || exit 1; done && \
	  mv $@.new $@; fi

# Stages of the ECO, each from the saved database of the one before. Their
# keys follow the content of their inputs, as the release flow's do.
BLACK_FLOW = $(BLACK_DIR)/flow
BLACK_RESULTS = $(BLACK_FLOW)/results/asap7/psc/base
BLACK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(BLACK_FLOW)) NUM_CORES=$(1)
BLACK_RTL = $(addprefix $(abspath $(BLACK_DIR))/,$(RTL_FILES))
BLACK_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_FF_nldm_2*.lib*)
# The instance of the two modules that eco/rtl.patch changes, psc_ingest and
# the psc_config inside it
BLACK_SCOPE = u_ingest/
BLACK_SESSION = PSC_ECO_START=$(abspath $(BLOCK_DIR)/final.odb) PSC_ECO_DIR=$(abspath $(BLACK_DIR)) \
	PSC_ECO_PATCH=$(abspath $(BLACK_DIR)/edits.tcl)

.PHONY: black-image black-synth black-patch black-route black-finish black-views black-update-views black-frozen black-abstract black-own-checks

black-synth: $(BLACK_DIR)/synth.odb
black-patch: $(BLACK_DIR)/2_repair.odb
black-route: $(BLACK_DIR)/route.odb
black-finish: $(BLACK_DIR)/final.odb

$(BLACK_DIR)/synth.key: $(BLACK_DIR)/source.key stage_inputs
	$(call stage_key,$< constraints/func.sdc,Synthesis)

$(BLACK_DIR)/patch.key: $(BLACK_DIR)/synth.key $(BLOCK_DIR)/final.key stage_inputs
	$(call stage_key,$^ eco/patch.py eco/rewire.json eco/patch.tcl,Routing)

$(BLACK_DIR)/route.key: $(BLACK_DIR)/patch.key stage_inputs
	$(call stage_key,$< eco/detail_route.tcl eco/route_pins.txt eco/route.tcl,Routing)

$(BLACK_DIR)/eco.key: $(BLACK_DIR)/route.key stage_inputs
	$(call stage_key,$< flow/extract.tcl flow/eco.tcl flow/cells.tcl,Routing)

$(BLACK_DIR)/final.key: $(BLACK_DIR)/eco.key stage_inputs
	$(call stage_key,$< flow/finish.tcl,Finish)

# Synthesis of the patched RTL, with release 1.0's settings
$(BLACK_DIR)/synth.odb: $(BLACK_DIR)/synth.key
	$(call BLACK_ORFS,$(THREADS_SYNTH)) VERILOG_FILES="$(BLACK_RTL)" clean_synth
	$(call BLACK_ORFS,$(THREADS_SYNTH)) VERILOG_FILES="$(BLACK_RTL)" synth
	cp $(BLACK_RESULTS)/1_synth.odb $@
	cp $(BLACK_RESULTS)/1_synth.sdc $(BLACK_DIR)/synth.sdc
	cp $(BLACK_RESULTS)/1_2_yosys.v $(BLACK_DIR)/synth.v

# Patch, placement, scan, clock and repair of the new cells, global route
$(BLACK_DIR)/2_repair.odb: $(BLACK_DIR)/patch.key $(BLACK_DIR)/synth.odb $(BLOCK_DIR)/final.odb
	openroad -python -exit eco/patch.py --start $(BLOCK_DIR)/final.odb --old $(BLOCK_DIR)/synth.odb \
	  --new $(BLACK_DIR)/synth.odb --scope $(BLACK_SCOPE) --liberty $(BLACK_LIBERTY) \
	  --rewire eco/rewire.json --tcl $(BLACK_DIR)/edits.tcl --report $(BLACK_DIR)/patch.json > $(BLACK_DIR)/patch.log 2>&1 \
	  || { tail -20 $(BLACK_DIR)/patch.log; exit 1; }
	tail -1 $(BLACK_DIR)/patch.log
	$(BLACK_SESSION) $(call BLACK_ORFS,$(THREADS_ECO)) run RUN_SCRIPT=$(abspath eco/patch.tcl) RUN_LOG_NAME_STEM=eco_1_patch

include eco/bench.mk

# Detailed route in place, then fill. The router works on the whole block
# with the old wires as they stand (eco/detail_route.tcl, which says why the
# changed nets are not routed alone).
ECO_ROUTE_ITERATIONS = 20

$(BLACK_DIR)/route.odb: $(BLACK_DIR)/route.key $(BLACK_DIR)/2_repair.odb
	$(BLACK_SESSION) PSC_ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) PSC_ECO_ROUTE_LOG=eco_2_route PSC_ECO_ROUTE_PINS=$(abspath eco/route_pins.txt) \
	  $(call BLACK_ORFS,$(THREADS_ROUTE)) run RUN_SCRIPT=$(abspath eco/detail_route.tcl) RUN_LOG_NAME_STEM=eco_2_route
	$(BLACK_SESSION) $(call BLACK_ORFS,$(THREADS_ECO)) run RUN_SCRIPT=$(abspath eco/route.tcl) RUN_LOG_NAME_STEM=eco_2_fill
	cp $(BLACK_RESULTS)/5_route.odb $@
	cp $(BLACK_RESULTS)/5_route.sdc $(BLACK_DIR)/route.sdc

# Timing ECO on the extracted wires, with release 1.0's own scripts
$(BLACK_DIR)/eco.odb: $(BLACK_DIR)/eco.key $(BLACK_DIR)/route.odb
	cp $(BLACK_DIR)/route.odb $(BLACK_RESULTS)/5_route.odb
	cp $(BLACK_DIR)/route.sdc $(BLACK_RESULTS)/5_route.sdc
	PSC_EXTRACT_STEM=5_route $(call BLACK_ORFS,$(THREADS_ECO)) run RUN_SCRIPT=$(abspath flow/extract.tcl) RUN_LOG_NAME_STEM=5_4_extract
	$(call BLACK_ORFS,$(THREADS_ECO)) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	cp $(BLACK_RESULTS)/5_4_eco.odb $@
	cp $(BLACK_RESULTS)/5_4_eco.sdc $(BLACK_DIR)/eco.sdc

# Final report and GDS
$(BLACK_DIR)/final.odb: $(BLACK_DIR)/final.key $(BLACK_DIR)/eco.odb
	cp $(BLACK_DIR)/eco.odb $(BLACK_RESULTS)/6_1_fill.odb
	cp $(BLACK_DIR)/eco.sdc $(BLACK_RESULTS)/6_1_fill.sdc
	cp $(BLACK_DIR)/eco.sdc $(BLACK_RESULTS)/6_final.sdc
	$(call BLACK_ORFS,$(THREADS_FINISH)) do-6_report do-gds
	cp $(BLACK_RESULTS)/6_final.odb $@
	cp $(BLACK_RESULTS)/6_final.gds $(BLACK_DIR)/final.gds
	cp $(BLACK_RESULTS)/6_final.v $(BLACK_DIR)/final.v
	cp $(BLACK_RESULTS)/6_final.spef $(BLACK_DIR)/final.spef
	cp $(BLACK_RESULTS)/6_final.sdc $(BLACK_DIR)/final.sdc

# Hand-off views of the ECO, with release 1.0's view scripts. The release
# flow's rules would rebuild the final database itself, so it is held by -o,
# and the views are therefore written anew each time: kept, they outlived a
# rebuilt ECO (run black-eco-5, where compare-views found them stale).
black-views:
	rm -rf $(BLACK_DIR)/views
	$(MAKE) --no-print-directory -j 5 BLOCK_DIR=$(BLACK_DIR) VIEW_DIR=$(BLACK_DIR)/views \
	  -o $(BLACK_DIR)/final.odb -o $(BLACK_DIR)/final.key views

# The committed [frozen] table of the sign-off configuration, written by the patch
black-frozen: $(BLACK_DIR)/2_repair.odb
	cp $(BLACK_DIR)/frozen.toml signoff/psc_black_frozen.toml

# Committed abstract and Liberty views of the ECO
black-update-views: black-views
	@mkdir -p views/black
	cp $(BLACK_DIR)/views/psc.lef $(BLACK_DIR)/views/psc_*.lib views/black/

# The ECO's abstract must equal release 1.0's but for the two header lines
# that name the database it was written from. LEF names another abstract to
# compare (tests/cases/psc_pin_moved.lef must fail).
ABSTRACT_LEF = $(or $(LEF),$(1)/views/psc.lef)
define compare_abstract
	@mkdir -p $(1)
	@tail -n +3 views/psc.lef > $(1)/abstract_committed.body
	@tail -n +3 $(ABSTRACT_LEF) > $(1)/abstract_built.body
	@if cmp -s $(1)/abstract_committed.body $(1)/abstract_built.body; then \
	  echo "ABSTRACT PASS $(ABSTRACT_LEF) equals views/psc.lef below its header"; \
	else \
	  diff $(1)/abstract_committed.body $(1)/abstract_built.body | head -n 10; \
	  echo "ABSTRACT FAIL $(ABSTRACT_LEF) differs from views/psc.lef"; exit 1; \
	fi
endef

black-abstract:
	$(call compare_abstract,$(BLACK_DIR))

# The own checks on the ECO's final database, its views and its patched RTL
black-own-checks: black-rtl
	OWN_VIEWS=$(BLACK_DIR)/views OWN_RTL=$(BLACK_DIR)/rtl OWN_KEY_PREFIX=black- \
	  OWN_RATE_RUN="+test=black_workload +figure=pixels_per_cycle +steady_input" \
	  scripts/own_checks.sh $(BLACK_DIR)/final.odb $(BLACK_DIR)/final.spef $(BLACK_DIR)/final.v; \
	status=$$?; $(MAKE) --no-print-directory black-abstract || status=1; exit $$status

# Layout picture of the ECO with its cells marked, and the list of those cells
black-image: $(BLACK_DIR)/final.png

$(BLACK_DIR)/final.png: $(BLACK_DIR)/final.odb $(BLOCK_DIR)/final.odb eco/image.tcl
	QT_QPA_PLATFORM=offscreen PSC_IMAGE_START=$(BLOCK_DIR)/final.odb PSC_IMAGE_DB=$< PSC_IMAGE=$@ \
	  openroad -no_init -no_splash -exit eco/image.tcl > $(BLACK_DIR)/final_png.log 2>&1 \
	  || { tail -20 $(BLACK_DIR)/final_png.log; exit 1; }
