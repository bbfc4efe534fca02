# ORFS settings for psc

export DESIGN_NAME = psc
export DESIGN_NICKNAME = psc
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR

# Sources
RTL_LIST := $(shell cd $(PROJECT_DIR) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export VERILOG_FILES ?= $(if $(RTL_LIST),$(addprefix $(PROJECT_DIR)/,$(RTL_LIST)),$(wildcard $(PROJECT_DIR)/rtl/*.v))

# The flow times scan_en free, so shift paths get hold repair at the functional period.
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export PSC_SCAN_FREE = 1

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# LVT comes first, so flops, ties and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Every module keeps its hierarchy, so constants at module ports (the zero
# rows of the carry-save adders) are propagated across the boundaries. Without
# this, 4,600 tie cells fed full adders that did nothing.
export SYNTH_OPT_HIER = 1

# The platform assigns DONT_USE_CELLS after this file is read, so only an
# override survives. DFFHQx4 has no scan twin and must never be mapped.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# ABC maps for delay and took SLVT for a third of the cells, over the 28%
# limit, so Yosys maps to LVT and RVT only. The resizer swaps SLVT in where
# timing needs it.
ifneq ($(filter do-yosys%,$(MAKECMDGOALS)),)
override DONT_USE_CELLS += *_ASAP7_75t_SL
endif

# Floorplan
# The outline is frozen. The core holds 7,198 um2 of synthesised cells, 577 um2
# more for the scan flops, 170 um2 of taps and ties and 5,618 um2 of SRAM at
# 46%, in a die 1.6 times as tall as it is wide on the 0.27 um row grid.
export DIE_AREA = 0 0 139.05 222.48
export CORE_AREA = 2.16 2.16 136.89 220.32
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export TNS_END_PERCENT = 100

# Clock tree
# Timing repair after the tree runs in clock.tcl, once the SRAM clocks are
# back on the tree and the SDC has been read again against it.
export PRE_CTS_TCL = $(FLOW_DIR)/clock.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock.tcl
export PSC_SDC = $(PROJECT_DIR)/constraints/func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L
# Repair margins above the block's guard band of 8 ps of hold and 10 ps of
# setup (plan, Timing budgets, Guard band).
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_prep.tcl
export PSC_PORT_BUFFER = BUFx2_ASAP7_75t_R
# Repair after global routing aims below the slew limit and above the setup
# target, since the routed, extracted wires are heavier than the global-route
# estimate: the first route ended 96 pins over 320 ps of slew at SS (up to
# 370 ps) and 8 ps short of its setup figure (run w6-route), and the first
# pass lost 18 ps of setup from global route to the extracted wires (run
# first-pass).
ifneq ($(filter do-5_1_grt,$(MAKECMDGOALS)),)
export SETUP_SLACK_MARGIN = 30
export SLEW_MARGIN = 25
export CAP_MARGIN = 20
endif

# Finish
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/finish.tcl
