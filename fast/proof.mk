# formal proofs that the grade's two timing changes leave every port as release 1.1 has it
FAST_PROOF_WORK = build/fast_proof
FAST_PROOF_BAD = $(FAST_PROOF_WORK)/bad

.PHONY: fast-proof fast-proof-bad

fast-proof: fast-src
	rm -rf $(FAST_PROOF_WORK)
	mkdir -p $(FAST_PROOF_WORK)
	sby -f -j 2 --prefix $(FAST_PROOF_WORK)/picture_compare fast/proof/picture_compare.sby
	sby -f -j 2 --prefix $(FAST_PROOF_WORK)/range_mask fast/proof/range_mask.sby
	@echo "both proofs pass"

# Each fault is built by its own command from the sign-off configuration, run in a copy that has
# the layout of the checkout, and the proof of the change it breaks must end in FAIL (status 2),
# not in an error or a time-out.
FAST_PROOF_FAULTS = stale_number_difference:picture_compare range_mask_held_between_groups:range_mask

fast-proof-bad: fast-src
	rm -rf $(FAST_PROOF_BAD)
	@for case in $(FAST_PROOF_FAULTS); do \
	  fault=$${case%:*}; \
	  proof=$${case#*:}; \
	  copy=$(FAST_PROOF_BAD)/$$fault; \
	  mkdir -p $$copy/build/fast/src $$copy/build/eco/src || exit 1; \
	  cp -r $(FAST_SOURCE)/rtl $$copy/build/fast/src || exit 1; \
	  ln -s $(CURDIR)/$(ECO_SOURCE)/rtl $$copy/build/eco/src/rtl || exit 1; \
	  ln -s $(CURDIR)/fast $$copy/fast || exit 1; \
	  build=$$(python3 -c 'import sys, tomllib; faults = tomllib.load(open("signoff/baffin_jnd_fast.toml", "rb"))["fault"]; print(next(f["build"] for f in faults if f["name"] == sys.argv[1]))' $$fault) || exit 1; \
	  echo "$$fault: $$build"; \
	  (cd $$copy && sh -c "$$build") || exit 1; \
	  if diff -rq $(FAST_SOURCE)/rtl $$copy/build/fast/src/rtl > /dev/null; then echo "$$fault changed no file"; exit 1; fi; \
	  (cd $$copy && sby -f --prefix $$proof fast/proof/$$proof.sby prove); \
	  status=$$?; \
	  if [ $$status -ne 2 ]; then echo "$$fault: the $$proof proof ended with status $$status, not FAIL"; exit 1; fi; \
	done
	@echo "both proofs fail on their faults"
