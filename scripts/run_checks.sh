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

# The proofs read the RTL alone, so they run beside the other steps. Their output is held in a log of its own and printed
# at the end, and their verdicts are counted there; a proof group that leaves no verdict counts as a failure.
proof_dir=build/checks/proof_steps
rm -rf "${proof_dir}"
mkdir -p "${proof_dir}"
(
  passed=0
  failed=0
  failures=""
  step gating-proofs make check-gating-proofs
  step gating-proof-faults make test-gating-proofs
  step reset-proofs make check-reset-proof RESET_PROOF_JOBS=6
  step reset-proof-fault make test-check-reset-proof
  echo "${passed} ${failed}${failures}" > "${proof_dir}/verdict"
) > "${proof_dir}/log" 2>&1 &
proof_pid=$!

step signoff-function make signoff-ci
step model-fault make model-fault
step fault-2.0 make fault-2.0
step mutant-93 make test-mutant-93
step mutant-103 make test-mutant-103
step lockstep make lockstep
step lockstep-fault make lockstep-fault
step drop-count make check-drop-count
step drop-count-faults make test-drop-count
step flow make ci-flow
step spare-tests make test-spares
step signoff-early make signoff-early
step placed-checks make placed-checks
step own-check-tests make test-own-checks

# Collect the proofs
wait "${proof_pid}"
cat "${proof_dir}/log"
if read -r proof_passed proof_failed proof_failures 2>/dev/null < "${proof_dir}/verdict" && [ "$((proof_passed + proof_failed))" -eq 4 ]; then
  passed=$((passed + proof_passed))
  failed=$((failed + proof_failed))
  failures="${failures}${proof_failures:+ ${proof_failures}}"
else
  echo "=== proofs: FAIL (the proof steps left no verdict for all four steps)"
  failed=$((failed + 1))
  failures="${failures} proofs"
fi

echo "failed steps:${failures:- none}"
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
