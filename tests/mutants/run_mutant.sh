#!/usr/bin/env bash
# Bench of a mutant against the bench of the same copy without it
# Usage: run_mutant.sh PATCH RUN MESSAGE
set -u
cd "$(dirname "$0")/../.."

patch_file="$1"
run="$2"
message="$3"
name=$(basename "${patch_file}" .patch)
out="${MUTANT_DIR:-build/mutants}/${name}"
config="${SIGNOFF_CONFIG:-signoff/zeravshan_rx.toml}"
cores="${SIGNOFF_CORES:-4}"

# Count the bench runs that design.json lists
bench_runs=$(python3 -c "import json, sys; print(len(json.load(open(sys.argv[1]))['bench']['plusargs']))" design.json) || {
  echo "${name}: FAIL, design.json lists no bench runs"; exit 1; }

# Copy the RTL, bench and cases, and point a sign-off configuration at the copy
make_copy() {
  local copy="$1"
  rm -rf "${copy}"
  mkdir -p "${copy}/tests"
  cp -r rtl tb "${copy}/"
  cp -r tests/cases "${copy}/tests/"
  python3 eco/design_json.py design.json "${copy}" "${copy}/design.json" > /dev/null || return 1
  sed "s|^design = .*|design = \"${copy}/design.json\"|" "${config}" > "${copy}/signoff.toml"
}

# Run the bench runs of a copy and print the names of its failing runs
bench_failures() {
  local copy="$1"
  signoff run "${copy}/signoff.toml" --only design,bench --out "${copy}/signoff" -j "${cores}" \
    > "${copy}/signoff.log" 2>&1
  local logs=("${copy}"/signoff/bench/run.*.log)
  if [ "${#logs[@]}" -ne "${bench_runs}" ] || ! grep -q "^PASS  design" "${copy}/signoff.log"; then
    echo "${name}: the bench of ${copy} ran ${#logs[@]} runs, not the ${bench_runs} of design.json" >&2
    return 1
  fi
  grep -L "BENCH PASS" "${logs[@]}" | sed 's/.*run.test=\([a-z_]*\).*/\1/' | sort | tr '\n' ' '
}

# Bench the copy as it is
echo "${name}: bench of the unchanged copy"
make_copy "${out}/plain" || { echo "${name}: FAIL, no copy"; exit 1; }
plain_failing=$(bench_failures "${out}/plain") || { echo "${name}: FAIL, no verdict for the unchanged copy"; exit 1; }
echo "${name}: failing runs of the unchanged copy: ${plain_failing:-none}"

# Bench the copy with the mutation
echo "${name}: bench of the copy with ${patch_file}"
make_copy "${out}/mutant" || { echo "${name}: FAIL, no copy"; exit 1; }
patch -d "${out}/mutant" -p1 --no-backup-if-mismatch < "${patch_file}" > "${out}/patch.log" 2>&1 || {
  cat "${out}/patch.log"; echo "${name}: FAIL, ${patch_file} does not apply"; exit 1; }
mutant_failing=$(bench_failures "${out}/mutant") || { echo "${name}: FAIL, no verdict for the mutant"; exit 1; }
echo "${name}: failing runs of the mutant: ${mutant_failing:-none}"
grep -h "FAIL at" "${out}"/mutant/signoff/bench/run.test="${run}"[.,]*log | sed "s/^/${name}:   /"

# The mutant must fail the named run with the named message, and change no other run
status=0
case " ${plain_failing} " in
  *" ${run} "*) echo "${name}: FAIL, the ${run} run fails without the mutation"; status=1 ;;
esac
expected=$(printf '%s\n' ${plain_failing} "${run}" | sort -u | tr '\n' ' ')
if [ "${mutant_failing}" != "${expected}" ]; then
  echo "${name}: FAIL, the mutant's failing runs should be: ${expected}"
  status=1
fi
if ! grep -q "${message}" "${out}"/mutant/signoff/bench/run.test="${run}"[.,]*log; then
  echo "${name}: FAIL, the ${run} run does not fail with: ${message}"
  status=1
fi
[ "${status}" -eq 0 ] && echo "${name}: PASS, the bench catches it in the ${run} run and passes that run without it"
exit "${status}"
