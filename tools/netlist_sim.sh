#!/usr/bin/env bash
# Netlist simulation in four states
set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 TOP WORK_DIR INCLUDE_DIR FILE..." >&2
  exit 2
fi
top=$1
work=$2
include=$3
shift 3

sim=${SIM:-poppy}
command -v "$sim" > /dev/null || { echo "netlist_sim: $sim not found" >&2; exit 2; }
for file in "$@"; do
  [ -s "$file" ] || { echo "netlist_sim: $file missing or empty" >&2; exit 2; }
done
[ -d "$include" ] || { echo "netlist_sim: include folder $include missing" >&2; exit 2; }

# Run from X with the cells' specify blocks off, at a fixed seed
mkdir -p "$work"
sources=()
for file in "$@"; do sources+=("$(realpath "$file")"); done
include=$(realpath "$include")
echo "netlist_sim: $top on ${#sources[@]} files in $work"
set +e
(cd "$work" && "$sim" sim --top "$top" --threads "${THREADS:-4}" --seed 1 -nospecify \
  --timescale 1ns/1ps -I "$include" "${sources[@]}") 2>&1 | tee "$work/sim.log" | grep --line-buffered -E "^[a-z_]+: "
status=${PIPESTATUS[0]}
set -e
if [ "$status" -ne 0 ]; then
  grep -v -E "^[a-z_]+: " "$work/sim.log" | tail -n 20
  echo "netlist_sim: the simulator ended with $status"
  exit 1
fi
