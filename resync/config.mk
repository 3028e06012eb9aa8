# release 1.2: release 1.0's flow settings with release 1.2's sources
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../flow/config.mk

export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/build/resync/src/design.json"))["files"]))'))
