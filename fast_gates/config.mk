# release 2.2: the grade's flow settings with release 2.2's sources
GRADE_SOURCE = build/fast_gates/src
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../fast/config.mk

# clock tree and repair
export CTS_TREE_TCL = $(PROJECT_DIR)/fast_gates/tree.tcl
