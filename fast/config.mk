# the 1.2 GHz grade: release 1.1's flow settings, with the grade's sources, constraints and grid
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../flow/config.mk

GRADE_DIR := $(PROJECT_DIR)/fast
GRADE_SOURCE ?= build/fast/src
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/$(GRADE_SOURCE)/design.json"))["files"]))'))

# synthesis
export SDC_FILE = $(GRADE_DIR)/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 833

# floorplan
export PDN_TCL = $(GRADE_DIR)/pdn.tcl

# clock tree and repair
export BACKEND_SDC = $(GRADE_DIR)/func.sdc

# The macro clock gates are tapped for a lead of 58 ps at the tree step, within 3 ps. At 941 ps
# taps set for 50 ps within 8 ps gave leads of 33 to 53 ps on the routed block (run signoff-5),
# 8 ps short on average.
export MACRO_LEAD = 58
export MACRO_TAP_PASSES = 3
export MACRO_TAP_TOLERANCE = 3
export CTS_TREE_TCL = $(GRADE_DIR)/tree.tcl
