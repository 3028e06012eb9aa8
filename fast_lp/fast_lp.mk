# release 2.1, the grade's power recovery: the grade's targets run with release 2.1's sources,
# patches (the grade's, then its own), configuration and folders
LP_SOURCE = build/fast_lp/src
LP_WORK = $(CURDIR)/build/fast_lp/flow
LP_SETTINGS = FAST_SOURCE=$(LP_SOURCE) \
  FAST_PATCHES='$(sort $(wildcard fast/*.patch)) $(sort $(wildcard fast_lp/*.patch))' \
  FAST_CONFIG=fast_lp/config.mk FAST_SIGNOFF=signoff/baffin_jnd_fast_lp.toml FAST_WORK=$(LP_WORK) \
  FAST_CHECKS_DIR=build/own_checks_fast_lp FAST_VIEWS=$(CURDIR)/build/views_fast_lp \
  FAST_VIEWS_WORK=$(CURDIR)/build/views_fast_lp_work FAST_LISTED_MISSES=unit-gates

lp-%:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fast-$* $(LP_SETTINGS)

# release 2.1's CI groups: its function checks, and its flow through global placement with the
# early sign-off run and the floorplan check
.PHONY: ci-lp ci-flow-lp

ci-lp:
	$(MAKE) --no-print-directory ci-grade $(LP_SETTINGS)

ci-flow-lp:
	$(MAKE) --no-print-directory ci-flow-grade $(LP_SETTINGS)
	$(MAKE) --no-print-directory unit-gates-bad-lp

include fast_lp/proof.mk
