#!/usr/bin/env bash
# Simulation hook
set -euo pipefail

# Run a netlist zero-delay, with the kit's cell models and their specify blocks off
options=()
if [ "${1:-}" = "--netlist" ]; then
  options+=(-nospecify)
  shift
fi

# Dump every signal of the run to a VCD file, where --dump names one
if [ "${1:-}" = "--dump" ]; then
  options+=(-vcd "$2")
  shift 2
fi

# Simulate TOP from FILE_LIST in four states, with the plusargs that follow
top="$1"
file_list="$2"
shift 2
exec poppy sim --threads "${SIM_THREADS:-4}" "${options[@]}" -f "$file_list" --top "$top" "$@"
