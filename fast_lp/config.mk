# release 2.1: the grade's flow settings with release 2.1's sources
GRADE_SOURCE = build/fast_lp/src
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../fast/config.mk

# clock tree and repair
export CTS_TREE_TCL = $(PROJECT_DIR)/fast_lp/tree.tcl
