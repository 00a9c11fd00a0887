# Release 2.0's fixes reversed on copies, each of which the bench must catch in exactly the runs whose expected streams
# the fix changes, and in the runs of later cases that FAULT_NEW_CASES expects to fail

FAULT_DIR = build/fault
FAULT_RTL_PATCH = tests/faults/release-2.0-rtl.patch
FAULT_MODEL_PATCH = tests/faults/release-2.0-tracking.patch
FAULT_BASE_SUMS = tests/faults/release-1.2-expected.sha256
FAULT_BASE = 7cfd186
FAULT_RTL_COMMIT = a90b30a

# Release 2.1, whose expected streams differ from release 1.2's only where release 2.0's fixes change them. Cases added
# since then are listed with their outcome on the older RTL in FAULT_NEW_CASES.
FAULT_CASES_COMMIT = fd15493
FAULT_NEW_CASES = tests/faults/new-cases.txt

# Runs that fail on the working tree's RTL, each with its failure, listed as open findings in doc/design_review.rst. None
# is open: the overlap trial of core_reset that failed on release 2.1 passes since the fix of R29, and the trials of the
# errors and fabric_reset runs that release 2.3 fails pass since the fixes of R35 and R36.
FAULT_KNOWN_MISSES =

# Runs whose expected streams stay as in release 1.2 but whose bench checks the capture-arm fix, each with the failure
# that the release 1.2 RTL must give
FAULT_BENCH_CHECKS = core_reset:"capture arm written during core reset 3 was kept" \
  workload:"configuration after power-on did not wait on fab_in_ready"

.PHONY: fault-2.0 fault-patches

# Regenerate the RTL patch and the release 1.2 checksums from the history, from the commit that folded releases 1.1 and
# 1.2 into the sources. The tracking patch is written by hand: it holds only the model's rule for the end of tracking,
# since the case generator reads the PHR timing that the fix added.
fault-patches:
	git diff $(FAULT_BASE) $(FAULT_RTL_COMMIT) -- rtl/ > $(FAULT_RTL_PATCH)
	for case in $$(git ls-tree --name-only $(FAULT_BASE) tests/cases/); do \
	  git cat-file -e $(FAULT_BASE):$$case/expected.hex 2>/dev/null || continue; \
	  echo "$$(git show $(FAULT_BASE):$$case/expected.hex | sha256sum | cut -d' ' -f1)  $$(basename $$case)"; \
	done > $(FAULT_BASE_SUMS)

fault-2.0:
	@FAULT_DIR=$(FAULT_DIR) FAULT_RTL_PATCH=$(FAULT_RTL_PATCH) FAULT_MODEL_PATCH=$(FAULT_MODEL_PATCH) \
	  FAULT_BASE_SUMS=$(FAULT_BASE_SUMS) FAULT_RTL_COMMIT=$(FAULT_RTL_COMMIT) FAULT_BENCH_CHECKS='$(FAULT_BENCH_CHECKS)' \
	  FAULT_CASES_COMMIT=$(FAULT_CASES_COMMIT) FAULT_NEW_CASES=$(FAULT_NEW_CASES) FAULT_KNOWN_MISSES='$(FAULT_KNOWN_MISSES)' \
	  SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) SIGNOFF_CORES=$(SIGNOFF_CORES) \
	  tests/faults/run_faults.sh
