# Equivalence proofs of the gated units

GATING_REFERENCE ?= a90b30a
GATING_JOBS ?= 4
GATING_OUT ?= build/gating_proofs

.PHONY: check-gating-proofs test-gating-proofs

# Prove every unit in scripts/gating_proofs/units equal to its form in the reference release
check-gating-proofs:
	python3 scripts/gating_proofs/run_gating_proofs.py --reference $(GATING_REFERENCE) --jobs $(GATING_JOBS) \
	  --out $(GATING_OUT)

# Each fault in scripts/gating_proofs/faults, named UNIT--TERM.patch, must make its unit's proof find a difference
test-gating-proofs:
	@status=0; \
	for fault in scripts/gating_proofs/faults/*.patch; do \
	  unit=$$(basename $$fault .patch); unit=$${unit%%--*}; \
	  python3 scripts/gating_proofs/run_gating_proofs.py --reference $(GATING_REFERENCE) --only $$unit \
	    --patch $$unit=$$fault --out $(GATING_OUT)-faults > $(GATING_OUT)-faults.log 2>&1; \
	  if grep -q "$$unit FAIL outputs differ" $(GATING_OUT)-faults.log; then \
	    echo "test-gating-proofs: $$(basename $$fault) found, as it should be"; \
	  else \
	    echo "test-gating-proofs: $$(basename $$fault) NOT found"; tail -3 $(GATING_OUT)-faults.log; status=1; \
	  fi; \
	done; \
	exit $$status
