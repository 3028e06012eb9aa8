# early IR drop of the grade's placed design at the grade's loads
FAST_IR_DATABASE = $(FAST_RESULTS)/3_place.odb
FAST_IR_DIR = $(FAST_WORK)/early_ir
FAST_EARLY_IR = PERIOD=0.833 BANK_POWER=2.04 STATE_POWER=0.68 openroad -exit -no_init scripts/early_ir.tcl

# Bound on either rail, in percent of the supply. The early run reads about 2.4 times less than
# sign-off on the routed block (0.90% against 2.14% for release 1.1's VSS), so 1.0% holds the
# routed drop near 2.4% of the 2.5% limit. The release grid reads 1.04% at the grade's loads and
# fails it (run fast-grid-1).
FAST_IR_BOUND = 1.0

.PHONY: fast-early-ir fast-early-ir-bad

fast-early-ir:
	mkdir -p $(FAST_IR_DIR)
	ODB=$(FAST_IR_DATABASE) OUT=$(FAST_IR_DIR) BOUND=$(FAST_IR_BOUND) $(FAST_EARLY_IR)

# a bound that no grid meets, and a missing database
fast-early-ir-bad:
	mkdir -p $(FAST_IR_DIR)/bad
	! ODB=$(FAST_IR_DATABASE) OUT=$(FAST_IR_DIR)/bad BOUND=0.1 $(FAST_EARLY_IR) > $(FAST_IR_DIR)/bad/bound.log 2>&1
	grep "is over the bound of 0.1%" $(FAST_IR_DIR)/bad/bound.log
	! ODB=$(FAST_IR_DIR)/bad/none.odb OUT=$(FAST_IR_DIR)/bad BOUND=$(FAST_IR_BOUND) $(FAST_EARLY_IR)
	@echo "fast-early-ir failed on both bad inputs"
