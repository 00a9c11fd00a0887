#!/usr/bin/env bash
# Drop count testbench on the FIFO and reset control
# Usage: run_drop_count.sh [--faults]
set -u
cd "$(dirname "$0")/../.."

out="${DROP_DIR:-build/drop_count}"
threads="${DROP_THREADS:-4}"
seeds="${DROP_SEEDS:-1 2 3 4}"
resets="${DROP_RESETS:-2000}"
fault_dir=tests/drop/faults
rtl=(rtl/zrx_reset_ctrl.sv rtl/zrx_reset_sync.sv rtl/zrx_sync.sv rtl/zrx_out_fifo.sv rtl/zrx_ram_64x64.sv
     rtl/zrx_clock_gate.sv)
models=(tb/cells/ICGx1_ASAP7_75t_R.sv tb/macros/fakeregfile_64x64.sv)

# Copy the RTL, with a patch when one is given, and build the testbench on it
build() {
  local dir="$1"
  local patch="${2:-}"
  rm -rf "${dir}"
  mkdir -p "${dir}"
  cp --parents "${rtl[@]}" "${dir}/" || return 1
  if [ -n "${patch}" ]; then
    patch -p1 -d "${dir}" --no-backup-if-mismatch < "${patch}" > "${dir}/patch.log" 2>&1 || {
      cat "${dir}/patch.log"; echo "drop-count: FAIL ${patch} does not apply"; return 1; }
  fi
  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j "${threads}" --top-module drop_count_tb \
    "${rtl[@]/#/${dir}/}" "${models[@]}" tests/drop/drop_count_tb.sv --Mdir "${dir}/obj" -o simv \
    > "${dir}/build.log" 2>&1 || { tail -20 "${dir}/build.log"; echo "drop-count: FAIL the testbench does not build"; return 1; }
}

# Run every seed within the thread budget and print one line for each
run_seeds() {
  local dir="$1"
  mkdir -p "${dir}/logs"
  for seed in ${seeds}; do
    echo "${seed}"
  done | xargs -P "${threads}" -I{} bash -c \
    'timeout 600 "$0/obj/simv" +seed={} +resets='"${resets}"' > "$0/logs/seed_{}.log" 2>&1; echo "seed {}: exit $?, $(grep -m1 "^DROP COUNT" "$0/logs/seed_{}.log" || echo "no verdict")"' "${dir}" \
    | sort -n -k2 | tee "${dir}/runs.txt"
}

seed_count=$(echo ${seeds} | wc -w)

if [ "${1:-}" != "--faults" ]; then
  echo "drop-count: ${seed_count} seeds of ${resets} core resets on the working tree's RTL"
  build "${out}/pass" || exit 1
  run_seeds "${out}/pass"
  passed=$(grep -c "exit 0, DROP COUNT PASS" "${out}/pass/runs.txt")
  if [ "${passed}" -ne "${seed_count}" ]; then
    echo "drop-count: FAIL, ${passed} of ${seed_count} seeds passed"
    exit 1
  fi
  echo "drop-count: PASS, ${passed} of ${seed_count} seeds"
  exit 0
fi

# Each fault patch must make some seed fail on its count or its words
status=0
patches=("${fault_dir}"/*.patch)
if [ ! -f "${patches[0]}" ]; then
  echo "drop-count-faults: FAIL no patches in ${fault_dir}"
  exit 1
fi
for patch in "${patches[@]}"; do
  name=$(basename "${patch}" .patch)
  echo "drop-count-faults: ${name}"
  if ! build "${out}/fault/${name}" "${patch}"; then
    echo "drop-count-faults: FAIL ${name} gives no testbench, which is not a catch"
    status=1
    continue
  fi
  run_seeds "${out}/fault/${name}" | sed 's/^/drop-count-faults:   /'
  concluded=$(grep -c "DROP COUNT \(PASS\|FAIL\)" "${out}/fault/${name}/runs.txt")
  caught=$(grep -c "DROP COUNT FAIL" "${out}/fault/${name}/runs.txt")
  if [ "${concluded}" -ne "${seed_count}" ]; then
    echo "drop-count-faults: FAIL ${name}: ${concluded} of ${seed_count} seeds came to a verdict"
    status=1
  elif [ "${caught}" -eq 0 ]; then
    echo "drop-count-faults: FAIL ${name} is not caught"
    status=1
  else
    echo "drop-count-faults: ${name} caught by ${caught} of ${seed_count} seeds"
  fi
done
[ "${status}" -eq 0 ] && echo "drop-count-faults: PASS, every fault is caught"
exit "${status}"
