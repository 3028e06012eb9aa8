# the 1.2 GHz grade: release 1.1's sources with the grade's patches, in a folder of their own
FAST_SOURCE = build/fast/src
FAST_PATCHES = $(sort $(wildcard fast/*.patch))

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
FAST_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/fast/config.mk \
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
