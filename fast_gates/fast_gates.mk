# release 2.2, each engine's own clock gate on release 2.1: the grade's targets run with release
# 2.2's sources, patches (the grade's, release 2.1's, then its own), configuration and folders
GATES_SOURCE = build/fast_gates/src
GATES_WORK = $(CURDIR)/build/fast_gates/flow
GATES_SETTINGS = FAST_SOURCE=$(GATES_SOURCE) \
  FAST_PATCHES='$(sort $(wildcard fast/*.patch)) $(sort $(wildcard fast_lp/*.patch)) $(sort $(wildcard fast_gates/*.patch))' \
  FAST_CONFIG=fast_gates/config.mk FAST_SIGNOFF=signoff/baffin_jnd_fast_gates.toml FAST_WORK=$(GATES_WORK) \
  FAST_CHECKS_DIR=build/own_checks_fast_gates FAST_VIEWS=$(CURDIR)/build/views_fast_gates \
  FAST_VIEWS_WORK=$(CURDIR)/build/views_fast_gates_work FAST_EXTRA_CHECKS=stage-check

gates-%:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fast-$* $(GATES_SETTINGS)

# release 2.2's CI groups: its function checks, and its flow through global placement with the
# early sign-off run and the floorplan check
.PHONY: ci-gates ci-flow-gates

ci-gates:
	$(MAKE) --no-print-directory ci-grade $(GATES_SETTINGS)

ci-flow-gates:
	$(MAKE) --no-print-directory ci-flow-grade $(GATES_SETTINGS)
	scripts/unit_gates.tcl $(GATES_RESULTS)/fast/1_2_yosys.v
	$(MAKE) --no-print-directory unit-gates-bad-engine

# the difference stage on the database and parasitics of the last sign-off run: the engine skews
# in the specification's window at SS, setup at SS and hold at FF. Sign-off writes its own copy of
# the final database, whose instance names its parasitics follow.
STAGE_SIGNOFF = build/signoff/baffin_jnd_fast_gates

.PHONY: stage-check stage-check-bad

stage-check:
	fast_gates/stage_timing.tcl $(STAGE_SIGNOFF)/layout/final.odb $(STAGE_SIGNOFF)/parasitics/SS.spef SS
	fast_gates/stage_timing.tcl $(STAGE_SIGNOFF)/layout/final.odb $(STAGE_SIGNOFF)/parasitics/FF.spef FF

# release 2.1's stage, whose engine 5 sits 11.6 ps ahead of its stage registers
stage-check-bad:
	mkdir -p $(UNIT_GATES_BAD)
	! fast_gates/stage_timing.tcl build/signoff/baffin_jnd_fast_lp/layout/final.odb \
	  build/signoff/baffin_jnd_fast_lp/parasitics/SS.spef SS > $(UNIT_GATES_BAD)/stage_timing.log
	grep '^stage_timing: FAIL, SS: engine skew -11.6 to +2.6 ps' $(UNIT_GATES_BAD)/stage_timing.log

# The unit gate check must fail on release 2.1's netlists, whose group gates clock four engines
# each, naming engine 5 on the gate of group 1, and on release 2.2's synthesized netlist with
# engine 5's difference registers moved to clk. CI runs the first on release 2.1's synthesized
# netlist and the second after release 2.2's synthesis.
LP_RESULTS = $(CURDIR)/build/fast_lp/flow/results/asap7/baffin_jnd
GATES_RESULTS = $(CURDIR)/build/fast_gates/flow/results/asap7/baffin_jnd
UNIT_GATES_BAD = build/own_checks_fast_gates/bad
UNIT_GATES_LP = $(wildcard $(LP_RESULTS)/fast/1_2_yosys.v $(LP_RESULTS)/fast_eco/1_2_yosys.v $(LP_RESULTS)/fast_eco/6_final.v)

.PHONY: unit-gates-bad unit-gates-bad-lp unit-gates-bad-engine

unit-gates-bad: unit-gates-bad-lp unit-gates-bad-engine

unit-gates-bad-lp:
	test -n "$(UNIT_GATES_LP)"
	mkdir -p $(UNIT_GATES_BAD)
	for netlist in $(UNIT_GATES_LP); do \
	  log=$(UNIT_GATES_BAD)/release_2_1_$$(basename $$(dirname $$netlist))_$$(basename $$netlist).log; \
	  ! scripts/unit_gates.tcl $$netlist > $$log || exit 1; \
	  grep '^unit_gates: FAIL' $$log; \
	  grep -q '^  engine 5: u_search/g_engine\[5\]\.u_engine/difference.* shares u_search/u_distribution/g_group\[1\]\.u_engine_gate/u_icg with engine 4, engine 6, engine 7$$' $$log || exit 1; \
	done
	@echo "unit_gates failed on release 2.1's netlists: $(notdir $(UNIT_GATES_LP))"

unit-gates-bad-engine:
	mkdir -p $(UNIT_GATES_BAD)
	DESIGN=$(GATES_RESULTS)/fast/1_2_yosys.v OUT=$(UNIT_GATES_BAD)/free_engine.odb \
	  openroad -exit -no_init -no_splash fast_gates/free_engine.tcl
	! scripts/unit_gates.tcl $(UNIT_GATES_BAD)/free_engine.odb > $(UNIT_GATES_BAD)/free_engine.log
	grep '^unit_gates: FAIL' $(UNIT_GATES_BAD)/free_engine.log
	grep -q '^  engine 5: 64 registers on clk$$' $(UNIT_GATES_BAD)/free_engine.log
	@echo "unit_gates failed on release 2.2 with engine 5's difference registers on clk"

include fast_gates/proof.mk

# the tree step's figures again after the tree's repair: difference stage setup at SS and hold at
# FF, engine skews, port registers' offset, macro leads
.PHONY: gates-cts-report

gates-cts-report:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fast-cts-report $(GATES_SETTINGS)
