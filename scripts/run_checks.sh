#!/usr/bin/env bash
# Checks of every landing
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

# Run one step and record its verdict
step() {
  local name="$1"
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="${failures} ${name}"
    echo "=== ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

step lock signoff lock
step model-tests python3 -m pytest -q model/test_model.py
step signoff-function make signoff-ci
step model-fault make model-fault
step fault-2.0 make fault-2.0
step mutant-93 make test-mutant-93
step mutant-103 make test-mutant-103
step lockstep make lockstep
step lockstep-fault make lockstep-fault
step gating-proofs make check-gating-proofs
step gating-proof-faults make test-gating-proofs
step reset-proofs make check-reset-proof RESET_PROOF_JOBS=6
step reset-proof-fault make test-check-reset-proof
step flow make ci-flow
step spare-tests make test-spares
step signoff-early make signoff-early
step placed-checks make placed-checks
step own-check-tests make test-own-checks

echo "failed steps:${failures:- none}"
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
