# release 2.3: release 2.2's flow settings with release 2.3's sources
GRADE_SOURCE = build/fast_resync/src
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../fast/config.mk

# clock tree and repair
export CTS_TREE_TCL = $(PROJECT_DIR)/fast_gates/tree.tcl

# timing ECO: the constraints read again on the extracted block, for sign-off's port reference,
# and slew held 16 ps (5%) under the library's 320 ps by Vt swaps of the drivers
export ECO_SDC = $(GRADE_DIR)/func.sdc
export ECO_SLEW_LIMIT = 304
