# Equivalence proofs of the gated units

# Release 2.1 (fd15493), whose gated units release 2.2 keeps. Release 2.1 proved its gates against release 2.0 (a90b30a),
# so each unit stays proved equal to release 2.0 through release 2.1, and a fault patch that drops an enable term still
# differs from the reference.
GATING_REFERENCE ?= fd15493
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
