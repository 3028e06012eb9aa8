# own checks of what sign-off does not measure
CHECK_RESULTS = build/flow/results/asap7/baffin_jnd/base
CHECK_SYNTH = $(CHECK_RESULTS)/1_2_yosys.v
CHECK_NETLIST ?= $(firstword $(wildcard $(CHECK_RESULTS)/6_final.v) $(CHECK_SYNTH))
CHECK_DATABASE ?= $(firstword $(wildcard $(CHECK_RESULTS)/6_final.odb $(CHECK_RESULTS)/3_place.odb) $(CHECK_SYNTH))
CHECK_SPEF ?= $(wildcard $(CHECK_RESULTS)/6_final.spef)
SCAN_CHAINS_COUNT = 16

# output folder and RTL list, which the scripts read from the environment
export CHECKS_DIR = build/own_checks
export DESIGN_FILE = design.json
BENCH_FILE ?= tb/baffin_jnd_tb.sv
export BENCH_FILE
CHECK_ACTIVITY = $(CHECKS_DIR)/activity

.PHONY: reset-sim gated-flops slvt-share scan-shift unit-gates activity power-summary own-checks own-checks-bad \
  macro-lead

reset-sim:
	scripts/reset_sim.sh

gated-flops:
	scripts/gated_flops.tcl $(CHECK_NETLIST)

# each engine, the aligner and the masking filter behind gates of their own, in the synthesized
# and the final netlist
unit-gates:
	@status=0; \
	for netlist in $(CHECK_SYNTH) $(CHECK_NETLIST); do \
	  echo "unit_gates on $$netlist"; \
	  scripts/unit_gates.tcl $$netlist || status=1; \
	done; \
	exit $$status

slvt-share:
	scripts/slvt_share.tcl $(CHECK_DATABASE)

scan-shift:
	scripts/scan_shift.tcl $(CHECK_DATABASE) $(SCAN_CHAINS_COUNT)

activity: $(CHECK_ACTIVITY)/idle.vcd

$(CHECK_ACTIVITY)/idle.vcd: $(CHECK_NETLIST) $(BENCH_FILE) scripts/activity_tb.sv scripts/activity.sh
	scripts/activity.sh $(CHECK_NETLIST) $(CHECK_ACTIVITY)

power-summary: activity
	scripts/power_summary.tcl $(CHECK_NETLIST) $(CHECK_ACTIVITY) $(CHECK_SPEF)

# a figure, not a check: the macro clocks' lead over the registers that drive the macros
macro-lead:
	scripts/macro_lead.tcl $(CHECK_NETLIST) $(CHECK_SPEF)

own-checks:
	@status=0; \
	for check in reset-sim gated-flops unit-gates slvt-share scan-shift check-floorplan power-summary; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

# every check must fail on a bad input
own-checks-bad:
	mkdir -p $(CHECKS_DIR)/bad
	! scripts/reset_sim.sh +no_reset
	! DESIGN_FILE=$(CHECKS_DIR)/bad/none.json scripts/reset_sim.sh
	echo '{"files": ["$(CHECKS_DIR)/bad/none.sv"]}' > $(CHECKS_DIR)/bad/design.json
	! DESIGN_FILE=$(CHECKS_DIR)/bad/design.json scripts/reset_sim.sh
	head -n 5000 $(CHECK_SYNTH) > $(CHECKS_DIR)/bad/truncated.v
	! scripts/gated_flops.tcl $(CHECKS_DIR)/bad/truncated.v
	! scripts/unit_gates.tcl $(CHECKS_DIR)/bad/truncated.v
	sed -E 's/_ASAP7_75t_[RL]\b/_ASAP7_75t_SL/' $(CHECK_SYNTH) > $(CHECKS_DIR)/bad/slvt.v
	! scripts/slvt_share.tcl $(CHECKS_DIR)/bad/slvt.v
	! scripts/scan_shift.tcl $(CHECK_SYNTH) $(SCAN_CHAINS_COUNT)
	! scripts/activity.sh $(CHECKS_DIR)/bad/truncated.v $(CHECKS_DIR)/bad/activity
	! scripts/power_summary.tcl $(CHECK_SYNTH) $(CHECKS_DIR)/bad/no_activity
	@echo "own checks: every check failed on its bad input"
