# own checks, views, sign-off and CI of the 1.2 GHz grade
FAST_CHECKS_DIR = build/own_checks_fast

# The grade is signed off on the routed block after the timing ECO (make fast-eco), whose variant
# holds the final database, netlist, parasitics and GDS, with a copy of the synthesis netlist.
FAST_SIGNED = $(FAST_ECO_RESULTS)

# The release's check targets are run again with the grade's files, constraints and clock period.
# The final netlist, database and parasitics are named outright, because the release's defaults
# fall back on earlier results when the final ones are missing.
FAST_CHECK_SETTINGS = CHECK_RESULTS=$(FAST_SIGNED) CHECK_NETLIST=$(FAST_SIGNED)/6_final.v \
  CHECK_DATABASE=$(FAST_SIGNED)/6_final.odb CHECK_SPEF=$(FAST_SIGNED)/6_final.spef \
  CHECKS_DIR=$(FAST_CHECKS_DIR) DESIGN_FILE=$(FAST_SOURCE)/design.json FUNC_SDC=fast/func.sdc PERIOD_NS=0.833

.PHONY: fast-own-checks fast-own-checks-bad fast-check-floorplan fast-macro-lead fast-early fast-ci-flow fast-ci \
  fast-signoff fast-views fast-views-check ci-grade ci-flow-grade

# like own-checks, on the layout as it stands
# A check named in FAST_LISTED_MISSES that fails is reported and does not fail the target, as long
# as signoff/pending lists it with every figure that its FAIL lines print. Release 2.1 names the
# unit gate check this way, since it is withdrawn with that miss and still rebuilt.
FAST_LISTED_MISSES =
FAST_EXTRA_CHECKS =

fast-own-checks: fast-src
	ls $(addprefix $(FAST_SIGNED)/6_final.,odb v spef) > /dev/null
	@mkdir -p $(FAST_CHECKS_DIR)
	@status=0; \
	for check in reset-sim gated-flops unit-gates slvt-share scan-shift fast-check-floorplan power-summary \
	    $(FAST_EXTRA_CHECKS); do \
	  log=$(FAST_CHECKS_DIR)/$$check.log; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check $(FAST_CHECK_SETTINGS) \
	    FAST_DATABASE=$(FAST_SIGNED)/6_final.odb > $$log 2>&1; code=$$?; \
	  cat $$log; \
	  test $$code -eq 0 && continue; \
	  row=$$(grep "^$$(echo $$check | tr - _) " signoff/pending); \
	  figures=$$(grep -o "FAIL, .*" $$log | sed 's/^FAIL, //' | sort -u); \
	  listed=$$(echo " $(FAST_LISTED_MISSES) " | grep -c " $$check "); \
	  if [ "$$listed" = 1 ] && [ -n "$$row" ] && [ -n "$$figures" ] && \
	     echo "$$figures" | while read -r figure; do echo "$$row" | grep -qF -- "$$figure" || exit 1; done; then \
	    echo "$$check: FAIL, a listed miss of this release with the figure that signoff/pending gives"; \
	  else \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# The release's bad inputs are given with the grade's files, followed by a period and constraints
# that cannot be read. The floorplan check must also fail on the grade's settings with signals
# allowed up to M9, and on the floorplan before its macros are placed.
fast-own-checks-bad: fast-src
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-checks-bad $(FAST_CHECK_SETTINGS)
	mkdir -p $(FAST_CHECKS_DIR)/bad
	! PERIOD_NS=0,833 scripts/activity.sh $(FAST_RESULTS)/1_2_yosys.v $(FAST_CHECKS_DIR)/bad/activity
	! FUNC_SDC=$(FAST_CHECKS_DIR)/bad/none.sdc scripts/power_summary.tcl $(FAST_RESULTS)/1_2_yosys.v $(FAST_CHECKS_DIR)/activity
	test -f "$(FAST_DATABASE)" && test -f $(FAST_RESULTS)/2_1_floorplan.odb
	printf 'include $(CURDIR)/$(FAST_CONFIG)\nexport MAX_ROUTING_LAYER = M9\n' > $(FAST_CHECKS_DIR)/bad/config.mk
	! ODB=$(FAST_DATABASE) CONFIG=$(FAST_CHECKS_DIR)/bad/config.mk openroad -exit -no_init scripts/check_floorplan.tcl
	! ODB=$(FAST_RESULTS)/2_1_floorplan.odb CONFIG=$(FAST_CONFIG) openroad -exit -no_init scripts/check_floorplan.tcl
	@echo "own checks of the grade: every check failed on its bad input"

# on the signed-off database once there is one, else on the routed, the placed or the globally
# placed one
FAST_DATABASE = $(firstword $(wildcard $(FAST_SIGNED)/6_final.odb \
  $(addprefix $(FAST_RESULTS)/,6_final.odb 3_place.odb 3_3_place_gp.odb)))

fast-check-floorplan:
	ODB=$(FAST_DATABASE) CONFIG=$(FAST_CONFIG) openroad -exit -no_init scripts/check_floorplan.tcl

# a figure, not a check
fast-macro-lead:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) macro-lead $(FAST_CHECK_SETTINGS)

FAST_PLACED = $(FAST_RESULTS)/3_place.odb

fast-early:
	signoff run $(FAST_SIGNOFF) --early $(FAST_PLACED)

# synthesis through global placement, held to the same rules as ci-flow
fast-ci-flow: fast-floorplan
	$(FAST_ORFS) DONT_USE_CELLS='$(DONT_USE)' 3_3_place_gp
	@if grep -E "^\[WARNING STA-[0-9]+\] .* '[^']*' not found\.$$" $(FAST_LOGS)/2_1_floorplan.log; then \
	  echo "constraints name objects that the design does not have"; exit 1; fi

# CI takes the grade's flow through global placement only, and the early run and the floorplan
# check read that database, which already holds the taps and the stitched chains.
fast-ci:
	$(MAKE) --no-print-directory ci-grade
	$(MAKE) --no-print-directory ci-flow-grade

ci-grade: fast-src
	signoff run $(FAST_SIGNOFF) --only lock,design,bench,coverage,mutants

ci-flow-grade: fast-src
	$(MAKE) --no-print-directory fast-ci-flow
	$(MAKE) --no-print-directory fast-early FAST_PLACED=$(FAST_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory fast-check-floorplan FAST_DATABASE=$(FAST_RESULTS)/3_3_place_gp.odb

fast-signoff: fast-eco
	status=0; \
	signoff run $(FAST_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory fast-own-checks || status=1; \
	exit $$status

# hand-off views of the grade, made and checked as views does for the release
FAST_VIEWS = $(CURDIR)/build/views_fast
FAST_VIEWS_WORK = $(CURDIR)/build/views_fast_work
# The views are written from the timing ECO's variant, whose final database is the signed-off one.
# Run signoff-9 wrote the abstract and Liberty views from the variant fast, before the ECO's Vt
# swaps, beside the ECO's netlist, parasitics and GDS.
FAST_VIEW_SETTINGS = VIEWS=$(FAST_VIEWS) VIEWS_WORK=$(FAST_VIEWS_WORK) VIEWS_ORFS='$(FAST_ECO_ORFS)'
FAST_VIEW_RUN = $(FAST_ECO_ORFS) DONT_USE_CELLS='$(DONT_USE)' VIEWS_DIR=$(FAST_VIEWS) VIEWS_WORK=$(FAST_VIEWS_WORK)

fast-views: fast-eco
	rm -rf $(FAST_VIEWS) $(FAST_VIEWS_WORK)
	mkdir -p $(FAST_VIEWS) $(FAST_VIEWS_WORK)
	cp $(FAST_SIGNED)/6_final.gds $(FAST_VIEWS)/baffin_jnd.gds
	cp $(FAST_SIGNED)/6_final.v $(FAST_VIEWS)/baffin_jnd.v
	cp $(FAST_SIGNED)/6_final.spef $(FAST_VIEWS)/baffin_jnd.spef
	cp fast/func.sdc $(FAST_VIEWS)/baffin_jnd_func.sdc
	cp fast/shift.sdc $(FAST_VIEWS)/baffin_jnd_shift.sdc
	$(FAST_VIEW_RUN) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_slow run
	$(FAST_VIEW_RUN) CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_fast run
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-summary $(FAST_CHECK_SETTINGS)
	scripts/view_power.tcl $(FAST_VIEWS) $(FAST_SIGNED)/6_final.v $(FAST_SIGNED)/6_final.spef \
	  $(FAST_CHECKS_DIR)/activity $(FAST_CHECKS_DIR)/power
	$(MAKE) --no-print-directory fast-views-check

fast-views-check:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-check $(FAST_VIEW_SETTINGS)
