# the 1.2 GHz grade: release 1.1's flow settings, with the grade's sources, constraints and grid
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../flow/config.mk

GRADE_DIR := $(PROJECT_DIR)/fast
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/build/fast/src/design.json"))["files"]))'))

# synthesis
export SDC_FILE = $(GRADE_DIR)/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 833

# clock tree and repair
export BACKEND_SDC = $(GRADE_DIR)/func.sdc
