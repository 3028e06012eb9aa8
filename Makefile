# the flow's folder, also passed to the project's scripts, which read it from the environment
export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES = 8

WORK = $(CURDIR)/build/flow
RESULTS = $(WORK)/results/asap7/baffin_jnd/base
LOGS = $(WORK)/logs/asap7/baffin_jnd/base
PLACED = $(RESULTS)/3_place.odb

# Yosys's ABC hangs when TMPDIR is long.
export TMPDIR = /tmp

# The platform sets DONT_USE_CELLS over the design's value, so the list is given on the command
# line. DFFHQx4 has no scan twin. Synthesis also leaves out the scan flops and SLVT, which only
# timing repair may use.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)

.PHONY: all synth floorplan place cts route final signoff early check-floorplan early-ir ci-flow ci clean cases \
  ci-release ci-eco ci-flow-release ci-proof

synth:
	$(ORFS) DONT_USE_CELLS='$(DONT_USE) SDF* *_ASAP7_75t_SL' synth

floorplan: synth
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' floorplan

place: floorplan
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' place

cts: place
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' cts

route: cts
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' route

final: route
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' final

# make alone rebuilds every result from the checkout: the five layouts of make signoff and the two
# of make held-signoff, signed off with their own checks, and then the hand-off views of releases
# 1.0, 1.1, 2.0, 2.1, 2.2, 1.2 and 2.3, each checked.
.DEFAULT_GOAL := all
all:
	$(MAKE) --no-print-directory signoff
	$(MAKE) --no-print-directory held-signoff
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory eco-views
	$(MAKE) --no-print-directory fast-views
	$(MAKE) --no-print-directory lp-views
	$(MAKE) --no-print-directory gates-views
	$(MAKE) --no-print-directory resync-views
	$(MAKE) --no-print-directory grade-resync-views

# Release 1.0 and then release 2.1 are laid out beside the 1.2 GHz grade and then release 2.2, on
# eight threads each, the grade and releases 2.1 and 2.2 through their timing ECO stages. Release
# 1.0 and the release 1.1 ECO on its layout are signed off while release 2.2 is laid out, and the
# grade and releases 2.1 and 2.2 in turn once every layout is made. Each layout is made by a make
# of its own with one job, because the flow's stages race under make -j. Release 2.1's own checks
# report its listed miss and go on.
SIGNOFF_LOGS = $(CURDIR)/build/signoff_logs

signoff:
	mkdir -p $(SIGNOFF_LOGS)
	( $(MAKE) --no-print-directory -j1 final && $(MAKE) --no-print-directory -j1 lp-eco && \
	  $(MAKE) --no-print-directory release-signoff > $(SIGNOFF_LOGS)/release.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/release.status ) & first=$$!; \
	$(MAKE) --no-print-directory -j1 fast-eco && $(MAKE) --no-print-directory -j1 gates-eco; grade=$$?; \
	wait $$first; \
	cat $(SIGNOFF_LOGS)/release.log; \
	test $$grade -eq 0 && test -f $(SIGNOFF_LOGS)/release.status
	status=$$(cat $(SIGNOFF_LOGS)/release.status); \
	$(MAKE) --no-print-directory fast-signoff || status=1; \
	$(MAKE) --no-print-directory lp-signoff || status=1; \
	$(MAKE) --no-print-directory gates-signoff || status=1; \
	exit $$status

# Releases 1.2 and 2.3 (held headers) are laid out side by side, on eight threads each, once make
# signoff has made releases 1.1 and 2.2, whose final databases their frozen checks start from. Two
# layouts at a time is the most that the machine's memory holds, since each detailed router needs
# about 20 GB. Each is then signed off with its own checks, and release 1.2's bench is run on the
# final netlists of releases 1.1 and 2.2, where it must fail.
.PHONY: held-signoff

held-signoff:
	mkdir -p $(SIGNOFF_LOGS)
	ls $(ECO_RESULTS)/6_final.odb $(GRADE_RESYNC_BAD_RESULTS)/6_final.odb > /dev/null
	( $(MAKE) --no-print-directory -j1 resync-final > $(SIGNOFF_LOGS)/resync-final.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/resync-final.status ) & first=$$!; \
	$(MAKE) --no-print-directory -j1 grade-resync-eco; grade=$$?; \
	wait $$first; \
	cat $(SIGNOFF_LOGS)/resync-final.log; \
	test $$grade -eq 0 && test "$$(cat $(SIGNOFF_LOGS)/resync-final.status)" = 0
	status=0; \
	$(MAKE) --no-print-directory resync-signoff || status=1; \
	$(MAKE) --no-print-directory grade-resync-signoff || status=1; \
	$(MAKE) --no-print-directory resync-bench-bad || status=1; \
	exit $$status

# release 1.0 and release 1.1, each signed off with its own checks
.PHONY: release-signoff

release-signoff:
	status=0; \
	signoff run signoff/baffin_jnd.toml || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

# Synthesis through global placement. The flow itself stops on unconstrained timing, a loose
# supply or a misplaced macro, in flow/global_place.tcl. A constraint that matches nothing shows
# only as a warning where the floorplan step reads the constraints, so the log is searched.
ci-flow: floorplan
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' 3_3_place_gp
	@if grep -E "^\[WARNING STA-[0-9]+\] .* '[^']*' not found\.$$" $(LOGS)/2_1_floorplan.log; then \
	  echo "constraints name objects that the design does not have"; exit 1; fi

early:
	signoff run signoff/baffin_jnd.toml --early $(PLACED)

# on the routed database once there is one, else on the placed one
check-floorplan:
	ODB=$(CHECK_DATABASE) CONFIG=flow/config.mk openroad -exit -no_init scripts/check_floorplan.tcl

early-ir:
	mkdir -p $(WORK)/early_ir
	ODB=$(PLACED) OUT=$(WORK)/early_ir openroad -exit -no_init scripts/early_ir.tcl

# CI's groups run side by side, each with its own log under build/ci, and the logs are printed
# once all have ended. A group that leaves no exit status fails CI. The copies of the sources that
# the checks of releases 1.1, 1.2 and the grade's releases read are made first, so that no two
# groups make them. The proofs run alone once the other groups have ended, because their covers
# and induction steps have time limits that a loaded machine can exceed.
CI_LOGS = $(CURDIR)/build/ci
CI_PARALLEL = ci-release ci-eco ci-resync ci-grade ci-lp ci-gates ci-grade-resync ci-flow-release ci-flow-resync \
  ci-flow-grade ci-flow-lp ci-flow-gates ci-flow-grade-resync
CI_GROUPS = $(CI_PARALLEL) ci-proof

ci:
	$(MAKE) --no-print-directory fast-src
	$(MAKE) --no-print-directory lp-src
	$(MAKE) --no-print-directory gates-src
	$(MAKE) --no-print-directory resync-src
	$(MAKE) --no-print-directory grade-resync-src
	rm -rf $(CI_LOGS)
	mkdir -p $(CI_LOGS)
	for group in $(CI_PARALLEL); do \
	  ( $(MAKE) --no-print-directory $$group > $(CI_LOGS)/$$group.log 2>&1; \
	    echo $$? > $(CI_LOGS)/$$group.status ) & \
	done; \
	wait; \
	$(MAKE) --no-print-directory ci-proof > $(CI_LOGS)/ci-proof.log 2>&1; \
	echo $$? > $(CI_LOGS)/ci-proof.status; \
	status=0; \
	for group in $(CI_GROUPS); do \
	  echo "==== $$group"; cat $(CI_LOGS)/$$group.log; \
	  code=$$(cat $(CI_LOGS)/$$group.status 2>/dev/null || echo none); \
	  echo "==== $$group: exit status $$code"; \
	  test "$$code" = 0 || status=1; \
	done; \
	exit $$status

ci-release:
	signoff run signoff/baffin_jnd.toml --only lock,design,bench,coverage,mutants
	python3 model/make_cases.py --check

ci-eco: eco-src
	signoff run signoff/baffin_jnd_eco.toml --only lock,design,bench,coverage,mutants

ci-flow-release:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan

ci-proof: fast-proof lp-proof gates-proof gates-proof-bad resync-proof resync-proof-bad

clean:
	rm -rf $(WORK)

include scripts/checks.mk

cases:
	python3 model/make_cases.py
include flow/backend_targets.mk
include eco/eco.mk
include fast/fast.mk
include fast_lp/fast_lp.mk
include fast_gates/fast_gates.mk
include resync/resync.mk
include fast_resync/fast_resync.mk
