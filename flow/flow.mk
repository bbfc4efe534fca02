# Block flow targets for psc, run from the repository root

FLOW_CORES ?= 4
BLOCK_DIR = build/psc
ORFS_HOME = build/flow
ORFS_RESULTS = $(ORFS_HOME)/results/asap7/psc/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ORFS_HOME)) NUM_CORES=$(FLOW_CORES)

RTL_FILES = $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(wildcard rtl/*.v))

# A stage runs again when the content of its inputs changes. Each key holds a
# hash of the inputs and of the previous stage's key, and is rewritten only when
# that hash changes, so fresh checkout dates do not matter.
define stage_key
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan place cts route finish stage_inputs check-place check-floorplan

PLACED_ODB = $(BLOCK_DIR)/place.odb

synth: $(BLOCK_DIR)/synth.odb
floorplan: $(BLOCK_DIR)/floorplan.odb
place: $(BLOCK_DIR)/place.odb
cts: $(BLOCK_DIR)/cts.odb
route: $(BLOCK_DIR)/route.odb
finish: $(BLOCK_DIR)/final.odb

stage_inputs:

$(BLOCK_DIR)/synth.key: stage_inputs
	$(call stage_key,$(RTL_FILES) constraints/func.sdc flow/config.mk flow/flow.mk)

$(BLOCK_DIR)/floorplan.key: $(BLOCK_DIR)/synth.key stage_inputs
	$(call stage_key,$< flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl)

$(BLOCK_DIR)/place.key: $(BLOCK_DIR)/floorplan.key stage_inputs
	$(call stage_key,$< flow/place.tcl)

$(BLOCK_DIR)/cts.key: $(BLOCK_DIR)/place.key stage_inputs
	$(call stage_key,$< flow/clock.tcl)

$(BLOCK_DIR)/route.key: $(BLOCK_DIR)/cts.key stage_inputs
	$(call stage_key,$<)

$(BLOCK_DIR)/final.key: $(BLOCK_DIR)/route.key stage_inputs
	$(call stage_key,$<)

# Synthesis
$(BLOCK_DIR)/synth.odb: $(BLOCK_DIR)/synth.key
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_synth.odb $@
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BLOCK_DIR)/synth.v

# Floorplan, SRAMs, pins, taps, grid and scan flops
$(BLOCK_DIR)/floorplan.odb: $(BLOCK_DIR)/floorplan.key $(BLOCK_DIR)/synth.odb
	$(ORFS) do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $@

# Global placement, scan chains, repair and detailed placement
$(BLOCK_DIR)/place.odb: $(BLOCK_DIR)/place.key $(BLOCK_DIR)/floorplan.odb
	$(ORFS) do-place
	cp $(ORFS_RESULTS)/3_place.odb $@

$(BLOCK_DIR)/cts.odb: $(BLOCK_DIR)/cts.key $(BLOCK_DIR)/place.odb
	$(ORFS) do-cts
	cp $(ORFS_RESULTS)/4_cts.odb $@

$(BLOCK_DIR)/route.odb: $(BLOCK_DIR)/route.key $(BLOCK_DIR)/cts.odb
	$(ORFS) do-route
	cp $(ORFS_RESULTS)/5_route.odb $@

$(BLOCK_DIR)/final.odb: $(BLOCK_DIR)/final.key $(BLOCK_DIR)/route.odb
	$(ORFS) do-finish do-gds
	cp $(ORFS_RESULTS)/6_final.odb $@
	cp $(ORFS_RESULTS)/6_final.gds $(BLOCK_DIR)/final.gds

# Placement gate: constraints in both modes, legality and supplies
check-place: $(PLACED_ODB)
	$(ORFS) vars
	. $(ORFS_HOME)/objects/asap7/psc/base/vars.sh; \
	for mode in func shift; do \
		CHECK_MODE=$$mode CHECK_SDC=constraints/$$mode.sdc CHECK_DB=$< \
		openroad -no_init -no_splash -threads $(FLOW_CORES) -exit flow/check_placed.tcl || exit 1; \
	done

# Floorplan and scan targets
check-floorplan: $(PLACED_ODB)
	CHECK_DB=$< openroad -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/check_floorplan.tcl
