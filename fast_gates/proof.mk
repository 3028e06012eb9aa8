# formal proof that release 2.2's engine gates leave the ports of the distribution with its engines
# as release 2.1 has them
GATES_PROOF_WORK = build/fast_gates_proof
GATES_PROOF_BAD = $(GATES_PROOF_WORK)/bad

.PHONY: gates-proof gates-proof-bad

gates-proof: lp-src gates-src
	mkdir -p $(GATES_PROOF_WORK)
	sby -f -j 2 --prefix $(GATES_PROOF_WORK)/engine_gates fast_gates/proof/engine_gates.sby
	@echo "the engine gates proof passes"

# The fault is built by its own command from the sign-off configuration in a copy laid out as the
# checkout, and the proof must end in FAIL (status 2), not in an error or a time-out.
GATES_PROOF_FAULT = engine_5_gate_shut

gates-proof-bad: lp-src gates-src
	rm -rf $(GATES_PROOF_BAD)
	mkdir -p $(GATES_PROOF_BAD)/build/fast_gates/src $(GATES_PROOF_BAD)/build/fast_lp/src
	cp -r $(GATES_SOURCE)/rtl $(GATES_PROOF_BAD)/build/fast_gates/src
	ln -s $(CURDIR)/$(LP_SOURCE)/rtl $(GATES_PROOF_BAD)/build/fast_lp/src/rtl
	ln -s $(CURDIR)/fast $(GATES_PROOF_BAD)/fast
	ln -s $(CURDIR)/fast_gates $(GATES_PROOF_BAD)/fast_gates
	@build=$$(python3 -c 'import sys, tomllib; faults = tomllib.load(open("signoff/baffin_jnd_fast_gates.toml", "rb"))["fault"]; print(next(f["build"] for f in faults if f["name"] == sys.argv[1]))' $(GATES_PROOF_FAULT)) || exit 1; \
	  echo "$(GATES_PROOF_FAULT): $$build"; \
	  cd $(GATES_PROOF_BAD) && sh -c "$$build"
	@if diff -rq $(GATES_SOURCE)/rtl $(GATES_PROOF_BAD)/build/fast_gates/src/rtl > /dev/null; then echo "$(GATES_PROOF_FAULT) changed no file"; exit 1; fi
	@cd $(GATES_PROOF_BAD) && sby -f -j 2 --prefix engine_gates fast_gates/proof/engine_gates.sby prove; \
	  status=$$?; \
	  if [ $$status -ne 2 ]; then echo "$(GATES_PROOF_FAULT): the engine gates proof ended with status $$status, not FAIL"; exit 1; fi
	@echo "the engine gates proof fails on $(GATES_PROOF_FAULT)"
