# ORFS settings of the 1.2 GHz speed grade

# Release 1.0's settings and hooks are included whole, so the outline, SRAM
# placement, pins and grid come from the same scripts; only what the grade
# changes is set here.
GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
GRADE_PROJECT_DIR := $(abspath $(GRADE_DIR)/..)

# Sources: the grade's copy of the RTL, written by make fast-rtl (release 1.0's
# rtl/ with eco/rtl.patch and then any patch of the grade's own)
GRADE_RTL := $(shell cd $(GRADE_PROJECT_DIR) && python3 -c 'import json; print(" ".join(json.load(open("fast/design.json"))["files"]))' 2>/dev/null)
export VERILOG_FILES = $(addprefix $(GRADE_PROJECT_DIR)/,$(GRADE_RTL))

include $(GRADE_PROJECT_DIR)/flow/config.mk

# The grade's constraints: 833 ps, and the input stream at 542 ps outside
export SDC_FILE = $(GRADE_PROJECT_DIR)/constraints/fast/func.sdc
export PSC_SDC = $(GRADE_PROJECT_DIR)/constraints/fast/func.sdc

# Synthesis

# Floorplan

# Placement

# Clock tree
# Each SRAM's own clock buffer gets a second BUFx12 in series. With one, the
# grade's first routed tree clocked the SRAMs 40.3 ps ahead of the flops at SS
# and 28.3 ps at FF (run fast-1), beyond the clock report's 25 ps. Driven from
# one level lower instead, they sat at the flops' mean, and hold repair put
# 4,039 buffers in, against 2,682, and global route overflowed (run fast-3).
export PSC_SRAM_CLOCK_STAGES = 2

# Routing
# The ECO keeps the hold buffers and registers of port paths at their
# threshold voltage (plan, 1.2 GHz speed grade, Path classes).
export PSC_ECO_KEEP_PORT_PATHS = 1

# ECO
# Hold is mended by flow/hold.tcl after the threshold-voltage ECO, which then
# makes setup swaps only. Its own hold swaps of 135 launching registers took
# setup at SS from +20.5 to +3.6 ps on the grade's routed database (run fast-5).
export PSC_ECO_HOLD_SWAPS = 0

# Finish
