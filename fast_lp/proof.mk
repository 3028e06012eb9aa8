# formal proofs that release 2.1's two power changes leave the ports of the distribution with its
# engines, and of the sequencer, as release 2.0 has them
LP_PROOF_WORK = build/fast_lp_proof
LP_PROOF_BAD = $(LP_PROOF_WORK)/bad

.PHONY: lp-proof lp-proof-bad

lp-proof: fast-src lp-src
	rm -rf $(LP_PROOF_WORK)
	mkdir -p $(LP_PROOF_WORK)
	sby -f -j 2 --prefix $(LP_PROOF_WORK)/shared_operands fast_lp/proof/shared_operands.sby
	sby -f -j 2 --prefix $(LP_PROOF_WORK)/sequencer_gate fast_lp/proof/sequencer_gate.sby
	@echo "both proofs pass"

# Each fault is built by its own command from the sign-off configuration in a copy laid out as the
# checkout, and the proof of the change that it breaks must end in FAIL (status 2), not in an error
# or a time-out.
LP_PROOF_FAULTS = engine_gate_ignores_partial:shared_operands block_gate_shut_in_last_read:sequencer_gate

lp-proof-bad: fast-src lp-src
	rm -rf $(LP_PROOF_BAD)
	@for case in $(LP_PROOF_FAULTS); do \
	  fault=$${case%:*}; \
	  proof=$${case#*:}; \
	  copy=$(LP_PROOF_BAD)/$$fault; \
	  mkdir -p $$copy/build/fast_lp/src $$copy/build/fast/src || exit 1; \
	  cp -r $(LP_SOURCE)/rtl $$copy/build/fast_lp/src || exit 1; \
	  ln -s $(CURDIR)/$(FAST_SOURCE)/rtl $$copy/build/fast/src/rtl || exit 1; \
	  ln -s $(CURDIR)/fast $$copy/fast || exit 1; \
	  ln -s $(CURDIR)/fast_lp $$copy/fast_lp || exit 1; \
	  build=$$(python3 -c 'import sys, tomllib; faults = tomllib.load(open("signoff/baffin_jnd_fast_lp.toml", "rb"))["fault"]; print(next(f["build"] for f in faults if f["name"] == sys.argv[1]))' $$fault) || exit 1; \
	  echo "$$fault: $$build"; \
	  (cd $$copy && sh -c "$$build") || exit 1; \
	  if diff -rq $(LP_SOURCE)/rtl $$copy/build/fast_lp/src/rtl > /dev/null; then echo "$$fault changed no file"; exit 1; fi; \
	  (cd $$copy && sby -f -j 2 --prefix $$proof fast_lp/proof/$$proof.sby prove); \
	  status=$$?; \
	  if [ $$status -ne 2 ]; then echo "$$fault: the $$proof proof ended with status $$status, not FAIL"; exit 1; fi; \
	done
	@echo "both proofs fail on their faults"
