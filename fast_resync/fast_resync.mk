# release 2.3, release 2.2 with the mended picture synchroniser: the grade's targets run with
# release 2.3's sources (release 2.2's patches, release 1.2's testbench, then its own), settings
# and folders. Its testbench reads release 1.2's vectors.
GRADE_RESYNC_SOURCE = build/fast_resync/src
GRADE_RESYNC_WORK = $(CURDIR)/build/fast_resync/flow
GRADE_RESYNC_SETTINGS = FAST_SOURCE=$(GRADE_RESYNC_SOURCE) \
  FAST_PATCHES='$(sort $(wildcard fast/*.patch)) $(sort $(wildcard fast_lp/*.patch)) $(sort $(wildcard fast_gates/*.patch)) resync/testbench.patch $(sort $(wildcard fast_resync/*.patch))' \
  FAST_CONFIG=fast_resync/config.mk FAST_SIGNOFF=signoff/baffin_jnd_fast_resync.toml FAST_WORK=$(GRADE_RESYNC_WORK) \
  FAST_CHECKS_DIR=build/own_checks_fast_resync FAST_VIEWS=$(CURDIR)/build/views_fast_resync \
  FAST_VIEWS_WORK=$(CURDIR)/build/views_fast_resync_work FAST_EXTRA_CHECKS=stage-check \
  STAGE_SIGNOFF=build/signoff/baffin_jnd_fast_resync BENCH_FILE=$(GRADE_RESYNC_SOURCE)/tb/baffin_jnd_tb.sv \
  FAST_ECO_HOOK=fast_resync/engine_skew.tcl

grade-resync-%:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fast-$* $(GRADE_RESYNC_SETTINGS)

$(GRADE_RESYNC_SOURCE)/.patched: $(RESYNC_SOURCE)/.patched

# release 2.3's CI groups: its function checks, and its flow through global placement with the
# early sign-off run and the floorplan check
.PHONY: ci-grade-resync ci-flow-grade-resync

ci-grade-resync:
	$(MAKE) --no-print-directory ci-grade $(GRADE_RESYNC_SETTINGS)

ci-flow-grade-resync:
	$(MAKE) --no-print-directory ci-flow-grade $(GRADE_RESYNC_SETTINGS)
	scripts/unit_gates.tcl $(GRADE_RESYNC_WORK)/results/asap7/baffin_jnd/fast/1_2_yosys.v
