# Block flow targets for psc, run from the repository root

# Threads of each stage, pinned: the placer, the router and the repairs give
# the same result again only at the same count. Detailed routing takes 12 (about
# 25 GB at the peak), the view sessions 2 and the others 8. Not to be set on
# the command line.
override THREADS_SYNTH := 8
override THREADS_FLOORPLAN := 8
override THREADS_PLACE := 8
override THREADS_CTS := 8
override THREADS_GRT := 8
override THREADS_ROUTE := 12
override THREADS_ECO := 8
override THREADS_FINISH := 8
override THREADS_VIEWS := 2
override FLOW_CORES := 8
BLOCK_DIR = build/psc
VIEW_DIR = build/views
ORFS_HOME = build/flow
# The design, its ORFS settings and its function-mode constraints. The speed
# grade (fast/fast.mk) runs these rules again with its own, in a folder of its
# own; the defaults are release 1.0's.
DESIGN_FILE = design.json
FLOW_CONFIG = flow/config.mk
FLOW_CONFIG_FILES = flow/config.mk
FLOW_SDC = constraints/func.sdc
MODE_SDC_func = $(FLOW_SDC)
MODE_SDC_shift = constraints/shift.sdc
# The stage that the final report starts from: eco, or hold for a design that
# takes hold buffers after the threshold-voltage ECO
FINISH_FROM = eco
ORFS_RESULTS = $(ORFS_HOME)/results/asap7/psc/base
ORFS_LOGS = $(ORFS_HOME)/logs/asap7/psc/base
ORFS_AT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(ORFS_HOME)) NUM_CORES=$(1)
ORFS = $(call ORFS_AT,$(FLOW_CORES))

RTL_FILES = $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))' 2>/dev/null),$(wildcard rtl/*.v))

# A stage runs again when the content of its inputs changes. Each key holds a
# hash of the inputs, of the stage's own section of flow/config.mk and of the
# previous stage's key, and is rewritten only when that hash changes, so fresh
# checkout dates do not matter. Settings above the first stage heading count
# as synthesis settings. With several settings files, each file's own top
# counts as synthesis settings.
config_section = awk 'FNR == 1 { keep = ("$(1)" == "Synthesis") } \
	/^\# (Synthesis|Floorplan|Placement|Clock tree|Routing|ECO|Finish)$$/ { keep = ($$0 == "\# $(1)") } \
	keep' $(FLOW_CONFIG_FILES)

# A third argument names a second section that the stage reads.
define stage_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(call config_section,$(2)); $(if $(3),$(call config_section,$(3));) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage starts from the saved database of the one before it, whatever an
# earlier experiment left in the ORFS results.
define restore
	@mkdir -p $(ORFS_RESULTS)
	cp $(BLOCK_DIR)/$(1).odb $(ORFS_RESULTS)/$(2).odb
	cp $(BLOCK_DIR)/$(1).sdc $(ORFS_RESULTS)/$(2).sdc
endef

.PHONY: synth floorplan place cts grt route eco hold-place hold finish views update-views images stage_inputs check-place check-floorplan vars-file

PLACED_ODB = $(BLOCK_DIR)/place.odb
HOLD_DIR = $(BLOCK_DIR)/hold

synth: $(BLOCK_DIR)/synth.odb
floorplan: $(BLOCK_DIR)/floorplan.odb
place: $(BLOCK_DIR)/place.odb
cts: $(BLOCK_DIR)/cts.odb
grt: $(BLOCK_DIR)/grt.odb
route: $(BLOCK_DIR)/route.odb
eco: $(BLOCK_DIR)/eco.odb
hold-place: $(HOLD_DIR)/buffers.txt
hold: $(BLOCK_DIR)/hold.odb
finish: $(BLOCK_DIR)/final.odb

stage_inputs:

$(BLOCK_DIR)/synth.key: stage_inputs
	$(call stage_key,$(RTL_FILES) $(FLOW_SDC),Synthesis)

$(BLOCK_DIR)/floorplan.key: $(BLOCK_DIR)/synth.key stage_inputs
	$(call stage_key,$< flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl,Floorplan)

$(BLOCK_DIR)/place.key: $(BLOCK_DIR)/floorplan.key stage_inputs
	$(call stage_key,$< flow/place.tcl,Placement)

$(BLOCK_DIR)/cts.key: $(BLOCK_DIR)/place.key stage_inputs
	$(call stage_key,$< flow/clock.tcl,Clock tree)

$(BLOCK_DIR)/grt.key: $(BLOCK_DIR)/cts.key stage_inputs
	$(call stage_key,$< flow/route_prep.tcl,Routing)

$(BLOCK_DIR)/route.key: $(BLOCK_DIR)/grt.key stage_inputs
	$(call stage_key,$<,Routing)

$(BLOCK_DIR)/eco.key: $(BLOCK_DIR)/route.key stage_inputs
	$(call stage_key,$< flow/extract.tcl flow/eco.tcl flow/cells.tcl,Routing,ECO)

$(BLOCK_DIR)/hold_place.key: $(BLOCK_DIR)/eco.key stage_inputs
	$(call stage_key,$< flow/hold.tcl,Routing,ECO)

$(BLOCK_DIR)/hold.key: $(BLOCK_DIR)/hold_place.key stage_inputs
	$(call stage_key,$< eco/detail_route.tcl eco/route.tcl,Routing,ECO)

$(BLOCK_DIR)/final.key: $(BLOCK_DIR)/$(FINISH_FROM).key stage_inputs
	$(call stage_key,$< flow/finish.tcl,Finish)

# Synthesis
$(BLOCK_DIR)/synth.odb: $(BLOCK_DIR)/synth.key
	$(call ORFS_AT,$(THREADS_SYNTH)) clean_synth
	$(call ORFS_AT,$(THREADS_SYNTH)) synth
	cp $(ORFS_RESULTS)/1_synth.odb $@
	cp $(ORFS_RESULTS)/1_synth.sdc $(BLOCK_DIR)/synth.sdc
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BLOCK_DIR)/synth.v

# Floorplan, SRAMs, pins, taps, grid and scan flops
$(BLOCK_DIR)/floorplan.odb: $(BLOCK_DIR)/floorplan.key $(BLOCK_DIR)/synth.odb
	$(call restore,synth,1_synth)
	$(call ORFS_AT,$(THREADS_FLOORPLAN)) do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $@
	cp $(ORFS_RESULTS)/2_floorplan.sdc $(BLOCK_DIR)/floorplan.sdc

# Global placement, scan chains, repair and detailed placement
$(BLOCK_DIR)/place.odb: $(BLOCK_DIR)/place.key $(BLOCK_DIR)/floorplan.odb
	$(call restore,floorplan,2_floorplan)
	$(call ORFS_AT,$(THREADS_PLACE)) do-place
	cp $(ORFS_RESULTS)/3_place.odb $@
	cp $(ORFS_RESULTS)/3_place.sdc $(BLOCK_DIR)/place.sdc

# Clock tree, then setup and hold repair against it
$(BLOCK_DIR)/cts.odb: $(BLOCK_DIR)/cts.key $(BLOCK_DIR)/place.odb
	$(call restore,place,3_place)
	$(call ORFS_AT,$(THREADS_CTS)) do-cts
	cp $(ORFS_RESULTS)/4_cts.odb $@
	cp $(ORFS_RESULTS)/4_cts.sdc $(BLOCK_DIR)/cts.sdc

# Scan port buffers, global route with repair
$(BLOCK_DIR)/grt.odb: $(BLOCK_DIR)/grt.key $(BLOCK_DIR)/cts.odb
	$(call restore,cts,4_cts)
	$(call ORFS_AT,$(THREADS_GRT)) do-5_1_grt
	cp $(ORFS_RESULTS)/5_1_grt.odb $@
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(BLOCK_DIR)/grt.sdc

# Detailed route and filler cells
$(BLOCK_DIR)/route.odb: $(BLOCK_DIR)/route.key $(BLOCK_DIR)/grt.odb
	$(call restore,grt,5_1_grt)
	$(call ORFS_AT,$(THREADS_ROUTE)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ORFS_RESULTS)/5_route.odb $@
	cp $(ORFS_RESULTS)/5_route.sdc $(BLOCK_DIR)/route.sdc

# Timing ECO on the routed database, from its extracted parasitics
$(BLOCK_DIR)/eco.odb: $(BLOCK_DIR)/eco.key $(BLOCK_DIR)/route.odb
	$(call restore,route,5_route)
	PSC_EXTRACT_STEM=5_route $(call ORFS_AT,$(THREADS_ECO)) run RUN_SCRIPT=$(abspath flow/extract.tcl) RUN_LOG_NAME_STEM=5_4_extract
	$(call ORFS_AT,$(THREADS_ECO)) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	cp $(ORFS_RESULTS)/5_4_eco.odb $@
	cp $(ORFS_RESULTS)/5_4_eco.sdc $(BLOCK_DIR)/eco.sdc

# Hold repair on the routed database where the threshold-voltage ECO leaves
# hold under the margin (flow/hold.tcl), for a design that sets FINISH_FROM to
# hold: swaps timed one at a time, then buffers. The buffers' nets are routed in
# place as the black level ECO's are, and the threshold-voltage ECO runs again
# on the new wires. Without buffers, the swapped database is the result.
HOLD_SESSION = PSC_ECO_DIR=$(abspath $(HOLD_DIR)) PSC_ECO_START=$(abspath $(BLOCK_DIR)/eco.odb)
$(HOLD_DIR)/buffers.txt: $(BLOCK_DIR)/hold_place.key $(BLOCK_DIR)/eco.odb
	$(call restore,eco,5_4_eco)
	@rm -rf $(HOLD_DIR) && mkdir -p $(HOLD_DIR)
	PSC_EXTRACT_STEM=5_4_eco $(call ORFS_AT,$(THREADS_ECO)) run RUN_SCRIPT=$(abspath flow/extract.tcl) RUN_LOG_NAME_STEM=5_5_extract
	$(HOLD_SESSION) $(call ORFS_AT,$(THREADS_ECO)) run RUN_SCRIPT=$(abspath flow/hold.tcl) RUN_LOG_NAME_STEM=5_5_hold

$(BLOCK_DIR)/hold.odb: $(BLOCK_DIR)/hold.key $(HOLD_DIR)/buffers.txt
	@if [ "$$(cat $(HOLD_DIR)/buffers.txt)" = 0 ]; then \
	  cp $(HOLD_DIR)/swapped.odb $@ && cp $(HOLD_DIR)/swapped.sdc $(BLOCK_DIR)/hold.sdc; exit; fi; \
	set -e; \
	$(HOLD_SESSION) PSC_ECO_ROUTE_ITERATIONS=20 PSC_ECO_ROUTE_LOG=5_5_hold_route PSC_ECO_ROUTE_PINS=/dev/null \
	  $(call ORFS_AT,$(THREADS_ROUTE)) run RUN_SCRIPT=$(abspath eco/detail_route.tcl) RUN_LOG_NAME_STEM=5_5_hold_route; \
	$(HOLD_SESSION) $(call ORFS_AT,$(THREADS_ECO)) run RUN_SCRIPT=$(abspath eco/route.tcl) RUN_LOG_NAME_STEM=5_5_hold_fill; \
	PSC_EXTRACT_STEM=5_route $(call ORFS_AT,$(THREADS_ECO)) run RUN_SCRIPT=$(abspath flow/extract.tcl) RUN_LOG_NAME_STEM=5_5_extract_route; \
	$(call ORFS_AT,$(THREADS_ECO)) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_5_eco; \
	cp $(ORFS_RESULTS)/5_4_eco.odb $@; \
	cp $(ORFS_RESULTS)/5_4_eco.sdc $(BLOCK_DIR)/hold.sdc

# Final report and GDS. The ECO database takes the place of the stock fill
# step's output, since the platform has no metal fill rules.
$(BLOCK_DIR)/final.odb: $(BLOCK_DIR)/final.key $(BLOCK_DIR)/$(FINISH_FROM).odb
	$(call restore,$(FINISH_FROM),6_1_fill)
	cp $(BLOCK_DIR)/$(FINISH_FROM).sdc $(ORFS_RESULTS)/6_final.sdc
	$(call ORFS_AT,$(THREADS_FINISH)) do-6_report do-gds
	cp $(ORFS_RESULTS)/6_final.odb $@
	cp $(ORFS_RESULTS)/6_final.gds $(BLOCK_DIR)/final.gds
	cp $(ORFS_RESULTS)/6_final.v $(BLOCK_DIR)/final.v
	cp $(ORFS_RESULTS)/6_final.spef $(BLOCK_DIR)/final.spef
	cp $(ORFS_RESULTS)/6_final.sdc $(BLOCK_DIR)/final.sdc

# Hand-off views
# Each Liberty view is written in a session of its own mode and corner: with
# several corners loaded, the fast view got the slow clock-to-output.
VIEW_MODES = func shift
VIEW_CORNERS = SS TT FF
VIEW_LIBERTY = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/psc_$(mode)_$(corner).lib))
VIEWS = $(VIEW_DIR)/psc.gds $(VIEW_DIR)/psc.lef $(VIEW_DIR)/psc.v $(VIEW_DIR)/psc.spef \
	$(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/psc_$(mode).sdc) $(VIEW_LIBERTY)
VIEW_SESSION = PSC_VIEW_DIR=$(VIEW_DIR) PSC_VIEW_DB=$(BLOCK_DIR)/final.odb PSC_VIEW_SPEF=$(VIEW_DIR)/psc.spef \
	openroad -no_init -no_splash -threads $(THREADS_VIEWS) -exit flow/views.tcl
VIEW_LOGS = $(VIEW_DIR)/logs
view_log = > $(VIEW_LOGS)/$(1).log 2>&1 || { tail -20 $(VIEW_LOGS)/$(1).log; exit 1; }

views: $(VIEWS)

$(VIEW_DIR)/psc.gds $(VIEW_DIR)/psc.v $(VIEW_DIR)/psc.spef &: $(BLOCK_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(BLOCK_DIR)/final.gds $(VIEW_DIR)/psc.gds
	cp $(BLOCK_DIR)/final.v $(VIEW_DIR)/psc.v
	cp $(BLOCK_DIR)/final.spef $(VIEW_DIR)/psc.spef

$(VIEW_DIR)/psc.lef: $(BLOCK_DIR)/final.odb flow/views.tcl
	@mkdir -p $(VIEW_LOGS)
	PSC_VIEW=abstract $(VIEW_SESSION) $(call view_log,abstract)

$(VIEW_DIR)/psc_%.sdc: $(BLOCK_DIR)/final.odb $(VIEW_DIR)/psc.spef flow/views.tcl flow/libraries.tcl $(MODE_SDC_func) $(MODE_SDC_shift)
	@mkdir -p $(VIEW_LOGS)
	PSC_VIEW=constraints PSC_VIEW_MODE=$* PSC_VIEW_SDC=$(MODE_SDC_$*) $(VIEW_SESSION) $(call view_log,$*_sdc)

$(VIEW_DIR)/psc_%.lib: $(BLOCK_DIR)/final.odb $(VIEW_DIR)/psc.spef flow/views.tcl flow/libraries.tcl \
	$(MODE_SDC_func) $(MODE_SDC_shift)
	@mkdir -p $(VIEW_LOGS)
	PSC_VIEW=timing PSC_VIEW_MODE=$(word 1,$(subst _, ,$*)) PSC_VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  PSC_VIEW_SDC=$(MODE_SDC_$(word 1,$(subst _, ,$*))) \
	  $(VIEW_SESSION) $(call view_log,$*)

# The committed abstract and Liberty views, which sign-off holds equal to the
# ones just built
update-views: $(VIEW_DIR)/psc.lef $(VIEW_LIBERTY)
	@mkdir -p views
	cp $^ views/

# The flow's variables as a shell file, for scripts run outside a stage
vars-file:
	$(ORFS) vars >/dev/null

# Placement gate: constraints in both modes, legality and supplies
check-place: $(PLACED_ODB)
	$(ORFS) vars
	. $(ORFS_HOME)/objects/asap7/psc/base/vars.sh; \
	for entry in func:$(MODE_SDC_func) shift:$(MODE_SDC_shift); do \
		CHECK_MODE=$${entry%%:*} CHECK_SDC=$${entry#*:} CHECK_DB=$< \
		openroad -no_init -no_splash -threads $(FLOW_CORES) -exit flow/check_placed.tcl || exit 1; \
	done

# Floorplan and scan targets
check-floorplan: $(PLACED_ODB)
	CHECK_DB=$< openroad -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/check_floorplan.tcl

# Layout pictures: the final layout, and the estimated congestion at global route
images: $(BLOCK_DIR)/final.png $(BLOCK_DIR)/grt_congestion.png

$(BLOCK_DIR)/final.png: $(BLOCK_DIR)/final.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen PSC_IMAGE_DB=$< PSC_IMAGE=$@ \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(BLOCK_DIR)/final_png.log 2>&1

$(BLOCK_DIR)/grt_congestion.png: $(BLOCK_DIR)/grt.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen PSC_IMAGE_CONGESTION=1 PSC_IMAGE_DB=$< PSC_IMAGE=$@ \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(BLOCK_DIR)/grt_congestion_png.log 2>&1
