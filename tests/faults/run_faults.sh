#!/usr/bin/env bash
# Release 2.0 fixes reversed
set -u
cd "$(dirname "$0")/../.."

rm -rf "${FAULT_DIR}"
mkdir -p "${FAULT_DIR}"
status=0

# Run the bench of a copy and print the names of its failing runs
bench_failures() {
  local copy="$1"
  python3 eco/design_json.py design.json "${copy}" "${copy}/design.json" > /dev/null || return 1
  sed "s|^design = .*|design = \"${copy}/design.json\"|" "${SIGNOFF_CONFIG}" > "${copy}/signoff.toml"
  signoff run "${copy}/signoff.toml" --only design,bench --out "${copy}/signoff" -j "${SIGNOFF_CORES}" \
    > "${copy}/signoff.log" 2>&1
  local logs=("${copy}"/signoff/bench/run.*.log)
  if [ "${#logs[@]}" -ne 12 ] || ! grep -q "^PASS  design" "${copy}/signoff.log"; then
    echo "fault-2.0: the bench of ${copy} did not run its twelve runs" >&2
    return 1
  fi
  grep -h "FAIL at" "${logs[@]}" | sed 's/^/fault-2.0:   /' >&2
  grep -L "BENCH PASS" "${logs[@]}" | sed 's/.*run.test=\([a-z_]*\).*/\1/' | sort | tr '\n' ' '
}

# Compare two case folders and print the runs whose expected streams differ
changed_cases() {
  for folder in "$1"/*/; do
    local case
    case=$(basename "${folder}")
    cmp -s "${folder}expected.hex" "$2/${case}/expected.hex" || printf '%s\n' "${case}"
  done | sort | tr '\n' ' '
}

# Reverse the model's end of tracking at the PHR check and run it on every committed case
echo "fault-2.0: model with tracking ended at the last PHR pulse"
model_copy="${FAULT_DIR}/tracking"
mkdir -p "${model_copy}/tests"
cp -r rtl tb model "${model_copy}/"
cp -r tests/cases "${model_copy}/tests/"
patch -R -d "${model_copy}" -p1 --no-backup-if-mismatch < "${FAULT_MODEL_PATCH}" > "${model_copy}/patch.log" || {
  echo "fault-2.0: FAIL, ${FAULT_MODEL_PATCH} does not reverse"; exit 1; }
for folder in "${model_copy}"/tests/cases/*/; do
  [ -f "${folder}stimulus.hex" ] || continue
  python3 "${model_copy}/model/zrx_model.py" --case "${folder}" --write "${folder}expected.hex" \
    > "${folder}model.log" 2>&1
  grep -q "output words" "${folder}model.log" || {
    tail -5 "${folder}model.log"; echo "fault-2.0: FAIL, the reversed model did not run ${folder}"; exit 1; }
done
model_changed=$(changed_cases tests/cases "${model_copy}/tests/cases")
echo "fault-2.0: runs whose expected streams the tracking end changes: ${model_changed:-none}"
model_failing=$(bench_failures "${model_copy}") || { echo "fault-2.0: FAIL, no verdict for the tracking copy"; exit 1; }
echo "fault-2.0: failing runs of the RTL against those cases: ${model_failing:-none}"
if [ -z "${model_changed}" ] || [ "${model_failing}" != "${model_changed}" ]; then
  echo "fault-2.0: FAIL, the bench must fail in exactly the runs whose expected streams change"
  status=1
fi

# Reverse the RTL fixes on release 2.0's RTL, taken from its release commit since later gates changed the lines around
# them, and run the bench and cases of release 2.0 on them
echo "fault-2.0: release 1.2 RTL against the release 2.0 bench"
rtl_copy="${FAULT_DIR}/rtl"
mkdir -p "${rtl_copy}/tests"
cp -r tb model "${rtl_copy}/"
git archive "${FAULT_RTL_COMMIT}" rtl | tar -x -C "${rtl_copy}" || {
  echo "fault-2.0: FAIL, no RTL at ${FAULT_RTL_COMMIT}"; exit 1; }
cp -r tests/cases "${rtl_copy}/tests/"
patch -R -d "${rtl_copy}" -p1 --no-backup-if-mismatch < "${FAULT_RTL_PATCH}" > "${rtl_copy}/patch.log" || {
  echo "fault-2.0: FAIL, ${FAULT_RTL_PATCH} does not reverse"; exit 1; }

# Runs whose expected streams differ from release 1.2's, less those that the tracking end alone changes
release_changed=$(cd tests/cases && sha256sum */expected.hex | awk '{print $1 "  " substr($2, 1, index($2, "/") - 1)}' \
  | sort -k2 | diff - <(sort -k2 "../../${FAULT_BASE_SUMS}") | awk '/^[<>]/ {print $3}' | sort -u | tr '\n' ' ')
rtl_changed=""
for case in ${release_changed}; do
  case " ${model_changed} " in
    *" ${case} "*) ;;
    *) rtl_changed="${rtl_changed}${case} " ;;
  esac
done
echo "fault-2.0: runs whose expected streams change from release 1.2, the tracking end's aside: ${rtl_changed:-none}"

# Add the runs whose own bench checks test the capture-arm fix
eval "checks=(${FAULT_BENCH_CHECKS})"
rtl_expected="${rtl_changed}"
for check in "${checks[@]}"; do
  rtl_expected="${rtl_expected}${check%%:*} "
done
rtl_expected=$(printf '%s\n' ${rtl_expected} | sort -u | tr '\n' ' ')
echo "fault-2.0: with the runs whose bench checks the capture-arm fix: ${rtl_expected}"
rtl_failing=$(bench_failures "${rtl_copy}") || { echo "fault-2.0: FAIL, no verdict for the RTL copy"; exit 1; }
echo "fault-2.0: failing runs of the release 1.2 RTL: ${rtl_failing:-none}"
if [ -z "${rtl_changed}" ] || [ "${rtl_failing}" != "${rtl_expected}" ]; then
  echo "fault-2.0: FAIL, the bench must fail in exactly those runs"
  status=1
fi

# Each of those runs must fail on its own check
for check in "${checks[@]}"; do
  run="${check%%:*}"
  reason="${check#*:}"
  if ! grep -q "${reason}" "${rtl_copy}"/signoff/bench/run.test="${run}",*.log; then
    echo "fault-2.0: FAIL, the ${run} run does not fail with: ${reason}"
    status=1
  fi
done

[ "${status}" -eq 0 ] && echo "fault-2.0: each reversed fix fails in exactly the runs whose expected streams it changes"
exit "${status}"
