# Proofs of capture arms around resets

RESET_PROOF_OUT ?= build/reset_proofs
RESET_PROOF_JOBS ?= 4
RESET_PROOF_TIMEOUT ?= 2400
RESET_PROOF_ARGS ?=
RESET_PROOF_FAULT ?= scripts/reset_proofs/faults/first_copy_applied.patch

# Proofs that still give a counterexample on the release RTL, listed as open finding R30 in doc/design_review.rst. Each
# must keep failing with a counterexample, and one that passes must leave the list.
RESET_PROOF_KNOWN_MISSES ?= arms,span

.PHONY: check-reset-proof test-check-reset-proof

# Every proof must pass and every target be reached, each job within RESET_PROOF_TIMEOUT seconds
check-reset-proof:
	python3 scripts/reset_proofs/run_reset_proofs.py --out $(RESET_PROOF_OUT) --jobs $(RESET_PROOF_JOBS) \
	  --timeout $(RESET_PROOF_TIMEOUT) --known-misses "$(RESET_PROOF_KNOWN_MISSES)" $(RESET_PROOF_ARGS)

# With the core applying the first copy after its reset, the proof with resets apart must find a counterexample
test-check-reset-proof:
	@mkdir -p $(RESET_PROOF_OUT)-fault
	@python3 scripts/reset_proofs/run_reset_proofs.py --out $(RESET_PROOF_OUT)-fault --only arms-apart-clocks \
	  --timeout $(RESET_PROOF_TIMEOUT) --patch $(RESET_PROOF_FAULT) > $(RESET_PROOF_OUT)-fault/run.log 2>&1; \
	cat $(RESET_PROOF_OUT)-fault/run.log; \
	if grep -q "arms-apart-clocks FAIL counterexample" $(RESET_PROOF_OUT)-fault/run.log; then \
	  echo "test-check-reset-proof: $(notdir $(RESET_PROOF_FAULT)) found, as it should be"; \
	else \
	  echo "test-check-reset-proof: $(notdir $(RESET_PROOF_FAULT)) NOT found"; exit 1; \
	fi
