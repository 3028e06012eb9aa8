# the 1.2 GHz grade: release 1.1's sources with the grade's patches, in a folder of their own
# Release 2.1 runs these targets again with its own sources, patches, configuration and folders
# (fast_lp/fast_lp.mk).
FAST_SOURCE = build/fast/src
FAST_PATCHES = $(sort $(wildcard fast/*.patch))
FAST_CONFIG = fast/config.mk
FAST_SIGNOFF = signoff/baffin_jnd_fast.toml

.PHONY: fast-src

fast-src: $(FAST_SOURCE)/.patched

$(FAST_SOURCE)/.patched: $(FAST_PATCHES) $(ECO_SOURCE)/.patched
	rm -rf $(FAST_SOURCE)
	mkdir -p $(FAST_SOURCE)
	cp -r $(addprefix $(ECO_SOURCE)/,rtl tb model tests design.json) $(FAST_SOURCE)
	for patch in $(FAST_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(FAST_SOURCE) < $$patch || exit 1; done
	touch $@

FAST_WORK = $(CURDIR)/build/fast/flow
FAST_RESULTS = $(FAST_WORK)/results/asap7/baffin_jnd/fast
FAST_LOGS = $(FAST_WORK)/logs/asap7/baffin_jnd/fast
FAST_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FAST_CONFIG) \
  WORK_HOME=$(FAST_WORK) FLOW_VARIANT=fast NUM_CORES=$(NUM_CORES)

.PHONY: fast-synth fast-floorplan fast-place fast-cts fast-route fast-final

fast-synth: fast-src
	$(FAST_ORFS) DONT_USE_CELLS='$(DONT_USE) SDF* *_ASAP7_75t_SL' synth

fast-floorplan: fast-synth
	$(FAST_ORFS) DONT_USE_CELLS='$(DONT_USE)' floorplan

fast-place: fast-floorplan
	$(FAST_ORFS) DONT_USE_CELLS='$(DONT_USE)' place

fast-cts: fast-place
	$(FAST_ORFS) DONT_USE_CELLS='$(DONT_USE)' cts

fast-route: fast-cts
	$(FAST_ORFS) DONT_USE_CELLS='$(DONT_USE)' route

fast-final: fast-route
	$(FAST_ORFS) DONT_USE_CELLS='$(DONT_USE)' final

# setup paths at SS on the placed database, one per endpoint, for scripts/worst_paths.py
.PHONY: fast-paths

fast-paths:
	$(FAST_ORFS) DONT_USE_CELLS='$(DONT_USE)' PATH_REPORT=$(FAST_WORK)/place_paths.rpt \
	  RUN_SCRIPT=$(CURDIR)/fast/path_report.tcl RUN_LOG_NAME_STEM=paths run
	python3 scripts/worst_paths.py $(FAST_WORK)/place_paths.rpt 400 > $(FAST_WORK)/place_paths.txt

include fast/checks.mk
include fast/checks_ir.mk
include fast/proof.mk

# one stage again on the stage before it, without remaking what it was made from
fast-redo-%:
	$(FAST_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-$*

# timing ECO on the routed block, into a variant of its own
# The repair and the routing of the changed nets run on the final database (fast/timing_eco.tcl),
# and the flow's final step then writes the database, netlist, parasitics and GDS of the variant.
FAST_ECO_RESULTS = $(FAST_WORK)/results/asap7/baffin_jnd/fast_eco
FAST_ECO_STEPS = $(FAST_WORK)/timing_eco
FAST_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FAST_CONFIG) \
  WORK_HOME=$(FAST_WORK) FLOW_VARIANT=fast_eco NUM_CORES=$(NUM_CORES)

.PHONY: fast-eco

fast-eco: fast-final
	$(MAKE) --no-print-directory $(FAST_ECO_RESULTS)/6_final.gds

# A configuration may name a script of its own (FAST_ECO_HOOK) that adds Vt swaps to the repair's
# list before they are made; release 2.3 repairs its engine skews this way.
FAST_ECO_HOOK =

$(FAST_ECO_RESULTS)/6_final.gds: $(FAST_RESULTS)/6_final.odb fast/timing_eco.tcl fast/timing_eco_swap.tcl $(FAST_ECO_HOOK)
	mkdir -p $(FAST_ECO_RESULTS) $(FAST_WORK)/logs/asap7/baffin_jnd/fast_eco
	$(FAST_ORFS) DONT_USE_CELLS='$(DONT_USE)' ECO_STEPS=$(FAST_ECO_STEPS) \
	  RUN_SCRIPT=$(CURDIR)/fast/timing_eco.tcl RUN_LOG_NAME_STEM=timing_eco run
	if test -n "$(FAST_ECO_HOOK)"; then \
	  $(FAST_ORFS) DONT_USE_CELLS='$(DONT_USE)' ECO_STEPS=$(FAST_ECO_STEPS) \
	    RUN_SCRIPT=$(CURDIR)/$(FAST_ECO_HOOK) RUN_LOG_NAME_STEM=timing_eco_hook run || exit 1; fi
	if test -f $(FAST_ECO_STEPS)/vt_swaps.txt; then \
	  $(FAST_ORFS) DONT_USE_CELLS='$(DONT_USE)' ECO_STEPS=$(FAST_ECO_STEPS) \
	    RUN_SCRIPT=$(CURDIR)/fast/timing_eco_swap.tcl RUN_LOG_NAME_STEM=timing_eco_swap run; fi
	cp $(FAST_RESULTS)/1_2_yosys.v $(FAST_ECO_RESULTS)/1_2_yosys.v
	cp $(FAST_RESULTS)/6_final.sdc $(FAST_ECO_RESULTS)/5_route.sdc
	cp $(FAST_RESULTS)/6_final.sdc $(FAST_ECO_RESULTS)/6_1_fill.sdc
	cp $(FAST_ECO_STEPS)/eco_route.odb $(FAST_ECO_RESULTS)/6_1_fill.odb
	$(FAST_ECO_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-6_final.sdc do-6_report do-gds

# a report script of the configuration's own on the built tree
FAST_CTS_REPORT = $(dir $(FAST_CONFIG))cts_report.tcl

.PHONY: fast-cts-report

fast-cts-report:
	$(FAST_ORFS) DONT_USE_CELLS='$(DONT_USE)' RUN_SCRIPT=$(CURDIR)/$(FAST_CTS_REPORT) RUN_LOG_NAME_STEM=cts_report run
