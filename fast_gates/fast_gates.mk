# release 2.2, each engine's own clock gate on release 2.1: the grade's targets run with release
# 2.2's sources, patches (the grade's, release 2.1's, then its own), configuration and folders
GATES_SOURCE = build/fast_gates/src
GATES_WORK = $(CURDIR)/build/fast_gates/flow
GATES_SETTINGS = FAST_SOURCE=$(GATES_SOURCE) \
  FAST_PATCHES='$(sort $(wildcard fast/*.patch)) $(sort $(wildcard fast_lp/*.patch)) $(sort $(wildcard fast_gates/*.patch))' \
  FAST_CONFIG=fast_gates/config.mk FAST_SIGNOFF=signoff/baffin_jnd_fast_gates.toml FAST_WORK=$(GATES_WORK) \
  FAST_CHECKS_DIR=build/own_checks_fast_gates FAST_VIEWS=$(CURDIR)/build/views_fast_gates \
  FAST_VIEWS_WORK=$(CURDIR)/build/views_fast_gates_work

gates-%:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fast-$* $(GATES_SETTINGS)

# release 2.2's CI groups: its function checks, and its flow through global placement with the
# early sign-off run and the floorplan check
.PHONY: ci-gates ci-flow-gates

ci-gates:
	$(MAKE) --no-print-directory ci-grade $(GATES_SETTINGS)

ci-flow-gates:
	$(MAKE) --no-print-directory ci-flow-grade $(GATES_SETTINGS)

# The unit gate check must fail on release 2.1, whose group gates clock four engines each, and
# name engine 5's difference register on the gate of group 1.
LP_SIGNED = $(CURDIR)/build/fast_lp/flow/results/asap7/baffin_jnd/fast_eco
GATES_CHECKS_BAD = build/own_checks_fast_gates/bad

.PHONY: unit-gates-bad

unit-gates-bad:
	mkdir -p $(GATES_CHECKS_BAD)
	for netlist in 1_2_yosys.v 6_final.v; do \
	  ! scripts/unit_gates.tcl $(LP_SIGNED)/$$netlist > $(GATES_CHECKS_BAD)/unit_gates_$$netlist.log || exit 1; \
	  cat $(GATES_CHECKS_BAD)/unit_gates_$$netlist.log; \
	  grep -q '^  engine 5: u_search/g_engine\[5\]\.u_engine/difference.* shares u_search/u_distribution/g_group\[1\]\.u_engine_gate/u_icg with engine 4, engine 6, engine 7$$' \
	    $(GATES_CHECKS_BAD)/unit_gates_$$netlist.log || exit 1; \
	done
	@echo "unit_gates failed on both netlists of release 2.1"
include fast_gates/proof.mk

# the tree step's figures again after the tree's repair: difference stage setup at SS and hold at
# FF, engine skews, port registers' offset, macro leads
.PHONY: gates-cts-report

gates-cts-report:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fast-cts-report $(GATES_SETTINGS)
