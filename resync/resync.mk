# release 1.2: release 1.1 with the mended picture synchroniser, from patches applied to a copy of
# release 1.1's sources and laid out again with release 1.0's flow at 941 ps
RESYNC_SOURCE = build/resync/src
RESYNC_PATCHES = $(sort $(wildcard resync/*.patch))

.PHONY: resync-src

resync-src: $(RESYNC_SOURCE)/.patched

$(RESYNC_SOURCE)/.patched: $(RESYNC_PATCHES) $(ECO_SOURCE)/.patched
	rm -rf $(RESYNC_SOURCE)
	mkdir -p $(RESYNC_SOURCE)
	cp -r $(addprefix $(ECO_SOURCE)/,rtl tb model tests design.json) $(RESYNC_SOURCE)
	for patch in $(RESYNC_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(RESYNC_SOURCE) < $$patch || exit 1; done
	cd $(RESYNC_SOURCE) && python3 model/make_cases.py
	touch $@

RESYNC_WORK = $(CURDIR)/build/resync/flow
RESYNC_RESULTS = $(RESYNC_WORK)/results/asap7/baffin_jnd/base
RESYNC_LOGS = $(RESYNC_WORK)/logs/asap7/baffin_jnd/base
RESYNC_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/resync/config.mk \
  WORK_HOME=$(RESYNC_WORK) NUM_CORES=$(NUM_CORES)
RESYNC_SIGNOFF = signoff/baffin_jnd_resync.toml

.PHONY: resync-synth resync-floorplan resync-place resync-cts resync-route resync-final

resync-synth: resync-src
	$(RESYNC_ORFS) DONT_USE_CELLS='$(DONT_USE) SDF* *_ASAP7_75t_SL' synth

resync-floorplan: resync-synth
	$(RESYNC_ORFS) DONT_USE_CELLS='$(DONT_USE)' floorplan

resync-place: resync-floorplan
	$(RESYNC_ORFS) DONT_USE_CELLS='$(DONT_USE)' place

resync-cts: resync-place
	$(RESYNC_ORFS) DONT_USE_CELLS='$(DONT_USE)' cts

resync-route: resync-cts
	$(RESYNC_ORFS) DONT_USE_CELLS='$(DONT_USE)' route

resync-final: resync-route
	$(RESYNC_ORFS) DONT_USE_CELLS='$(DONT_USE)' final

# one stage again on the stage before it, without remaking what it was made from
resync-redo-%:
	$(RESYNC_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-$*

# own checks, sign-off and views, with release 1.2's files named outright
RESYNC_CHECKS_DIR = build/own_checks_resync
RESYNC_CHECK_SETTINGS = CHECK_RESULTS=$(RESYNC_RESULTS) CHECK_NETLIST=$(RESYNC_RESULTS)/6_final.v \
  CHECK_DATABASE=$(RESYNC_RESULTS)/6_final.odb CHECK_SPEF=$(RESYNC_RESULTS)/6_final.spef \
  CHECKS_DIR=$(RESYNC_CHECKS_DIR) DESIGN_FILE=$(RESYNC_SOURCE)/design.json \
  BENCH_FILE=$(RESYNC_SOURCE)/tb/baffin_jnd_tb.sv
RESYNC_VIEW_SETTINGS = VIEWS=$(CURDIR)/build/views_resync VIEWS_WORK=$(CURDIR)/build/views_resync_work \
  VIEWS_RESULTS=$(RESYNC_RESULTS) VIEWS_ORFS='$(RESYNC_ORFS)' VIEWS_LAYOUT= CHECKS_DIR=$(RESYNC_CHECKS_DIR)

.PHONY: resync-own-checks resync-own-checks-bad resync-signoff resync-views resync-early resync-ci-flow \
  ci-resync ci-flow-resync

resync-own-checks: resync-src
	ls $(addprefix $(RESYNC_RESULTS)/6_final.,odb v spef) > /dev/null
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-checks $(RESYNC_CHECK_SETTINGS)

resync-own-checks-bad: resync-src
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-checks-bad $(RESYNC_CHECK_SETTINGS)

resync-signoff: resync-final
	status=0; \
	signoff run $(RESYNC_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory resync-own-checks || status=1; \
	exit $$status

resync-views: resync-final
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views $(RESYNC_VIEW_SETTINGS)

resync-early:
	signoff run $(RESYNC_SIGNOFF) --early $(RESYNC_RESULTS)/3_place.odb

# synthesis through global placement, held to the same rules as ci-flow
resync-ci-flow: resync-floorplan
	$(RESYNC_ORFS) DONT_USE_CELLS='$(DONT_USE)' 3_3_place_gp
	@if grep -E "^\[WARNING STA-[0-9]+\] .* '[^']*' not found\.$$" $(RESYNC_LOGS)/2_1_floorplan.log; then \
	  echo "constraints name objects that the design does not have"; exit 1; fi

ci-resync: resync-src
	signoff run $(RESYNC_SIGNOFF) --only lock,design,bench,coverage,mutants

# as for release 1.0, the early run and the floorplan check read the legal placement, whose
# blockage keeps the monitor's square empty
ci-flow-resync: resync-src
	$(MAKE) --no-print-directory resync-ci-flow
	$(MAKE) --no-print-directory resync-place
	$(MAKE) --no-print-directory resync-early
	$(MAKE) --no-print-directory check-floorplan CHECK_DATABASE=$(RESYNC_RESULTS)/3_place.odb

include resync/proof.mk

# Release 1.2's bench must fail on release 1.1's synthesized and final netlists, and release 2.3's
# on release 2.2's, with the streams starting on different pictures. The layouts are those that
# make signoff builds.
RESYNC_BAD = build/resync_bad
GRADE_RESYNC_BAD_RESULTS = $(CURDIR)/build/fast_gates/flow/results/asap7/baffin_jnd/fast_eco

.PHONY: resync-bench-bad

resync-bench-bad: resync-src
	rm -rf $(RESYNC_BAD)
	mkdir -p $(RESYNC_BAD)
	ls $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/6_final.odb $(GRADE_RESYNC_BAD_RESULTS)/1_2_yosys.v \
	  $(GRADE_RESYNC_BAD_RESULTS)/6_final.odb > /dev/null
	! signoff run $(RESYNC_SIGNOFF) --only gatesim -D results=$(ECO_RESULTS) --out $(RESYNC_BAD)/release_1_1 \
	  > $(RESYNC_BAD)/release_1_1.log 2>&1
	! signoff run signoff/baffin_jnd_fast_resync.toml --only gatesim -D results=$(GRADE_RESYNC_BAD_RESULTS) \
	  --out $(RESYNC_BAD)/release_2_2 > $(RESYNC_BAD)/release_2_2.log 2>&1
	for release in release_1_1 release_2_2; do \
	  grep -rl 'streams start on different pictures' $(RESYNC_BAD)/$$release > $(RESYNC_BAD)/$$release.runs || exit 1; \
	  cat $(RESYNC_BAD)/$$release.runs; \
	done
	@echo "release 1.2's bench fails on release 1.1's netlists, and release 2.3's on release 2.2's"
