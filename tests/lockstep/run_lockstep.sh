#!/usr/bin/env bash
# Lockstep of the new RTL with the reference release
set -u
cd "$(dirname "$0")/../.."

reference="${LOCKSTEP_REFERENCE:-fd15493}"
reference_patches="${LOCKSTEP_REFERENCE_PATCHES:-}"
reference_prefix="${LOCKSTEP_REFERENCE_PREFIX:-r21_}"
new_prefix="${LOCKSTEP_NEW_PREFIX:-r22_}"
out="${LOCKSTEP_DIR:-build/lockstep}"
threads="${LOCKSTEP_THREADS:-4}"
seeds="${LOCKSTEP_SEEDS:-1 2 3 4 5 6 7 8}"
cycles="${LOCKSTEP_CYCLES:-250000}"
fault_dir="${LOCKSTEP_FAULTS:-tests/lockstep/faults}"
run_limit="${LOCKSTEP_RUN_LIMIT:-900}"
sources=(workload errors capture_stall config channel lead bubbles wraps)
top=zeravshan_rx

# Read the design description
design_list() {
  python3 -c "import json, sys; design = json.load(open(sys.argv[1])); print('\n'.join($2))" "$1"
}
bench_top=$(design_list design.json "[design['bench']['top']]") || exit 1
bench_files=$(design_list design.json "f for f in design['bench']['files'] if not f.startswith('tb/cells/')") || exit 1
bench_plusargs=$(design_list design.json "design['bench']['plusargs']") || exit 1
period_ns=$(design_list design.json "[str(c['period_ns']) for c in design['clocks'] if c['port'] == 'core_clk']") || exit 1
timescale=$(design_list design.json "[design['bench']['timescale']]") || exit 1
build_jobs=$(( threads > 1 ? threads / 2 : 1 ))

# Put both copies and the wrapper in a folder, the new copy with a patch when one is given
prepare() {
  local dir="$1"
  local patch="${2:-}"
  rm -rf "${dir}"
  mkdir -p "${dir}/reference" "${dir}/new"

  # Take the reference RTL from its commit and the new RTL from the working tree, each as its design.json lists it
  git archive "${reference}" rtl design.json | tar -x -C "${dir}/reference" || {
    echo "lockstep: FAIL cannot read rtl/ of ${reference}"; return 1; }
  local fix
  for fix in ${reference_patches}; do
    patch -p1 -d "${dir}/reference" --no-backup-if-mismatch < "${fix}" > "${dir}/reference_patch.log" 2>&1 || {
      cat "${dir}/reference_patch.log"; echo "lockstep: FAIL ${fix} does not apply to ${reference}"; return 1; }
  done
  local reference_files new_files
  reference_files=$(design_list "${dir}/reference/design.json" "design['files']") || return 1
  new_files=$(design_list design.json "design['files']") || return 1
  # shellcheck disable=SC2086
  cp --parents ${new_files} "${dir}/new/" || return 1
  if [ -n "${patch}" ]; then
    patch -p1 -d "${dir}/new" --no-backup-if-mismatch < "${patch}" > "${dir}/patch.log" 2>&1 || {
      cat "${dir}/patch.log"; echo "lockstep: FAIL ${patch} does not apply"; return 1; }
  fi

  # Rename each copy's modules and write the wrapper with the top's ports
  # shellcheck disable=SC2086
  (cd "${dir}/reference" && python3 "${OLDPWD}/scripts/prefix_modules.py" --prefix "${reference_prefix}" \
    --out ../reference_renamed ${reference_files}) || return 1
  # shellcheck disable=SC2086
  (cd "${dir}/new" && python3 "${OLDPWD}/scripts/prefix_modules.py" --prefix "${new_prefix}" \
    --out ../new_renamed ${new_files}) || return 1
  python3 scripts/lockstep_wrapper.py --top "${top}" --new "${dir}/new/rtl/${top}.sv" \
    --reference "${dir}/reference/rtl/${top}.sv" --new-prefix "${new_prefix}" --reference-prefix "${reference_prefix}" \
    --out "${dir}/${top}_lockstep.sv" || return 1

  # List the sources of the two testbenches, with the shared cell and memory models
  ls "${dir}"/reference_renamed/*.sv "${dir}"/new_renamed/*.sv "${dir}/${top}_lockstep.sv" tb/cells/*.sv tb/macros/*.sv \
    > "${dir}/sources.f"
  { cat "${dir}/sources.f"; printf '%s\n' ${bench_files}; } > "${dir}/bench.f"
  { cat "${dir}/sources.f"; echo tests/lockstep/random_tb.sv; } > "${dir}/random.f"
}

# Build the bench and the random testbench side by side
build() {
  local dir="$1"
  local start=${SECONDS}
  local status=0
  verilator --binary --timing -Wno-fatal --timescale "${timescale}" -j "${build_jobs}" --top-module "${bench_top}" \
    -f "${dir}/bench.f" --Mdir "${dir}/bench_obj" -o simv > "${dir}/bench_build.log" 2>&1 &
  local bench_pid=$!
  verilator --binary --timing -Wno-fatal --timescale "${timescale}" -j "${build_jobs}" --top-module lockstep_random_tb \
    -f "${dir}/random.f" --Mdir "${dir}/random_obj" -o simv > "${dir}/random_build.log" 2>&1 &
  local random_pid=$!
  wait "${bench_pid}" || { tail -20 "${dir}/bench_build.log"; echo "lockstep: FAIL the bench does not build"; status=1; }
  wait "${random_pid}" || { tail -20 "${dir}/random_build.log"; echo "lockstep: FAIL the random testbench does not build"; status=1; }
  [ "${status}" -eq 0 ] && echo "lockstep: built both testbenches in $((SECONDS - start)) s"
  return "${status}"
}

# Run one bench case or random seed and print its verdicts in one line
run_one() {
  local dir="$1"
  local kind="$2"
  local name="$3"
  local log="${dir}/logs/${kind}_${name}.log"
  local start=${SECONDS}
  local status=0
  if [ "${kind}" = bench ]; then
    timeout "${run_limit}" "${dir}/bench_obj/simv" "+test=${name}" "+period_ns=${period_ns}" > "${log}" 2>&1 || status=$?
  else
    local source="${sources[$(( (name - 1) % ${#sources[@]} ))]}"
    timeout "${run_limit}" "${dir}/random_obj/simv" "+seed=${name}" "+cycles=${cycles}" \
      "+source=tests/cases/${source}" > "${log}" 2>&1 || status=$?
    name="${name} (${source})"
  fi
  local own lockstep
  if [ "${kind}" = bench ]; then
    own=$(grep -o -m1 "^BENCH \(PASS\|FAIL\)" "${log}" || echo "BENCH no verdict")
  else
    own=$(grep -o -m1 "^RANDOM \(PASS\|FAIL\)" "${log}" || echo "RANDOM no verdict")
  fi

  # Take the lockstep verdict, or the first mismatch when the bench stopped the run before the verdict
  lockstep=$(grep -m1 "^LOCKSTEP \(PASS\|FAIL\)" "${log}" | sed 's/ compared, .*/ compared/; s/, the first at / at /')
  [ -z "${lockstep}" ] && lockstep=$(grep -m1 "^LOCKSTEP MISMATCH" "${log}")
  [ -z "${lockstep}" ] && lockstep="LOCKSTEP no verdict"
  [ "${status}" -eq 124 ] && lockstep="${lockstep}, timed out after ${run_limit} s"
  printf 'lockstep: %-6s %-26s %-17s %s, exit %d (%d s)\n' "${kind}" "${name}" "${own}" "${lockstep}" "${status}" \
    "$((SECONDS - start))"
}

# Run every bench case and random seed within the thread budget
run_all() {
  local dir="$1"
  mkdir -p "${dir}/logs"
  export -f run_one
  export period_ns cycles run_limit
  export sources_list="${sources[*]}"
  {
    for plusarg in ${bench_plusargs}; do
      echo "bench ${plusarg#+test=}"
    done
    for seed in ${seeds}; do
      echo "random ${seed}"
    done
  } | xargs -P "${threads}" -L 1 bash -c 'sources=(${sources_list}); run_one "$0" "$1" "$2"' "${dir}" \
    | tee "${dir}/runs.txt"
}

# Count the runs with each verdict from their logs
count_logs() {
  local pattern="$1"
  shift
  grep -l "${pattern}" "$@" 2>/dev/null | wc -l
}

expected_runs=$(( $(echo ${bench_plusargs} | wc -w) + $(echo ${seeds} | wc -w) ))

if [ "${1:-}" != "--faults" ]; then
  # Pass run: every case and seed must end with both verdicts PASS
  dir="${out}/pass"
  echo "lockstep: ${new_prefix%_} is the working tree's RTL, ${reference_prefix%_} the RTL of ${reference}"
  prepare "${dir}" || exit 1
  build "${dir}" || exit 1
  run_all "${dir}"
  logs=("${dir}"/logs/*.log)
  lockstep_pass=$(count_logs "^LOCKSTEP PASS" "${logs[@]}")
  own_pass=$(grep -lE "^(BENCH|RANDOM) PASS" "${logs[@]}" | wc -l)
  clean_exit=$(grep -c "exit 0 (" "${dir}/runs.txt")
  core_cycles=$(grep -h "^LOCKSTEP PASS" "${logs[@]}" | awk '{sum += $3} END {print sum + 0}')
  fabric_cycles=$(grep -h "^LOCKSTEP PASS" "${logs[@]}" | awk '{sum += $6} END {print sum + 0}')
  echo "lockstep: ${lockstep_pass} of ${expected_runs} runs equal in every cycle, ${core_cycles} core_clk and" \
    "${fabric_cycles} fabric_clk cycles compared; ${own_pass} own verdicts PASS, ${clean_exit} clean exits"
  if [ "${#logs[@]}" -ne "${expected_runs}" ] || [ "${lockstep_pass}" -ne "${expected_runs}" ] \
    || [ "${own_pass}" -ne "${expected_runs}" ] || [ "${clean_exit}" -ne "${expected_runs}" ]; then
    grep -h "LOCKSTEP MISMATCH" "${logs[@]}" | head -20
    echo "lockstep: FAIL"
    exit 1
  fi
  echo "lockstep: PASS"
  exit 0
fi

# Fault runs: each patch on the new copy must build and give a mismatch
status=0
patches=("${fault_dir}"/*.patch)
if [ ! -f "${patches[0]}" ]; then
  echo "lockstep-fault: FAIL no patches in ${fault_dir}"
  exit 1
fi
for patch in "${patches[@]}"; do
  name=$(basename "${patch}" .patch)
  dir="${out}/fault/${name}"
  echo "lockstep-fault: ${name}"
  if ! prepare "${dir}" "${patch}" || ! build "${dir}"; then
    echo "lockstep-fault: FAIL ${name} gives no testbench, which is not a catch"
    status=1
    continue
  fi
  run_all "${dir}" > /dev/null
  sed 's/^lockstep:/lockstep-fault:  /' "${dir}/runs.txt"
  logs=("${dir}"/logs/*.log)

  # A run catches the fault with a mismatch; its own checks may stop it before the lockstep verdict
  caught=$(grep -l "^LOCKSTEP MISMATCH" "${logs[@]}" | sed 's|.*/||; s|\.log$||' | sort | tr '\n' ' ')
  concluded=$(grep -lE "^(LOCKSTEP (PASS|FAIL|MISMATCH)|BENCH FAIL|RANDOM FAIL)" "${logs[@]}" | wc -l)
  if [ "${#logs[@]}" -ne "${expected_runs}" ] || [ "${concluded}" -ne "${expected_runs}" ]; then
    echo "lockstep-fault: FAIL ${name}: ${concluded} of ${expected_runs} runs came to a verdict"
    status=1
  elif [ -z "${caught}" ]; then
    echo "lockstep-fault: FAIL ${name} is not caught: every run is equal in every cycle"
    status=1
  else
    echo "lockstep-fault: ${name} caught by ${caught}"
    for log in $(grep -l "^LOCKSTEP MISMATCH" "${logs[@]}"); do
      echo "lockstep-fault:   $(basename "${log}" .log): $(grep -m1 "^LOCKSTEP MISMATCH" "${log}")"
    done
  fi
done
[ "${status}" -eq 0 ] && echo "lockstep-fault: PASS, every fault gives a mismatch"
exit "${status}"
