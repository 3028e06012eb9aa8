# formal proof that release 1.2's input ports and picture synchroniser start the three streams on
# one picture, and keep them paired, after any number of resets
RESYNC_PROOF_WORK = build/resync_proof
RESYNC_PROOF_BAD = $(RESYNC_PROOF_WORK)/bad

.PHONY: resync-proof resync-proof-bad

resync-proof: resync-src
	mkdir -p $(RESYNC_PROOF_WORK)
	sby -f -j 2 --prefix $(RESYNC_PROOF_WORK)/resync resync/proof/resync.sby prove tree live tree_live cover tree_cover
	@echo "the resynchronisation proof passes"

# The fault takes a header like any other word, as release 1.1's ports do. It is made in a copy that
# has the layout of the checkout, and the claim must end in FAIL (status 2), not in an error or a
# time-out.
resync-proof-bad: resync-src
	rm -rf $(RESYNC_PROOF_BAD)
	mkdir -p $(RESYNC_PROOF_BAD)/build/resync/src
	cp -r $(RESYNC_SOURCE)/rtl $(RESYNC_PROOF_BAD)/build/resync/src
	ln -s $(CURDIR)/fast $(RESYNC_PROOF_BAD)/fast
	ln -s $(CURDIR)/resync $(RESYNC_PROOF_BAD)/resync
	sed -i 's/seen = in_valid & ~in_ready & (~in_data\[WIDTH-1\] | take_header);/seen = in_valid \& ~in_ready;/' \
	  $(RESYNC_PROOF_BAD)/build/resync/src/rtl/jnd_stream_slice.sv
	@if diff -rq $(RESYNC_SOURCE)/rtl $(RESYNC_PROOF_BAD)/build/resync/src/rtl > /dev/null; then echo "the fault changed no file"; exit 1; fi
	@cd $(RESYNC_PROOF_BAD) && sby -f -j 2 --prefix headers_unasked resync/proof/resync.sby bmc; \
	  status=$$?; \
	  if [ $$status -ne 2 ]; then echo "headers taken unasked: the resynchronisation proof ended with status $$status, not FAIL"; exit 1; fi
	@echo "the resynchronisation proof fails on headers taken unasked"
