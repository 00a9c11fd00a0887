#!/usr/bin/env bash
# Release 2.0 fixes reversed
set -u
cd "$(dirname "$0")/../.."

rm -rf "${FAULT_DIR}"
mkdir -p "${FAULT_DIR}"
status=0

# Count the bench runs that design.json lists
bench_runs=$(python3 -c "import json, sys; print(len(json.load(open(sys.argv[1]))['bench']['plusargs']))" design.json) || {
  echo "fault-2.0: FAIL, design.json lists no bench runs"; exit 1; }

# Run the bench of a copy and print the names of its failing runs
bench_failures() {
  local copy="$1"
  python3 eco/design_json.py design.json "${copy}" "${copy}/design.json" > /dev/null || return 1
  sed "s|^design = .*|design = \"${copy}/design.json\"|" "${SIGNOFF_CONFIG}" > "${copy}/signoff.toml"
  signoff run "${copy}/signoff.toml" --only design,bench --out "${copy}/signoff" -j "${SIGNOFF_CORES}" \
    > "${copy}/signoff.log" 2>&1
  local logs=("${copy}"/signoff/bench/run.*.log)
  if [ "${#logs[@]}" -ne "${bench_runs}" ] || ! grep -q "^PASS  design" "${copy}/signoff.log"; then
    echo "fault-2.0: the bench of ${copy} ran ${#logs[@]} runs, not the ${bench_runs} of design.json" >&2
    return 1
  fi
  grep -h "FAIL at" "${logs[@]}" | sed 's/^/fault-2.0:   /' >&2
  grep -L "BENCH PASS" "${logs[@]}" | sed 's/.*run.test=\([a-z_]*\).*/\1/' | sort | tr '\n' ' '
}

# Check that each listed run fails with its message in a copy's logs
check_messages() {
  local copy="$1"
  shift
  local entry
  for entry in "$@"; do
    if ! grep -q "${entry#*:}" "${copy}"/signoff/bench/run.test="${entry%%:*}",*.log; then
      echo "fault-2.0: FAIL, the ${entry%%:*} run does not fail with: ${entry#*:}"
      status=1
    fi
  done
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

# The working tree's RTL also fails the runs of its open findings, which must not hide a changed stream
eval "misses=(${FAULT_KNOWN_MISSES})"
model_expected="${model_changed}"
for miss in "${misses[@]}"; do
  case " ${model_changed} " in
    *" ${miss%%:*} "*)
      echo "fault-2.0: FAIL, the ${miss%%:*} run is an open finding and changes with the tracking end too"
      status=1 ;;
  esac
  model_expected="${model_expected}${miss%%:*} "
done
model_expected=$(printf '%s\n' ${model_expected} | sort -u | tr '\n' ' ')
echo "fault-2.0: with the runs of open findings: ${model_expected}"
model_failing=$(bench_failures "${model_copy}") || { echo "fault-2.0: FAIL, no verdict for the tracking copy"; exit 1; }
echo "fault-2.0: failing runs of the RTL against those cases: ${model_failing:-none}"
if [ -z "${model_changed}" ] || [ "${model_failing}" != "${model_expected}" ]; then
  echo "fault-2.0: FAIL, the bench must fail in exactly the runs whose streams change and those of open findings"
  status=1
fi
check_messages "${model_copy}" "${misses[@]}"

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

# Strip the blanks around a field of the table
trim() {
  local value="$1"
  value="${value#"${value%%[![:space:]]*}"}"
  printf '%s' "${value%"${value##*[![:space:]]}"}"
}

# Read the cases added since the release whose streams carry only release 2.0's changes. A case with a folder of its
# own names it after its run, as RUN/FOLDER.
new_runs=()
new_folders=()
new_markers=()
new_outcomes=()
new_texts=()
while IFS='|' read -r run marker outcome text reason; do
  run=$(trim "${run}")
  case "${run}" in ''|'#'*) continue ;; esac
  folder="${run#*/}"
  run="${run%%/*}"
  marker=$(trim "${marker}")
  outcome=$(trim "${outcome}")
  text=$(trim "${text}")
  if [ ! -d "tests/cases/${run}" ] || [ ! -d "tests/cases/${folder}" ] || [ -z "$(trim "${reason}")" ]; then
    echo "fault-2.0: FAIL, ${FAULT_NEW_CASES} names no run or no reason in: ${run} | ${marker} | ${outcome}"
    exit 1
  fi
  case "${outcome}" in
    pass) [ "${text}" = "-" ] ;;
    fail|unreached) [ "${text}" != "-" ] && [ -n "${text}" ] && [ "${marker}" != "-" ] ;;
    *) false ;;
  esac || { echo "fault-2.0: FAIL, ${FAULT_NEW_CASES} has an outcome that it cannot check for the ${run} run"; exit 1; }
  new_runs+=("${run}")
  new_folders+=("${folder}")
  new_markers+=("${marker}")
  new_outcomes+=("${outcome}")
  new_texts+=("${text}")
done < "${FAULT_NEW_CASES}"
new_list=$(printf '%s\n' "${new_runs[@]}" | sort -u | tr '\n' ' ')
echo "fault-2.0: ${#new_runs[@]} cases added since ${FAULT_CASES_COMMIT}, in: ${new_list}"

# Every case folder whose expected stream changed since then, or is new, must hold a listed case
for folder in tests/cases/*/; do
  case=$(basename "${folder}")
  if ! git show "${FAULT_CASES_COMMIT}:tests/cases/${case}/expected.hex" 2>/dev/null | cmp -s - "${folder}expected.hex"; then
    case " ${new_folders[*]} " in
      *" ${case} "*) ;;
      *) echo "fault-2.0: FAIL, the ${case} stream changed since ${FAULT_CASES_COMMIT}, with no case listed"
         status=1 ;;
    esac
  fi
done

# Runs whose expected streams differ from release 1.2's at that release, less those that the tracking end alone changes
release_changed=$(for case in $(git ls-tree --name-only "${FAULT_CASES_COMMIT}" tests/cases/); do
    git cat-file -e "${FAULT_CASES_COMMIT}:${case}/expected.hex" 2>/dev/null || continue
    echo "$(git show "${FAULT_CASES_COMMIT}:${case}/expected.hex" | sha256sum | cut -d' ' -f1)  $(basename "${case}")"
  done | sort -k2 | diff - <(sort -k2 "${FAULT_BASE_SUMS}") | awk '/^[<>]/ {print $3}' | sort -u | tr '\n' ' ')
rtl_changed=""
for case in ${release_changed}; do
  case " ${model_changed} " in
    *" ${case} "*) ;;
    *) rtl_changed="${rtl_changed}${case} " ;;
  esac
done
echo "fault-2.0: runs whose expected streams change from release 1.2, the tracking end's aside: ${rtl_changed:-none}"

# Add the runs whose own bench checks test the capture-arm fix, and those of added cases that must fail
eval "checks=(${FAULT_BENCH_CHECKS})"
rtl_expected="${rtl_changed}"
for check in "${checks[@]}"; do
  rtl_expected="${rtl_expected}${check%%:*} "
done
rtl_expected=$(printf '%s\n' ${rtl_expected} | sort -u | tr '\n' ' ')
echo "fault-2.0: with the runs whose bench checks the capture-arm fix: ${rtl_expected}"
for k in "${!new_runs[@]}"; do
  if [ "${new_outcomes[k]}" = "pass" ]; then
    case " ${rtl_expected} " in
      *" ${new_runs[k]} "*)
        echo "fault-2.0: FAIL, ${new_runs[k]} is listed to pass but must fail for release 2.0's fixes"
        status=1 ;;
    esac
  else
    rtl_expected="${rtl_expected}${new_runs[k]} "
  fi
done
rtl_expected=$(printf '%s\n' ${rtl_expected} | sort -u | tr '\n' ' ')
echo "fault-2.0: with the runs of added cases that must fail: ${rtl_expected}"
rtl_failing=$(bench_failures "${rtl_copy}") || { echo "fault-2.0: FAIL, no verdict for the RTL copy"; exit 1; }
echo "fault-2.0: failing runs of the release 1.2 RTL: ${rtl_failing:-none}"
if [ -z "${rtl_changed}" ] || [ "${rtl_failing}" != "${rtl_expected}" ]; then
  echo "fault-2.0: FAIL, the bench must fail in exactly those runs"
  status=1
fi

# Each of those runs must fail on its own check
check_messages "${rtl_copy}" "${checks[@]}"

# Each added case must give its outcome: reached or not, and failing with its text
for k in "${!new_runs[@]}"; do
  log=$(ls "${rtl_copy}"/signoff/bench/run.test="${new_runs[k]}",*.log)
  reached=yes
  if [ "${new_markers[k]}" != "-" ] && ! grep -q "${new_markers[k]}" "${log}"; then
    reached=no
  fi
  case "${new_outcomes[k]}:${reached}" in
    pass:yes|fail:yes|unreached:no) ;;
    *) echo "fault-2.0: FAIL, the case of the ${new_runs[k]} run is listed ${new_outcomes[k]}, reached ${reached}"
       status=1 ;;
  esac
  if [ "${new_outcomes[k]}" != "pass" ] && ! grep "FAIL at" "${log}" | grep -q "${new_texts[k]}"; then
    echo "fault-2.0: FAIL, the ${new_runs[k]} run does not fail with: ${new_texts[k]}"
    status=1
  fi
  echo "fault-2.0: added case in ${new_runs[k]}: listed ${new_outcomes[k]}, reached ${reached}"
done

[ "${status}" -eq 0 ] && echo "fault-2.0: each reversed fix fails in exactly the runs whose expected streams it changes," \
  "and each added case gives its listed outcome"
exit "${status}"
